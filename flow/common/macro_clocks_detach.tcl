# =============================================================================
# macro_clocks_detach.tcl : macro clock pins off the net before the tree
# =============================================================================
# The tree builder gives macros a tree of their own, whose arrival is not
# tied to the registers around them. Their clock pins leave the net here and
# are hung on the register tree once it is built; ::macro_clock_pins keeps
# each as {instance pin net}.

set ::macro_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || ![get_property $pin is_register_clock]} {
            continue
        }
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "clock: [llength $::macro_clock_pins] macro clock pins wait for the register tree"
