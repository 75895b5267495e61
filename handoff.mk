# =============================================================================
# handoff.mk : views of both levels for chip integration
# =============================================================================
# make handoff fills build/handoff from the final databases, their timing
# views and each level's last whole sign-off run, and lists every file with
# what it is in MANIFEST.txt. The sign-off runs are read, not started, so
# make signoff comes first.

HANDOFF          := $(BUILD)/handoff
HANDOFF_CORNERS  := slow typical fast
MODES_l2_slice   := func scan_shift
MODES_siargao_l2 := func slices_off scan_shift
SIGNOFF_OUT      := $(BUILD)/signoff

.PHONY: handoff drop-maps $(foreach level,$(LEVELS),handoff-$(level))

# -----------------------------------------------------------------------------
# Each level
# -----------------------------------------------------------------------------

define handoff_targets
handoff-$(1): views-$(1) gds-$(1)
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(BUILD)/$(1)/results/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(BUILD)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	for corner in $(HANDOFF_CORNERS); do \
		cp $(BUILD)/$(1)/views/$(1)_$$$$corner.lib $(HANDOFF)/$(1)/$(1)_$$$$corner.lib || exit 1; \
		cp $(BUILD)/$(1)/objects/views_$$$$corner.spef $(HANDOFF)/$(1)/$(1)_$$$$corner.spef || exit 1; \
	done
	cp $(BUILD)/$(1)/results/6_final.v $(HANDOFF)/$(1)/$(1).v
	ODB=$(BUILD)/$(1)/results/6_final.odb NETLIST=$(HANDOFF)/$(1)/$(1).pg.v \
		$$(PNR_SCRIPT) flow/common/write_netlist_pg.tcl > $(HANDOFF)/$(1)/netlist_pg.log 2>&1 \
		|| (tail -20 $(HANDOFF)/$(1)/netlist_pg.log; exit 1)
	for mode in $(MODES_$(1)); do \
		$$(call flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/write_mode_sdc.tcl \
			RUN_LOG_NAME_STEM=handoff_sdc_$$$$mode MODE_SDC=$(CURDIR)/constraints/$(1).$$$$mode.sdc \
			MODE_SDC_OUT=$(HANDOFF)/$(1)/$(1).$$$$mode.sdc || exit 1; \
	done
	rm -f $(HANDOFF)/$(1)/netlist_pg.log
	mkdir -p $(HANDOFF)/$(1)/ir
	test -f $(SIGNOFF_OUT)/$(1)/report.json || (echo "handoff: no sign-off run of $(1) in $(SIGNOFF_OUT)/$(1); run make signoff-$(1)"; exit 1)
	cp $(SIGNOFF_OUT)/$(1)/report.json $(HANDOFF)/$(1)/signoff_report.json
	cp $(SIGNOFF_OUT)/$(1)/ir/*.voltage.csv $(HANDOFF)/$(1)/ir/
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_targets,$(level))))

# -----------------------------------------------------------------------------
# Drop of each rail
# -----------------------------------------------------------------------------

# Worst drop and its place for each level and rail, a drop map of each, and
# the drop of both levels summed against the specification's 3%
DROP_MAPS      ?= $(BUILD)/drop_maps
DROP_SLICE_RUN ?= $(SIGNOFF_OUT)/l2_slice
DROP_TOP_RUN   ?= $(SIGNOFF_OUT)/siargao_l2

drop-maps: scripts/drop_maps.tcl
	tclsh scripts/drop_maps.tcl $(DROP_MAPS) $(DROP_SLICE_RUN) $(DROP_TOP_RUN)

# -----------------------------------------------------------------------------
# Both levels
# -----------------------------------------------------------------------------

# The manifest fails on a missing view and on a file it cannot describe
handoff: $(foreach level,$(LEVELS),handoff-$(level))
	rm -rf $(HANDOFF)/ir
	$(MAKE) --no-print-directory drop-maps DROP_MAPS=$(HANDOFF)/ir
	cp $(UPF) $(HANDOFF)/siargao_l2.upf
	tclsh scripts/handoff_manifest.tcl $(HANDOFF) \
		"$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with uncommitted changes')"
