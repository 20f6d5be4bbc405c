# =============================================================================
# picture.tcl : PNG of the routed cfe_top
# =============================================================================

source [file join [file dirname [info script]] .. common flow.tcl]

read_physical
read_lef $::env(PART_LEF)
read_def $::env(PICTURE_DEF)

# Standard cells are drawn only from about 0.1 um a pixel on, so the image
# is made at that scale and shrunk afterwards.
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FULL)
