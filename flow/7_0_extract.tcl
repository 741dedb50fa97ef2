# ---------------------------------------------------------------------------
# 7_0_extract.tcl   Hand-off parasitics of a level
# ---------------------------------------------------------------------------
source flow/common.tcl
set views_dir $::env(VIEWS_DIR)

read_physical_views
read_def $::env(VIEWS_DEF)

# Via resistance, from the level's RC script
set_via_resistances $::env(VIEWS_SET_RC)

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
file mkdir $views_dir/work
write_spef $views_dir/work/extracted.spef
