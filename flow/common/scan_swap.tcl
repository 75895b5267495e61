# =============================================================================
# scan_swap.tcl : mux-scan flops in place of plain flops
# =============================================================================
# Runs after the floorplan, before any placement. DFFHQN and SDFH both give
# the inverted state on QN, so with the scan enable low the function is
# unchanged. Scan inputs stay open until the chains are stitched.

set block  [ord::get_db_block]
set db     [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> size vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for $name"
    }

    # The scan twin has two more pins, so the flop is made again under its
    # own name with the same connections.
    set flop [$inst getName]
    set connections {}
    foreach pin {D CLK QN} {
        dict set connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $flop]
    dict for {pin net} $connections {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $enable
    incr swapped
}

# Any other flop would leave the chains incomplete
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
        error "scan: [$inst getName] is a $name, which has no scan twin"
    }
}
puts "scan: $swapped flops now mux-scan"
