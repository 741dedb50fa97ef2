# ---------------------------------------------------------------------------
# 7_3_liberty.tcl   Timing model of the block at one corner
# ---------------------------------------------------------------------------
# One corner a session: with several loaded, every model gets the slow
# clock-to-output. The constraints are the functional mode's stand-alone
# copy, whose ports have transitions in place of driving cells. The writer
# sets the derates aside, so its model is raised to sign-off's port times
# afterwards (scripts/model_margins.py).
source flow/common.tcl
set views_dir $::env(VIEWS_DIR)
set corner    $::env(VIEWS_CORNER)

read_physical_views
read_corner_libraries $corner
read_verilog $views_dir/netlist/pri.v
link_design pri
read_spef $::env(VIEWS_SPEF)
read_constraints $views_dir/work/pri_func_${corner}_model.sdc

file mkdir $views_dir/work
write_timing_model -library_name pri_$corner -cell_name pri $views_dir/work/pri_${corner}_raw.lib
puts "wrote $views_dir/work/pri_${corner}_raw.lib"
