# =============================================================================
# handoff.mk : views of both levels for chip integration
# =============================================================================

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: drop-maps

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
