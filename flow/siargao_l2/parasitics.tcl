# =============================================================================
# parasitics.tcl : wire estimates of the top by direction
# =============================================================================

source [file join [file dirname [info script]] .. common parasitics.tcl]

# Signal wires by direction
# The platform prices every signal wire at 32 ohm/um, the mean of the lower
# layers. The top's long wires run higher: along the spine on M4 and M6, and
# across the slice rows on M7, the only layer free over a slice, at
# 12.5 ohm/um. Priced at 32 ohm/um, the 200 um of M7 that each client port
# crosses looked slow enough to need repeaters, and repair, which can place
# none over a slice, led those wires round the slice row through the east
# column instead.
set_wire_rc -signal -layers {M4 M7}
