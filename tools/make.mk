# =============================================================================
# make.mk : tool commands behind the build targets
# =============================================================================

# Synthesis: gatesyn runs tools/synth.tcl
# Arguments: level, output folder, threads, Liberty views of hardened blocks.
SYNTHESIZE = gatesyn tools/synth.tcl

# Floorplan, placement and routing: the ORFS flow on laypnr
PNR_EXE    = /usr/local/bin/laypnr
PNR_SCRIPT = $(PNR_EXE) -exit -no_splash

# Lines of the synthesis log worth printing: layout estimate and kit cells
SYNTH_SUMMARY = grep -E "FLOW-040|Kit cells"

# Simulation: poppy in four states. Arguments: file list, top module, plusargs.
SIMULATE       = poppy sim --threads $(THREADS) -f $(1) --top $(2) $(3)

# The top-level testbench's files set no timescale of their own
BENCH_TIMESCALE = --timescale 1ns/1ps

# Gate-level netlists run from unknown, without timing
SIMULATE_GATES = poppy sim --threads $(THREADS) -nospecify -f $(1) --top $(2) $(3)

# The place-and-route tool's tree builder spends skew on timing unless bounded
export CTS_SKEW_BOUND = -max_skew 25

# Tool settings that the repair stages source ahead of timing repair
export REPAIR_SETTINGS = $(CURDIR)/tools/repair_settings.tcl

# Rounds of routed repair that the top's repair stage sources after its own
export ROUTED_REPAIR_TCL = $(CURDIR)/tools/routed_repair.tcl
