# ---------------------------------------------------------------------------
# 4_2_repair.tcl   Setup and hold repair at both corners after the tree
# ---------------------------------------------------------------------------
source flow/common.tcl
load_stage 4_1_clock_tree read_corner_views
set_tree_wire_values

# With the tree built, the constraints count port delays from the mean
# clock arrival at the registers. They are read once, since a second
# reading in the same session would add its port delays to the first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $func_sdc
check_constraints

# ---------------------------------------------------------------------------
# Input port buffers
# ---------------------------------------------------------------------------
# Each switching input gets a buffer of its own, which the repairs keep
set port_buffers [buffer_input_ports]
keep_port_buffers

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Hold is aimed 15 ps past its limit, for what routing takes away.
set hold_margin 15

estimate_parasitics -placement
write_report 4_2_before.txt {
  report_corner_slack
}

repair_design
repair_timing -setup -hold -hold_margin $hold_margin

# ---------------------------------------------------------------------------
# scan_en tree
# ---------------------------------------------------------------------------
set scan_resized [resize_scan_en_repeaters {estimate_parasitics -placement}]

detailed_placement
check_placement
check_supplies

# ---------------------------------------------------------------------------
# Timing after the tree, estimated wires
# ---------------------------------------------------------------------------
estimate_parasitics -placement

write_report 4_2_timing.txt {
  report_corner_slack
  puts "input ports buffered: $port_buffers"
  puts "scan_en repeaters resized: [join $scan_resized {, }]"
  report_clock_skew -digits 1
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1
  report_checks -path_delay max -scenes slow -group_path_count 2 -fields {slew capacitance fanout} -digits 1
}

write_report 4_2_area.txt {
  report_design_area
}

save_stage 4_2_repair
