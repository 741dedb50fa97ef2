# ---------------------------------------------------------------------------
# 5_2_detail_route.tcl   Detailed route
# ---------------------------------------------------------------------------
source flow/common.tcl
load_stage 5_1_global_route read_corner_views
set_tree_wire_values

estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $func_sdc

set drc_report $reports_dir/5_2_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# The report holds the violations that the route leaves
set channel [open $drc_report]
set violations [regexp -all {violation type} [read $channel]]
close $channel

write_report 5_2_route.txt {
  puts "router violations  $violations"
}

save_stage 5_2_detail_route
