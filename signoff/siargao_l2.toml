# =============================================================================
# siargao_l2.toml : sign-off configuration of the top level
# =============================================================================

include = ["signoff/siargao_l2.limits.toml", "signoff/siargao_l2.sources.toml"]
design  = "designs/siargao_l2.json"

[files]
synth = "build/synth/siargao_l2/synth.v"
def   = "build/siargao_l2/final.def"
gds   = "build/siargao_l2/results/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/siargao_l2.func.sdc"]

[[mode]]
name = "slices_off"
sdc  = ["constraints/siargao_l2.slices_off.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/siargao_l2.scan_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Scan, clock and reset ports; the specification's entries come first
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The slice is hardened apart; its timing views follow its clock tree
[[macro]]
name = "l2_slice"
lef  = "build/l2_slice/l2_slice.lef"
gds  = "build/l2_slice/results/6_final.gds"
lib  = { slow = "build/l2_slice/views/l2_slice_slow.lib", typical = "build/l2_slice/views/l2_slice_typical.lib", fast = "build/l2_slice/views/l2_slice_fast.lib" }

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in_gpu*", "scan_out_gpu*", "scan_in_fabric*", "scan_out_fabric*"]
stage  = "layout"
reason = "the layout swaps every flop for its mux-scan twin and stitches the GPU and fabric chains by location"

# -----------------------------------------------------------------------------
# Bump sources
# -----------------------------------------------------------------------------

# The grid script writes the bump sources of each rail; the committed copy
# is included above and must equal the one of the last layout.
[[rebuilt]]
committed = "signoff/siargao_l2.sources.toml"
built     = "build/siargao_l2/results/power_sources.toml"
