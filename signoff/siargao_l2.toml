# =============================================================================
# siargao_l2.toml : sign-off configuration of the top level
# =============================================================================

include = ["signoff/siargao_l2.limits.toml", "signoff/siargao_l2.sources.toml"]
design  = "designs/siargao_l2.json"

# Each timing session's port audit walks the top's 3,244 ports, about 49 a
# minute, so it needs close to two hours; the stock time-out of 60 minutes
# stopped all three in run 017b.
patience = 3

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
# Ports without logic
# -----------------------------------------------------------------------------

# Requests to the fabric are for whole sectors, and the only response the
# top sends is SnpResp (doc/interface.rst, flit formats).
[[allow]]
what   = "constant_output"
names  = ["fabric_txreq_flit[0]", "fabric_txreq_flit[1]", "fabric_txreq_flit[2]", "fabric_txreq_flit[3]", "fabric_txreq_flit[4]"]
reason = "a sector address has bits 4 to 0 at zero"

[[allow]]
what   = "constant_output"
names  = ["fabric_txrsp_flit[10]", "fabric_txrsp_flit[11]", "fabric_txrsp_flit[12]", "fabric_txrsp_flit[13]"]
reason = "the response opcode is always 2, SnpResp"

# Clients access whole 32-byte sectors under a byte mask, configuration
# packets carry one bit, and snoops name a 128-byte line.
[[allow]]
what   = "unread_input"
names  = ["client*_req_addr[0]", "client*_req_addr[1]", "client*_req_addr[2]", "client*_req_addr[3]", "client*_req_addr[4]"]
reason = "the byte within a sector is given by req_wmask, not by the address"

[[allow]]
what   = "unread_input"
names  = ["fabric_rxreq_flit[1]", "fabric_rxreq_flit[2]", "fabric_rxreq_flit[3]", "fabric_rxreq_flit[4]", "fabric_rxreq_flit[5]", "fabric_rxreq_flit[6]", "fabric_rxreq_flit[7]", "fabric_rxreq_flit[8]", "fabric_rxreq_flit[9]", "fabric_rxreq_flit[10]", "fabric_rxreq_flit[11]", "fabric_rxreq_flit[12]", "fabric_rxreq_flit[13]", "fabric_rxreq_flit[14]", "fabric_rxreq_flit[15]"]
reason = "a configuration write carries only bit 0, and its txnid is never answered"

[[allow]]
what   = "unread_input"
names  = ["fabric_rxsnp_flit[0]", "fabric_rxsnp_flit[1]", "fabric_rxsnp_flit[2]", "fabric_rxsnp_flit[3]", "fabric_rxsnp_flit[4]", "fabric_rxsnp_flit[5]", "fabric_rxsnp_flit[6]"]
reason = "a snoop is matched by its 128-byte line, so the offset within the line is not read"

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

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

# FIFO pointers cross in Gray code, and the power handshake as levels,
# each through two flops of the receiving clock.
[[crossing]]
scheme = "synchroniser"
from   = ["u_fabric_link.*.rd_gray", "u_fabric_link.*.wr_gray", "u_power_ctl.ack_hold", "u_power_ctl.off_req_fabric"]
reason = "Gray-coded FIFO pointers and power handshake levels, two flops in the receiving domain"

# The synchronizers that guard handshakes also close their ports from the
# first stage, so their first stages are listed on their own.
[[crossing]]
scheme = "other"
from   = ["rst_fabric_n", "rst_gpu_n"]
to     = ["g_client_reset*.stage1", "u_fabric_reset_sync.stage1"]
reason = "the first stage of each client's and of the fabric's reset synchronizer also holds that interface's handshakes off, with the pin, in the cycle after it samples the pin low; the registers take no asynchronous clear, so the synchronous reset acts two edges later in the fabric domain and three in the GPU domain, and a transfer accepted in that cycle would be lost; the logic behind those ports is reset only from the same synchronizers, so a first stage that resolves late delays its port's close and the reset together; the fabric's first stage also clears the outgoing credit counts, whose inputs are zero while the pin is low, and feeds the link's reset register, which samples it at the same edge as the second stage, so both take the reset together"

# Each domain's own synchronized reset enters the other domain only through
# a synchronizer there: the link's fabric reset register into the GPU side's
# reset synchronizer, and the GPU reset into the fabric side's credit enable.
# No reset pin reaches a register of the other domain.
[[crossing]]
scheme = "reset"
from   = ["u_fabric_link.link_fabric_rst_n", "gpu_rst_n"]
reason = "a reset that one domain took enters the other only through a two-flop synchronizer of the receiving domain"

# The GPU reset pin also forces the client handshakes inactive at once, so
# that no port accepts a transfer while the logic behind it is in reset.
[[crossing]]
scheme = "other"
from   = ["rst_gpu_n"]
modes  = ["func", "slices_off"]
reason = "the raw pin gates the client ports' ready and valid; every register it reaches is reset by the synchronized reset three edges after the pin falls, and it reaches none when the pin rises, because the synchronizers' flops still hold the ports closed"

# FIFO words are read only after their write pointer has crossed.
[[crossing]]
scheme = "qualified"
from   = ["u_fabric_link.*.entry"]
reason = "FIFO words, read only once the Gray write pointer has passed the receiving domain's synchronizer"

# Scan inputs of the slices are quiet in function, where scan_en is 0.
[[crossing]]
scheme = "static"
from   = ["scan_in_slice"]
modes  = ["func", "slices_off"]
reason = "scan input, shifted only in scan_shift; scan_en is held at 0 in function"
