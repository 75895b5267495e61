# =============================================================================
# handoff_manifest.tcl : list of the hand-off files and what each is
# =============================================================================
# tclsh scripts/handoff_manifest.tcl FOLDER COMMIT writes FOLDER/MANIFEST.txt.
# Exits 1 when an expected file is missing or a file is not described.

lassign $argv folder commit
if {$commit eq ""} {
    puts stderr "usage: tclsh scripts/handoff_manifest.tcl FOLDER COMMIT"
    exit 2
}

# Pattern, how many files at least, what each is
set kinds {
    siargao_l2.upf                    1 "power intent of the top and its eight slice domains, UPF 2.1"
    l2_slice/l2_slice.gds             1 "slice layout; the SRAM macros are abstracts with no layout of their own"
    siargao_l2/siargao_l2.gds         1 "top layout with the eight slices merged; the SRAM macros have no layout of their own"
    */*.lef                           2 "abstract of the level: outline, pins and obstructions on every routing layer"
    */*_slow.lib                      2 "timing model of the level at the slow corner (SS, 0.63 V, 100 C)"
    */*_typical.lib                   2 "timing model of the level at the typical corner (TT, 0.70 V, 25 C)"
    */*_fast.lib                      2 "timing model of the level at the fast corner (FF, 0.77 V, 0 C)"
    */*_*.spef                        6 "routed parasitics from which the timing model of that corner was made"
    */*.pg.v                          2 "final netlist with supply pins, every cell including fill, decap and taps"
    */*.v                             2 "final netlist without supply pins, without fill, decap and taps"
    */*.func.sdc                      2 "constraints of the functional mode, as applied to the routed level"
    siargao_l2/siargao_l2.slices_off.sdc 1 "constraints of the top with the slices powered down"
    */*.scan_shift.sdc                2 "constraints of scan shift at 100 MHz on every clock"
    */signoff_report.json             2 "report of the level's last whole sign-off run"
    */ir/*.voltage.csv                5 "static voltage at every supply pin of the net, from that sign-off run"
    ir/drop.rst                       1 "worst static drop of each level and rail, and the summed drop against 3%"
    ir/*.png                          5 "drop map of the level and net: blue at no drop to red at the level's budget, magenta above"
}

set files {}
foreach path [split [exec find $folder -type f ! -name MANIFEST.txt] \n] {
    lappend files [string range $path [string length $folder/] end]
}
set files [lsort $files]

set failures 0
set lines {}
foreach {pattern least what} $kinds {
    set matched [lsearch -all -inline -glob $files $pattern]
    if {[llength $matched] < $least} {
        puts "MISS $pattern: [llength $matched] files, at least $least expected"
        incr failures
    }
}
foreach file $files {
    set found ""
    foreach {pattern least what} $kinds {
        if {[string match $pattern $file]} {
            set found $what
            break
        }
    }
    if {$found eq ""} {
        puts "MISS $file is not described"
        incr failures
        continue
    }
    set sum [lindex [exec sha256sum $folder/$file] 0]
    lappend lines [format "%-44s %s\n%-44s sha256 %s" $file $found "" $sum]
}
if {$failures > 0} {
    puts "MANIFEST FAIL"
    exit 1
}

set stream [open $folder/MANIFEST.txt w]
puts $stream "Siargao-L2 hand-off views, built from commit $commit"
puts $stream ""
puts $stream [join $lines \n]
close $stream
puts "MANIFEST: [llength $files] files in $folder/MANIFEST.txt"
