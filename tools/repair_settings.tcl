# =============================================================================
# repair_settings.tcl : place-and-route tool settings for timing repair
# =============================================================================
# Sourced by the layout's repair stages through REPAIR_SETTINGS. The tool
# otherwise stops rebuilding logic once a step costs more area than the
# period it gains. The repair stages touch a few dozen paths, so area
# counts for little there.

set_opt_config -effort high -area_per_period 20
