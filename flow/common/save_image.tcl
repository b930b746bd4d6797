# ============================================================================
# save_image.tcl : layout picture of a placed level
# ============================================================================

read_db $::env(IPF_INPUT)

# Cells and macros over the outline, without the supply wiring
save_image -width $::env(IPF_IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IPF_OUTPUT)
