# =============================================================================
# vt_mix.tcl : standard cells and SLVT cells of a layout
# =============================================================================

# Fill, decap, taps and macros are not counted
proc threshold_mix {block} {
    set cells 0
    set slvt  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $cells $slvt]
}
