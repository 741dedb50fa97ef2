# ---------------------------------------------------------------------------
# picture.tcl   Layout picture of a stage's DEF
# ---------------------------------------------------------------------------
# Arguments by environment: PICTURE_DEF, PICTURE_PNG.
source flow/common.tcl
read_physical_views
read_def $::env(PICTURE_DEF)

# Cells and blockages over the outline; wires and the power grid hidden
save_image -resolution 0.2 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/* true} \
  -display_option {Blockages/* true} \
  $::env(PICTURE_PNG)
exit
