# ---------------------------------------------------------------------------
# 5_1_global_route.tcl   Global route and repair on routed wires
# ---------------------------------------------------------------------------
source flow/common.tcl
load_stage 4_2_repair read_corner_views
set_tree_wire_values

estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $func_sdc

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Signals and clocks on M2 to M7. M2 gives up 45% of its capacity to the
# pin access of the cells, M3 30% and the upper layers 15%, so that the
# detailed router finds room beside every guide. With half of M2 or a
# fifth of the upper layers held back, one edge near the south side
# stayed a track over.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.15

# The router writes its congestion report only where edges overflow, so
# the one of an earlier run goes first.
set congestion_report $reports_dir/5_1_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose

estimate_parasitics -global_routing
write_report 5_1_before.txt {
  report_corner_slack
}

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------
# Hold is aimed 10 ps past its limit here, against 15 ps on placement,
# since the wires are now known but for the detailed router's detours.
set hold_margin 10

global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin

# Rebuilt logic can reach an input port again past its buffer
set port_buffers [buffer_input_ports]
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

check_placement
check_supplies

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# The kit has no diode cell, so long wires are mended with bridges to a
# higher layer.
repair_antennas -jumper_only
check_antennas -report_file $reports_dir/5_1_antennas.txt

# ---------------------------------------------------------------------------
# Timing on global routes
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing

set overflow 0
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  set overflow [regexp -all {violation type} [read $channel]]
  close $channel
}

write_report 5_1_timing.txt {
  puts "overflowing edges  $overflow"
  puts "input ports buffered after repair: $port_buffers"
  report_corner_slack
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1
  report_checks -path_delay max -scenes slow -group_path_count 2 -fields {slew capacitance fanout} -digits 1
}

write_report 5_1_area.txt {
  report_design_area
}

save_stage 5_1_global_route
