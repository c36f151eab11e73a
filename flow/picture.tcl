# ---------------------------------------------------------------------------
# picture.tcl   Layout picture of a saved stage
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply grid would hide the cells.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    $::env(PICTURE_PNG)
