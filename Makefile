# =============================================================================
# Makefile : synthesis, layout and sign-off targets
# =============================================================================
# Tool commands are in tools/make.mk. Each level has its flow settings in
# flow/LEVEL/config.mk and its database stages in build/LEVEL/results.

include tools/make.mk

LEVELS  := l2_slice siargao_l2
THREADS ?= 4
BUILD   := $(CURDIR)/build
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all model bench signoff $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) report-$(level) check-$(level) def-$(level) abstract-$(level) early-$(level))

all: $(foreach level,$(LEVELS),place-$(level))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

RTL := $(wildcard rtl/*.v rtl/*.vh rtl/lib/*.v rtl/mem/*.v rtl/slice/*.v rtl/top/*.v)

# The top reads the slice's slow view once it exists
BLOCK_VIEWS_siargao_l2 := $(wildcard $(BUILD)/l2_slice/views/l2_slice_slow.lib)

$(BUILD)/synth/%/synth.v: $(RTL) tools/synth.tcl $(wildcard constraints/*.sdc constraints/*/*.sdc)
	mkdir -p $(@D)
	$(SYNTHESIZE) $* $(@D) $(THREADS) $(BLOCK_VIEWS_$*) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(@D)/synth.log

$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/synth/$(level)/synth.v))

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

# Abstract of the placed block for the level above
abstract-$(1): place-$(1)
	ODB=$$(call results,$(1))/3_place.odb LEF=$(BUILD)/$(1)/$(1).lef \
		$$(PNR_SCRIPT) flow/common/write_abstract.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call layout_targets,$(level))))

# The top floorplans against the placed slice's abstract
floorplan-siargao_l2 place-siargao_l2: abstract-l2_slice

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Constraints and taps on the placed slice, and on the top's netlist
early-l2_slice: def-l2_slice
	signoff run signoff/l2_slice.toml --early $(BUILD)/l2_slice/placed.def --out $(BUILD)/signoff_early_slice

early-siargao_l2: synth-siargao_l2
	signoff run signoff/siargao_l2.toml --early $(BUILD)/synth/siargao_l2/synth.v --out $(BUILD)/signoff_early_top

early: early-l2_slice early-siargao_l2

model:
	@echo "model: no protocol model yet" && exit 1

bench:
	@echo "bench: no testbench yet" && exit 1

signoff:
	@echo "signoff: the layout does not reach sign-off yet" && exit 1
