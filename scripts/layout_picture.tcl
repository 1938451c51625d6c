# ----------------------------------------------------------------------------
# layout_picture.tcl    Small picture of the routed block for runs/
# ----------------------------------------------------------------------------
# Usage: openroad -no_init -exit scripts/layout_picture.tcl, with
# PICTURE_DATABASE and PICTURE_OUTPUT set. It draws offscreen, without the
# supply nets, at 300 pixels, so the file stays small.
set ::env(QT_QPA_PLATFORM) offscreen
read_db $::env(PICTURE_DATABASE)
save_image -width 300 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_OUTPUT)
