# ---------------------------------------------------------------------------
# picture.tcl   Layout picture of a stage's DEF
# ---------------------------------------------------------------------------
# Arguments by environment: PICTURE_DEF, PICTURE_PNG, and PICTURE_WIRES=1
# to draw the routed layers over the cells.
source flow/common.tcl
read_physical_views
read_def $::env(PICTURE_DEF)

# Cells and blockages over the outline. Signal wires are hidden unless
# asked for, and the power grid always is.
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES) ? "true" : "false"}]
save_image -resolution 0.2 \
  -display_option [list Layers/* $wires] \
  -display_option [list Nets/* $wires] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/* true} \
  -display_option {Blockages/* true} \
  $::env(PICTURE_PNG)
exit
