# =============================================================================
# Makefile : synthesis, layout and sign-off targets
# =============================================================================
# Tool commands are in tools/make.mk. Each level has its flow settings in
# flow/LEVEL/config.mk and its database stages in build/LEVEL/results.

include tools/make.mk

LEVELS  := l2_slice siargao_l2
THREADS ?= 4

# Clock tree and routing run on a fixed thread count, so that runs repeat
LAYOUT_THREADS := 8
BUILD   := $(CURDIR)/build
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all ci ci-flow model bench mutants signoff signoff-l2_slice signoff-siargao_l2 sources-siargao_l2 final-checks $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) report-$(level) check-$(level) def-$(level) abstract-$(level) early-$(level) cts-$(level) grt-$(level) route-$(level) final-$(level) gds-$(level) views-$(level) picture-$(level)) eco-l2_slice eco-siargao_l2

all: $(foreach level,$(LEVELS),place-$(level))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

RTL := $(wildcard rtl/*.v rtl/*.vh rtl/lib/*.v rtl/mem/*.v rtl/slice/*.v rtl/top/*.v)

# Each level is synthesized again only when its own sources change, so that
# an edit in the top leaves the slice's layout standing.
SYNTH_INPUTS_l2_slice   := $(wildcard rtl/*.vh rtl/mem/*.v rtl/slice/*.v) \
                           constraints/l2_slice.func.sdc constraints/clocks/gpu.sdc \
                           constraints/ports/slice.sdc constraints/derates.sdc
SYNTH_INPUTS_siargao_l2 := $(RTL) $(wildcard constraints/*.sdc constraints/*/*.sdc)

# The top is synthesized against the routed slice's slow view
BLOCK_VIEWS_siargao_l2 := $(BUILD)/l2_slice/views/l2_slice_slow.lib

.SECONDEXPANSION:
$(BUILD)/synth/%/synth.v: $$(SYNTH_INPUTS_$$*) tools/synth.tcl
	mkdir -p $(@D)
	$(SYNTHESIZE) $* $(@D) $(THREADS) $(BLOCK_VIEWS_$*) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(@D)/synth.log

$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/synth/$(level)/synth.v))

$(BUILD)/synth/siargao_l2/synth.v: $(BUILD)/l2_slice/views/views.done

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The flow starts from the synthesized netlist. Copying it in as the flow's
# own synthesis result, and holding that result with -o, keeps the flow from
# synthesizing again; a new netlist removes the stages built on the old one.
results = $(BUILD)/$(1)/results

DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFLQ* DHL* DLL*

flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1) \
	RESULTS_DIR=$(call results,$(1)) \
	LOG_DIR=$(BUILD)/$(1)/logs \
	REPORTS_DIR=$(BUILD)/$(1)/reports \
	OBJECTS_DIR=$(BUILD)/$(1)/objects \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)" \
	-o $(call results,$(1))/1_2_yosys.v \
	-o $(call results,$(1))/1_2_yosys.sdc

$(BUILD)/%/results/1_2_yosys.v: $(BUILD)/synth/%/synth.v
	mkdir -p $(@D)
	rm -f $(@D)/1_synth.odb $(@D)/1_synth.sdc
	cp $< $@
	cp constraints/$*.func.sdc $(@D)/1_2_yosys.sdc

define layout_targets
floorplan-$(1): $(BUILD)/$(1)/results/1_2_yosys.v
	$$(call flow,$(1)) floorplan

place-$(1): $(BUILD)/$(1)/results/1_2_yosys.v
	$$(call flow,$(1)) place

# Placed layout as DEF, for sign-off and pictures
def-$(1): place-$(1)
	ODB=$$(call results,$(1))/3_place.odb DEF=$(BUILD)/$(1)/placed.def \
		$$(PNR_SCRIPT) flow/common/write_def.tcl

# Placed timing, utilization and threshold mix
report-$(1): place-$(1)
	$$(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=placed_report

# Placed layout against the floorplan and scan targets
check-$(1): def-$(1)
	LEVEL=$(1) DEF=$(BUILD)/$(1)/placed.def openroad -exit -no_splash scripts/check_floorplan.tcl

# Abstract for the level above, from the routed block once it exists
abstract-$(1): place-$(1)
	ODB=$$(lastword $$(wildcard $$(call results,$(1))/3_place.odb $$(call results,$(1))/6_final.odb)) \
		LEF=$(BUILD)/$(1)/$(1).lef $$(PNR_SCRIPT) flow/common/write_abstract.tcl

# Clock tree, routing and the final database with its GDS and DEF
cts-$(1): place-$(1)
	$$(call flow,$(1)) NUM_CORES=$(LAYOUT_THREADS) cts

grt-$(1): cts-$(1)
	$$(call flow,$(1)) NUM_CORES=$(LAYOUT_THREADS) grt

route-$(1): cts-$(1)
	$$(call flow,$(1)) NUM_CORES=$(LAYOUT_THREADS) route

final-$(1): route-$(1)
	$$(call flow,$(1)) NUM_CORES=$(LAYOUT_THREADS) finish
	ODB=$$(call results,$(1))/6_final.odb DEF=$(BUILD)/$(1)/final.def \
		$$(PNR_SCRIPT) flow/common/write_def.tcl

gds-$(1): final-$(1)
	$$(call flow,$(1)) gds

# Timing views for the level above, one corner a session, and its abstract,
# made again only when the final database or the constraints change
views-$(1): $(BUILD)/$(1)/views/views.done

$(BUILD)/$(1)/views/views.done: $(BUILD)/$(1)/results/6_final.odb flow/common/write_views.tcl flow/common/write_abstract.tcl $$(SYNTH_INPUTS_$(1))
	mkdir -p $(BUILD)/$(1)/views
	for corner in slow typical fast; do \
		$$(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
			RUN_LOG_NAME_STEM=views_$$$$corner VIEW_CORNER=$$$$corner \
			VIEW_SDC=$(CURDIR)/constraints/$(1).func.sdc \
			VIEW_DIR=$(BUILD)/$(1)/views || exit 1; \
	done
	$(MAKE) --no-print-directory abstract-$(1)
	touch $$@

# Small picture of the final layout, 64 colours to keep it light
picture-$(1): final-$(1)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $$(call flow,$(1)) run OPENROAD_EXE=openroad \
		RUN_SCRIPT=$(CURDIR)/flow/common/save_picture.tcl RUN_LOG_NAME_STEM=picture \
		PICTURE_DEF=$(BUILD)/$(1)/final.def PICTURE_PNG=$(BUILD)/$(1)/picture.png PICTURE_WIDTH=640
	convert $(BUILD)/$(1)/picture.png -colors 64 doc/images/$(1).png
endef

$(foreach level,$(LEVELS),$(eval $(call layout_targets,$(level))))

# The final database is the flow's to keep up to date; what is built on it
# is made again only when the flow changed it.
$(BUILD)/%/results/6_final.odb: FORCE
	$(MAKE) --no-print-directory final-$*

.PHONY: FORCE
FORCE:

# The top floorplans against the routed slice's abstract and times it by
# the slice's views
floorplan-siargao_l2 place-siargao_l2: views-l2_slice

# Timing repair on the routed slice, ahead of its final stage. The stage
# reads the routed and filled database and its result takes the place of
# the routed database, from which the final stage streams the GDS.
SLICE_RESULTS := $(call results,l2_slice)

$(SLICE_RESULTS)/5_4_eco.odb: $(SLICE_RESULTS)/5_3_fillcell.odb flow/l2_slice/eco.tcl flow/l2_slice/config.mk $(SYNTH_INPUTS_l2_slice) tools/repair_settings.tcl
	$(call flow,l2_slice) NUM_CORES=$(LAYOUT_THREADS) run \
		RUN_SCRIPT=$(CURDIR)/flow/l2_slice/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(SLICE_RESULTS)/5_4_eco.odb $(SLICE_RESULTS)/5_route.odb
	cp $(SLICE_RESULTS)/5_4_eco.sdc $(SLICE_RESULTS)/5_route.sdc

eco-l2_slice: route-l2_slice
	$(MAKE) --no-print-directory $(SLICE_RESULTS)/5_4_eco.odb

final-l2_slice: eco-l2_slice

# The same on the routed top
TOP_RESULTS := $(call results,siargao_l2)

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_3_fillcell.odb flow/siargao_l2/eco.tcl flow/siargao_l2/ready_outputs.tcl flow/siargao_l2/config.mk $(SYNTH_INPUTS_siargao_l2) tools/repair_settings.tcl tools/routed_repair.tcl
	$(call flow,siargao_l2) NUM_CORES=$(LAYOUT_THREADS) run \
		RUN_SCRIPT=$(CURDIR)/flow/siargao_l2/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_4_eco.sdc $(TOP_RESULTS)/5_route.sdc

eco-siargao_l2: route-siargao_l2
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_4_eco.odb

final-siargao_l2: eco-siargao_l2

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Constraints and taps on the placed slice, and on the top's netlist
early-l2_slice: def-l2_slice
	signoff run signoff/l2_slice.toml --early $(BUILD)/l2_slice/placed.def --out $(BUILD)/signoff_early_slice

early-siargao_l2: synth-siargao_l2
	signoff run signoff/siargao_l2.toml --early $(BUILD)/synth/siargao_l2/synth.v --out $(BUILD)/signoff_early_top

early: early-l2_slice early-siargao_l2

# Protocol model check, outside CI
model:
	$(MAKE) -C model BUILD=$(BUILD)/model

# Cores of each sign-off run
SIGNOFF_JOBS ?= 6

# Testbench, design checks and locked limits through the sign-off command
bench: $(foreach level,$(LEVELS),bench-$(level))

bench-%:
	signoff run signoff/$*.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_bench_$*

# Mutants of the whole RTL, slices included, against the top's testbench
mutants:
	signoff run signoff/siargao_l2.toml --only coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_mutants

# Whole sign-off run of one level on its final layout, in the command's own
# folder build/signoff/LEVEL, where the top's run finds the slice's. The
# top's timing runs its modes and corners side by side, each in about 4 GB.

signoff-l2_slice: gds-l2_slice
	signoff run signoff/l2_slice.toml -j $(SIGNOFF_JOBS)

signoff-siargao_l2: gds-siargao_l2 views-l2_slice
	signoff run signoff/siargao_l2.toml -j $(SIGNOFF_JOBS)

# Bump sources of the top's grid, copied into sign-off's configuration
sources-siargao_l2: place-siargao_l2
	cp $(BUILD)/siargao_l2/results/power_sources.toml signoff/siargao_l2.sources.toml

# Every level from a clean checkout to GDS, each level's whole sign-off
# run, and the project's own checks on the final netlists and layouts
signoff: signoff-l2_slice signoff-siargao_l2
	$(MAKE) --no-print-directory final-checks

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

include tools/equivalence.mk

# Netlists under proof: the synthesized ones unless given, such as the
# routed $(BUILD)/l2_slice/results/6_final.v or a placed $(BUILD)/checks/LEVEL.place.v.
# Every netlist is checked with scan_en at 0 and without its chain outputs.
EQUIV_NETLIST_l2_slice   ?= $(BUILD)/synth/l2_slice/synth.v
EQUIV_NETLIST_siargao_l2 ?= $(BUILD)/synth/siargao_l2/synth.v

EQUIV_CLOCKS_l2_slice      := clk_gpu
EQUIV_CLOCKS_siargao_l2    := clk_gpu clk_fabric
EQUIV_SCAN_OUT_l2_slice    := scan_out
EQUIV_SCAN_OUT_siargao_l2  := scan_out_gpu scan_out_fabric
EQUIV_BOXES_siargao_l2     := l2_slice

define equivalence_targets
equiv-$(1): $$(EQUIV_NETLIST_$(1)) $(BUILD)/synth/$(1)/synth.v
	$$(call PROVE_EQUAL,$(1),$$(EQUIV_NETLIST_$(1)),$(BUILD)/synth/$(1)/stages,$(BUILD)/equiv/$(1),$$(EQUIV_CLOCKS_$(1)),$$(EQUIV_SCAN_OUT_$(1)),$$(EQUIV_BOXES_$(1)))
endef

$(foreach level,$(LEVELS),$(eval $(call equivalence_targets,$(level))))

.PHONY: equiv $(foreach level,$(LEVELS),equiv-$(level))

equiv: $(foreach level,$(LEVELS),equiv-$(level))

# -----------------------------------------------------------------------------
# Reset and scan simulations
# -----------------------------------------------------------------------------

CHECKS    := $(BUILD)/checks
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Netlists under test: the placed databases' netlists unless given
NETLIST_l2_slice   ?= $(CHECKS)/l2_slice.place.v
NETLIST_siargao_l2 ?= $(CHECKS)/siargao_l2.place.v

$(CHECKS)/%.place.v: $(BUILD)/%/results/3_place.odb
	mkdir -p $(@D)
	ODB=$< NETLIST=$@ $(PNR_SCRIPT) tests/scan_shift/write_netlist.tcl

# The kit models its RVT cells only; the LVT and SLVT cells share their
# function, so their models are renamed copies made at run time.
KIT_MODELS  := $(wildcard $(KIT_CELLS)/asap7sc7p5t_*_RVT_*.v) $(KIT_CELLS)/empty.v
CELL_MODELS := $(KIT_MODELS) $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v

$(CHECKS)/cells/asap7_%.v: $(KIT_MODELS)
	mkdir -p $(@D)
	awk '/^primitive/,/^endprimitive/ { next } { print }' $(KIT_MODELS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

MACRO_MODELS := $(wildcard models/*.v)

RTL_FILES_l2_slice    = +incdir+rtl $(KIT_MODELS) $(MACRO_MODELS) $(wildcard rtl/lib/*.v rtl/mem/*.v rtl/slice/*.v)
RTL_FILES_siargao_l2  = +incdir+rtl $(KIT_MODELS) $(MACRO_MODELS) $(wildcard rtl/lib/*.v rtl/mem/*.v rtl/slice/*.v rtl/top/*.v) rtl/siargao_l2.v
GATE_FILES_l2_slice   = +incdir+rtl $(CELL_MODELS) $(MACRO_MODELS) $(NETLIST_l2_slice)
GATE_FILES_siargao_l2 = +incdir+rtl $(CELL_MODELS) $(MACRO_MODELS) $(NETLIST_l2_slice) $(NETLIST_siargao_l2)

TB_l2_slice   = slice
TB_siargao_l2 = top

# A run passes on a clean exit with its pass line in the log
run_check = $(1) > $(2) 2>&1; status=$$?; tail -n 20 $(2); test $$status -eq 0 && grep -q "$(3) PASS" $(2)

# No unknown control output after reset, on the RTL and on a netlist
define reset_xcheck_targets
reset-xcheck-rtl-$(1): $$(filter-out +incdir+%,$$(RTL_FILES_$(1))) tests/reset_xcheck/$$(TB_$(1))_reset_tb.v
	mkdir -p $(CHECKS)
	printf '%s\n' $$(RTL_FILES_$(1)) tests/reset_xcheck/$$(TB_$(1))_reset_tb.v > $(CHECKS)/reset_rtl_$(1).f
	@$$(call run_check,$$(call SIMULATE,$(CHECKS)/reset_rtl_$(1).f,$$(TB_$(1))_reset_tb),$(CHECKS)/reset_rtl_$(1).log,RESET XCHECK)

reset-xcheck-gates-$(1): $$(filter-out +incdir+%,$$(GATE_FILES_$(1))) tests/reset_xcheck/$$(TB_$(1))_reset_tb.v
	mkdir -p $(CHECKS)
	printf '%s\n' $$(GATE_FILES_$(1)) tests/reset_xcheck/$$(TB_$(1))_reset_tb.v > $(CHECKS)/reset_gates_$(1).f
	@$$(call run_check,$$(call SIMULATE_GATES,$(CHECKS)/reset_gates_$(1).f,$$(TB_$(1))_reset_tb),$(CHECKS)/reset_gates_$(1).log,RESET XCHECK)
endef

# Every chain of a scanned netlist shifts its pattern through in exactly its
# traced length, with scan_en and scan_mode at 1. The chains are traced again
# on every run, so that a description never outlives its netlist.
define scan_shift_targets
scan-shift-$(1): $$(filter-out +incdir+%,$$(GATE_FILES_$(1))) tests/scan_shift/scan_chains.tcl tests/scan_shift/$$(TB_$(1))_scan_tb.v tests/scan_shift/scan_flush.vh
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/$(1).chains
	tclsh tests/scan_shift/scan_chains.tcl $(1) $(CHECKS)/$(1).chains $$(filter-out $$(CELL_MODELS) $$(MACRO_MODELS) +incdir+%,$$(GATE_FILES_$(1)))
	printf '%s\n' +incdir+tests/scan_shift $$(GATE_FILES_$(1)) tests/scan_shift/$$(TB_$(1))_scan_tb.v > $(CHECKS)/scan_$(1).f
	@$$(call run_check,$$(call SIMULATE_GATES,$(CHECKS)/scan_$(1).f,$$(TB_$(1))_scan_tb,+chains=$(CHECKS)/$(1).chains),$(CHECKS)/scan_$(1).log,SCAN SHIFT)
endef

# A GPU reset pulse that some client synchronizers miss resets nothing, and
# no port takes a transfer before a reset that they all caught has acted.
# The test forces one synchronizer's first stage, so it runs on the RTL only.
reset-pulse: $(filter-out +incdir+%,$(RTL_FILES_siargao_l2)) tests/reset_pulse/reset_pulse_tb.sv
	mkdir -p $(CHECKS)
	printf '%s\n' $(RTL_FILES_siargao_l2) tests/reset_pulse/reset_pulse_tb.sv > $(CHECKS)/reset_pulse.f
	@$(call run_check,$(call SIMULATE,$(CHECKS)/reset_pulse.f,reset_pulse_tb),$(CHECKS)/reset_pulse.log,RESET PULSE)

# Every slice clock stays still at the slice's clock pin from pm_off_ack
# rising until pm_off_req falls, through the top testbench's power test. The
# sign-off bench may not look inside the design, so a second top wraps it
# and reaches the pins by their RTL names, on the RTL only.
BENCH_FILES_siargao_l2 := tb/l2_tb_pkg.sv tb/l2_ref_model.sv tb/l2_fabric_model.sv \
                          tb/l2_client_driver.sv tb/l2_power_driver.sv tb/siargao_l2_tb.sv

slice-clocks: $(filter-out +incdir+%,$(RTL_FILES_siargao_l2)) $(BENCH_FILES_siargao_l2) $(wildcard tb/*.svh) \
		tests/slice_clocks/slice_clocks_tb.sv
	mkdir -p $(CHECKS)
	printf '%s\n' $(RTL_FILES_siargao_l2) +incdir+tb $(BENCH_FILES_siargao_l2) tests/slice_clocks/slice_clocks_tb.sv > $(CHECKS)/slice_clocks.f
	@$(call run_check,$(call SIMULATE,$(CHECKS)/slice_clocks.f,slice_clocks_tb,$(BENCH_TIMESCALE) +test=power),$(CHECKS)/slice_clocks.log,SLICE CLOCKS)

# A parity error in one buffer entry leaves as a poisoned data flit, and the
# covering release returns rsp_error. No port can plant the error, so a
# second top wraps the testbench's poison case and inverts a parity bit in
# the entry's mask memory by its RTL name, on the RTL only.
poison: $(filter-out +incdir+%,$(RTL_FILES_siargao_l2)) $(BENCH_FILES_siargao_l2) $(wildcard tb/*.svh) \
		tests/poison/poison_tb.sv
	mkdir -p $(CHECKS)
	printf '%s\n' $(RTL_FILES_siargao_l2) +incdir+tb $(BENCH_FILES_siargao_l2) tests/poison/poison_tb.sv > $(CHECKS)/poison.f
	@$(call run_check,$(call SIMULATE,$(CHECKS)/poison.f,poison_tb,$(BENCH_TIMESCALE) +test=poison),$(CHECKS)/poison.log,POISON)

# Snoop match and ack merge in one GPU cycle from the snoop register,
# measured at the release engine's registers by their RTL names over a
# random run with snoops beside Comps, on the RTL only
snoop-match: $(filter-out +incdir+%,$(RTL_FILES_siargao_l2)) $(BENCH_FILES_siargao_l2) $(wildcard tb/*.svh) \
		tests/snoop_match/snoop_match_tb.sv
	mkdir -p $(CHECKS)
	printf '%s\n' $(RTL_FILES_siargao_l2) +incdir+tb $(BENCH_FILES_siargao_l2) tests/snoop_match/snoop_match_tb.sv > $(CHECKS)/snoop_match.f
	@$(call run_check,$(call SIMULATE,$(CHECKS)/snoop_match.f,snoop_match_tb,$(BENCH_TIMESCALE) +test=random +seed=3),$(CHECKS)/snoop_match.log,SNOOP MATCH)

# While client 3 holds rsp_ready low over its load misses of slice 0,
# client 2 stores to the sector of one of them, waiting in a filled miss
# entry or in the defer queue, and client 1 releases behind the store. The
# top testbench's held_store test checks that the release is answered
# within 600 cycles and that a later load returns the store.
held-store: $(filter-out +incdir+%,$(RTL_FILES_siargao_l2)) $(BENCH_FILES_siargao_l2) $(wildcard tb/*.svh)
	mkdir -p $(CHECKS)
	printf '%s\n' $(RTL_FILES_siargao_l2) +incdir+tb $(BENCH_FILES_siargao_l2) > $(CHECKS)/held_store.f
	@$(call run_check,$(call SIMULATE,$(CHECKS)/held_store.f,siargao_l2_tb,$(BENCH_TIMESCALE) +test=held_store +seed=1),$(CHECKS)/held_store.log,BENCH)

# While slice 0 defers client 3's loads behind its held responses, client 0
# loads from slice 0, stores to slice 2 and releases. The top testbench's
# held_load test checks that the load gets into the slice and the release
# is answered within 600 cycles, after its store was written.
held-load: $(filter-out +incdir+%,$(RTL_FILES_siargao_l2)) $(BENCH_FILES_siargao_l2) $(wildcard tb/*.svh)
	mkdir -p $(CHECKS)
	printf '%s\n' $(RTL_FILES_siargao_l2) +incdir+tb $(BENCH_FILES_siargao_l2) > $(CHECKS)/held_load.f
	@$(call run_check,$(call SIMULATE,$(CHECKS)/held_load.f,siargao_l2_tb,$(BENCH_TIMESCALE) +test=held_load +seed=1),$(CHECKS)/held_load.log,BENCH)

# One test of the top testbench at 8 and at 4 slices, on seed 1 or on the
# seeds given, passing only when every run passes
define bench_both_counts
mkdir -p $(CHECKS)
printf '%s\n' $(RTL_FILES_siargao_l2) +incdir+tb $(BENCH_FILES_siargao_l2) > $(CHECKS)/$(1)_8.f
printf '%s\n' +define+L2_TB_SLICES=4 $(RTL_FILES_siargao_l2) +incdir+tb $(BENCH_FILES_siargao_l2) > $(CHECKS)/$(1)_4.f
@failed=0; for slices in 8 4; do for seed in $(or $(2),1); do \
	echo "$(1): $$slices slices, seed $$seed"; \
	( $(call run_check,$(call SIMULATE,$(CHECKS)/$(1)_$$slices.f,siargao_l2_tb,$(BENCH_TIMESCALE) +test=$(1) +seed=$$seed),$(CHECKS)/$(1)_$${slices}$(if $(2),_$${seed}).log,BENCH) ) || failed=1; \
done; done; test $$failed -eq 0
endef

# While client 3 holds rsp_ready low over 20 load misses of slice 0, client
# 2 misses on a sector of that slice and then stores to it, while its load
# waits for response room, deferred or in a filled miss entry. Client 1,
# with nothing in slice 0, releases behind the store. The top testbench's
# held_own_store test checks that the release is answered within 600 cycles,
# that the load returns the data from before the store and a later load the
# store. It runs again in the last slice with client 0 holding, client 1
# storing and client 3 releasing, each with write-back and write-through
# stores, and twice more with five loads of the storing client unanswered in
# another slice ahead of its load. Then the storing client's load hits and it
# releases itself, in each of the two slices.
held-own-store: $(filter-out +incdir+%,$(RTL_FILES_siargao_l2)) $(BENCH_FILES_siargao_l2) $(wildcard tb/*.svh)
	$(call bench_both_counts,held_own_store)

# Every client in every slice misses on a sector whose fill the fabric holds
# back and stores to it, while another client releases. The top testbench's
# held_fill_store test expects the release answered within 600 cycles. The
# store waits at the slice's first stage for the fill, and the release waits
# behind it until the fabric sends the fill, so this target fails and stays
# out of continuous integration. Its rounds with five held misses more in
# the next slice also expect eight of them read at once, more than the five
# miss entries that one client holds there.
held-fill-store: $(filter-out +incdir+%,$(RTL_FILES_siargao_l2)) $(BENCH_FILES_siargao_l2) $(wildcard tb/*.svh)
	$(call bench_both_counts,held_fill_store)

# Loads that take filled miss entries without response room beside stores of
# their own and other clients, while client 3 holds rsp_ready low: the
# holding client's own store behind its own load, two loads of one client, a
# repeated load, a dropping sector, a snoop before the fill, a dirty sector
# written out during a release's walk, a locked set, a snoop mark, the
# holding client's own loads and a frozen entry's replay, each checked for
# another client's release within 3000 cycles and for the data each load
# returns; and, with no client holding, hits under a client's three to five
# misses and under a miss of the same set, and alternating loads and stores
# to one set, each at one request per cycle.
pinned: $(filter-out +incdir+%,$(RTL_FILES_siargao_l2)) $(BENCH_FILES_siargao_l2) $(wildcard tb/*.svh)
	$(call bench_both_counts,pinned)

# A store behind a load of its own client that cannot leave the defer queue
# while client 3 holds, behind another client's dropping entry and with every
# miss entry held. The top testbench's pinned_open test expects another
# client's release within 3000 cycles, and the store holds the slice, so this
# target fails and stays out of continuous integration.
pinned-open: $(filter-out +incdir+%,$(RTL_FILES_siargao_l2)) $(BENCH_FILES_siargao_l2) $(wildcard tb/*.svh)
	$(call bench_both_counts,pinned_open)

# The same with the storing client releasing behind its own store, with the
# held, storing and releasing roles in four sets, each with write-back and
# write-through stores and with the load deferred, two of them also with the
# load in a filled miss entry, on two seeds. The top testbench's
# held_own_release test checks that the release is answered within 3000
# cycles while the holding client still holds, after the store was written
# and acknowledged, and that the load returns the data from before the store.
held-own-release: $(filter-out +incdir+%,$(RTL_FILES_siargao_l2)) $(BENCH_FILES_siargao_l2) $(wildcard tb/*.svh)
	$(call bench_both_counts,held_own_release,1 2)

# Client 2 misses on sector X of slice 0 with one req_id, its fill held by
# the fabric, then hits on a resident sector Y with the same req_id. Client
# 3 holds rsp_ready low over 20 load misses of the slice, X's fill arrives
# 600 cycles later, client 2 stores X and client 1, with nothing in the
# slice, releases. The top testbench's held_shared_id test checks that the
# release is answered within 3000 cycles while client 3 still holds, that
# the load of X returns the data from before the store, and that everything
# completes once client 3 takes its responses. It runs again with two more
# sets of roles and slices, each with write-back and write-through stores.
held-shared-id: $(filter-out +incdir+%,$(RTL_FILES_siargao_l2)) $(BENCH_FILES_siargao_l2) $(wildcard tb/*.svh)
	$(call bench_both_counts,held_shared_id)

# Every client alternates loads and full write-back stores to resident lines
# of its own slices, back to back, and then one client at a time alternates
# loads and full stores of one hitting sector. The top testbench's
# mixed_rate test checks that the four ports take 128 bytes per cycle over a
# window of 2000 cycles, that the single client is accepted in every cycle
# over 1000, and that each of its loads returns the store before it.
mixed-rate: $(filter-out +incdir+%,$(RTL_FILES_siargao_l2)) $(BENCH_FILES_siargao_l2) $(wildcard tb/*.svh)
	$(call bench_both_counts,mixed_rate)

# Client 1 stores X and client 0 stores Y in one slice, write-back, and a
# release of client 0 writes both, one of them with a Comp error. The top
# testbench's release_scope test checks that a failed Y reaches the release
# of client 0 and not the next one of client 1, and that a failed X reaches
# both. A failed write of client 1 written by the release of client 2, which
# stored nothing, reaches clients 1 and 2 and not client 3. A full store of
# client 2 over client 1's dirty or buffered store leaves client 1 out of
# the failed write.
release-scope: $(filter-out +incdir+%,$(RTL_FILES_siargao_l2)) $(BENCH_FILES_siargao_l2) $(wildcard tb/*.svh)
	$(call bench_both_counts,release_scope)

# A slice alone under random loads, stores, releases and forced drains with
# the fabric's ready held back at random. Every write that leaves the slice
# must carry each client whose store still has bytes in it, and no unknown
# bit, checked against the bytes that each client wrote (RTL, three seeds).
OWNER_SEEDS := 1 2 3

owner-check: $(filter-out +incdir+%,$(RTL_FILES_l2_slice)) tests/owner_check/slice_owner_tb.sv
	mkdir -p $(CHECKS)
	printf '%s\n' $(RTL_FILES_l2_slice) tests/owner_check/slice_owner_tb.sv > $(CHECKS)/owner_check.f
	@failed=0; for seed in $(OWNER_SEEDS); do \
		( $(call run_check,$(call SIMULATE,$(CHECKS)/owner_check.f,slice_owner_tb,+seed=$$seed),$(CHECKS)/owner_check_$$seed.log,OWNER CHECK) ) || failed=1; \
	done; test $$failed -eq 0

# The testbench at 4 slices, the other legal slice count: a load and two
# stores whose addresses use the tag bit that only 4 slices have, a random
# run, fabric reset pin pulses between two fabric clock edges, loads parked
# on buffer writes that fail at their Comp or in a fabric reset, and Comps
# whose txnid is not outstanding
SLICES4_TESTS := top_address_bit random fabric_reset_glitch parked_load_failed_write stray_comps

slices4: $(filter-out +incdir+%,$(RTL_FILES_siargao_l2)) $(BENCH_FILES_siargao_l2) $(wildcard tb/*.svh)
	mkdir -p $(CHECKS)
	printf '%s\n' +define+L2_TB_SLICES=4 $(RTL_FILES_siargao_l2) +incdir+tb $(BENCH_FILES_siargao_l2) > $(CHECKS)/slices4.f
	@failed=0; for test in $(SLICES4_TESTS); do \
		echo "slices4: $$test"; \
		( $(call run_check,$(call SIMULATE,$(CHECKS)/slices4.f,siargao_l2_tb,$(BENCH_TIMESCALE) +test=$$test +seed=1),$(CHECKS)/slices4_$$test.log,BENCH) ) || failed=1; \
	done; test $$failed -eq 0

$(foreach level,$(LEVELS),$(eval $(call reset_xcheck_targets,$(level))))
$(foreach level,$(LEVELS),$(eval $(call scan_shift_targets,$(level))))

.PHONY: reset-xcheck reset-xcheck-gates reset-pulse slice-clocks poison snoop-match held-store held-load held-own-store held-own-release held-shared-id mixed-rate held-fill-store pinned pinned-open release-scope owner-check slices4 scan-shift $(foreach level,$(LEVELS),reset-xcheck-rtl-$(level) reset-xcheck-gates-$(level) scan-shift-$(level))

reset-xcheck: $(foreach level,$(LEVELS),reset-xcheck-rtl-$(level))
reset-xcheck-gates: $(foreach level,$(LEVELS),reset-xcheck-gates-$(level))
scan-shift: $(foreach level,$(LEVELS),scan-shift-$(level))

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------

# The top timed with every slice's netlist and parasitics in place, from each
# level's sign-off output, in every mode at the slow and fast corners. Each
# mode and corner is a session of its own, since corners loaded together mix
# their delays.
FLAT_TOP      ?= $(BUILD)/signoff/siargao_l2
FLAT_SLICE    ?= $(BUILD)/signoff/l2_slice
FLAT_MODES    := func slices_off scan_shift
FLAT_CORNERS  := slow fast
FLAT_SECTIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS)/flat_timing/$(mode).$(corner).txt))

$(CHECKS)/flat_timing/%.txt: scripts/flat_timing.tcl $(FLAT_TOP)/layout/final.v $(FLAT_SLICE)/layout/final.v \
		$(wildcard constraints/siargao_l2.*.sdc constraints/*/*.sdc constraints/*.sdc)
	mkdir -p $(@D)
	FLAT_MODE=$(basename $*) FLAT_CORNER=$(subst .,,$(suffix $*)) FLAT_TOP=$(FLAT_TOP) FLAT_SLICE=$(FLAT_SLICE) \
		FLAT_SECTION=$@ FLAT_DEVELOPMENT_NETLIST= $(PNR_SCRIPT) scripts/flat_timing.tcl > $(@:.txt=.log) 2>&1 \
		|| (tail -20 $(@:.txt=.log); exit 1)

$(FLAT_TOP)/layout/final.v $(FLAT_SLICE)/layout/final.v:
	@echo "flat timing: $@ is missing, since its level has no sign-off output"; exit 1

# Passes when every session has timed and met setup and hold
flat-timing: $(FLAT_SECTIONS)
	cat $(FLAT_SECTIONS) > $(CHECKS)/flat_timing.txt
	grep -h "^flat timing" $(FLAT_SECTIONS)
	test $$(grep -c "^flat timing .*: PASS$$" $(CHECKS)/flat_timing.txt) -eq $(words $(FLAT_SECTIONS))

# -----------------------------------------------------------------------------
# Power sequence
# -----------------------------------------------------------------------------

# The slices switched off and on again in the top's netlist, their outputs
# forced unknown while off. The clamp checks are listed from the netlist on
# every run. The synthesized netlists serve until the final ones are given
# as NETLIST_l2_slice and NETLIST_siargao_l2.
power-sequence: NETLIST_l2_slice   = $(BUILD)/synth/l2_slice/synth.v
power-sequence: NETLIST_siargao_l2 = $(BUILD)/synth/siargao_l2/synth.v

power-sequence: tests/power_sequence/power_sequence_tb.sv tests/power_sequence/slice_forces.vh \
		tests/power_sequence/clamp_checks.tcl $(CELL_MODELS) $(MACRO_MODELS)
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/power_sequence_clamps.vh
	tclsh tests/power_sequence/clamp_checks.tcl $(NETLIST_siargao_l2) $(CHECKS)/power_sequence_clamps.vh
	printf '%s\n' +incdir+tests/power_sequence +incdir+$(CHECKS) $(GATE_FILES_siargao_l2) tests/power_sequence/power_sequence_tb.sv > $(CHECKS)/power_sequence.f
	@$(call run_check,$(call SIMULATE_GATES,$(CHECKS)/power_sequence.f,power_sequence_tb),$(CHECKS)/power_sequence.log,POWER SEQUENCE)

.PHONY: flat-timing power-sequence

# -----------------------------------------------------------------------------
# Checks on the final layouts
# -----------------------------------------------------------------------------

FINAL_NETLISTS := NETLIST_l2_slice=$(BUILD)/l2_slice/results/6_final.v \
                  NETLIST_siargao_l2=$(BUILD)/siargao_l2/results/6_final.v

# Clock insertion delay and skew at the registers of a final database
define clock_report_targets
clock-report-$(1):
	$$(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/report_clocks.tcl RUN_LOG_NAME_STEM=clocks \
		CLOCK_DB=6_final.odb CLOCK_SDC=6_final.sdc CLOCK_SPEF=$(BUILD)/$(1)/results/6_final.spef \
		CLOCK_REPORT=$(CHECKS)/clocks_$(1).txt
endef

$(foreach level,$(LEVELS),$(eval $(call clock_report_targets,$(level))))

# The power intent held to the top's final layout: a clamp of the stated
# kind on every slice output, enabled by that slice's isolation register,
# and every cell on its domain's supply, clamps and slice clock gates on
# VDD_SOC. UPF_LAYOUT may name another DEF of the top.
UPF           := power/siargao_l2.upf
UPF_LAYOUT    ?= $(BUILD)/siargao_l2/final.def
UPF_SLICE_LEF ?= $(BUILD)/l2_slice/l2_slice.lef

upf-check: $(UPF) scripts/check_upf.tcl
	mkdir -p $(CHECKS)
	@$(call run_check,UPF=$(UPF) LAYOUT=$(UPF_LAYOUT) SLICE_LEF=$(UPF_SLICE_LEF) \
		$(PNR_SCRIPT) scripts/check_upf.tcl,$(CHECKS)/upf_check.log,UPF CHECK)

# SLVT share of the slice, the top and the whole design, on the final layouts
SLVT_SLICE_DEF ?= $(BUILD)/l2_slice/final.def
SLVT_SLICE_LEF ?= $(BUILD)/l2_slice/l2_slice.lef
SLVT_TOP_DEF   ?= $(BUILD)/siargao_l2/final.def

slvt-check: scripts/check_slvt.tcl scripts/vt_mix.tcl
	mkdir -p $(CHECKS)
	@$(call run_check,SLICE_DEF=$(SLVT_SLICE_DEF) SLICE_LEF=$(SLVT_SLICE_LEF) TOP_DEF=$(SLVT_TOP_DEF) \
		openroad -exit -no_splash scripts/check_slvt.tcl,$(CHECKS)/slvt_check.log,SLVT CHECK)

# Scan flush, reset and power sequence on the final netlists, flat timing on
# both levels' sign-off outputs, the power intent, the SLVT share, and the
# clocks of both final databases
final-checks: $(foreach level,$(LEVELS),clock-report-$(level))
	$(MAKE) --no-print-directory scan-shift reset-xcheck-gates power-sequence $(FINAL_NETLISTS)
	$(MAKE) --no-print-directory flat-timing upf-check slvt-check

.PHONY: final-checks upf-check slvt-check $(foreach level,$(LEVELS),clock-report-$(level))

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Locked limits, design, testbench, coverage and mutants; constraints of
# both levels; each level through detailed routing, held to the floorplan
# targets and to the router and slack rows of the pending list; the reset,
# slice clock and held-client checks; the scan flush and power sequence on
# the final netlists; and the top's final netlist proved equal to the RTL.
# The slice's final netlist gets no answer from the prover within its
# budget on the present RTL (make equiv-l2_slice, a listed miss), so it
# stays out until the proof ends. The mutants run after the
# layout: beside it, the mutant analysis of the whole design (about 30 GB)
# and the top's stages ran out of memory.
ci: ci-flow mutants

ci-flow: bench early $(foreach level,$(LEVELS),check-$(level)) final-l2_slice final-siargao_l2 reset-xcheck reset-pulse slice-clocks poison snoop-match held-store held-load held-own-store held-own-release held-shared-id mixed-rate pinned release-scope owner-check slices4
	tclsh scripts/check_routed.tcl l2_slice $(BUILD)/l2_slice/logs
	tclsh scripts/check_routed.tcl siargao_l2 $(BUILD)/siargao_l2/logs
	$(MAKE) --no-print-directory scan-shift power-sequence $(FINAL_NETLISTS)
	$(MAKE) --no-print-directory equiv-siargao_l2 \
		EQUIV_NETLIST_siargao_l2=$(BUILD)/siargao_l2/results/6_final.v

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

include handoff.mk
