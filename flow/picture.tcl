# ============================================================================
# picture.tcl
# PNG picture of a placed or routed level
# ============================================================================

source flow/lefs.tcl

read_def $::env(PICTURE_DEF)

# Supply straps hidden, so that cells and macros show
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
