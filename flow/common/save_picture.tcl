# =============================================================================
# save_picture.tcl : small picture of a level's final layout
# =============================================================================
# Runs in the open OpenROAD, which draws pictures but cannot read the flow's
# database, so it reads the final DEF.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
