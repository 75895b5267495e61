# =============================================================================
# derates.sdc : on-chip variation and typical-only macro derates
# =============================================================================

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Macros with a typical view only
# The fakeram and fakeregfile views are characterized at the typical corner
# alone, so their delays carry 10% either way at every corner and their
# checks 10% more.
foreach macro {fakeram7_64x28 fakeram_256x128 fakeregfile_64x64} {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
        set_timing_derate -cell_delay -early 0.90 $cells
        set_timing_derate -cell_delay -late  1.10 $cells
        set_timing_derate -cell_check -late  1.10 $cells
    }
}
