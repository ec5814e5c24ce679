# ==============================================================================
# picture.tcl : image of the placed block
# ==============================================================================

source flow/setup.tcl

foreach file $lef_files { read_lef $file }
read_def $::env(FLOW_DEF)

# Supply wires cover the cells at this scale, so only the TopMetal1 straps are drawn.
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(FLOW_PICTURE)
