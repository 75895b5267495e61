# =============================================================================
# l2_slice.toml : sign-off configuration of the slice partition
# =============================================================================

include = "signoff/l2_slice.limits.toml"
design  = "designs/l2_slice.json"

[files]
synth = "build/synth/l2_slice/synth.v"
def   = "build/l2_slice/final.def"
gds   = "build/l2_slice/results/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/l2_slice.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/l2_slice.scan_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# The top's spine register drives the request bus into S0 and takes every
# registered slice output after a clamp and the crossbar.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.240]
output_ns = [0.0, 0.440]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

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
# Power
# -----------------------------------------------------------------------------

# Power for the drop is taken at the specification's peak, all slices
# storing while a release drains the whole cache, and at its slow corner
# (SS, 0.63 V, 100 C). The workload prints the edges of that phase, so the
# window follows its timing.
[power]
workload = "test=workload"
corner   = "SS"
from_ns  = "drain_start_ns"
to_ns    = "drain_end_ns"

# -----------------------------------------------------------------------------
# Unread inputs
# -----------------------------------------------------------------------------

# The slice has no clock gate and no test-mode logic. The port exists so
# that every slice presents the same scan interface.
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the slice has no clock gate or test-mode logic to hold"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps every flop for its mux-scan twin and stitches the chains by location"
