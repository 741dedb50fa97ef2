# ---------------------------------------------------------------------------
# 3_3_detail_place.tcl   Repair, legal placement and placed timing
# ---------------------------------------------------------------------------
source flow/common.tcl
load_stage 3_2_scan_stitch

read_constraints $func_sdc
check_constraints

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

detailed_placement
check_placement
check_macros 2.0
check_supplies

# ---------------------------------------------------------------------------
# Placed timing, SS, func, derates of the constraints
# ---------------------------------------------------------------------------
estimate_parasitics -placement

write_report 3_3_timing.txt {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -group_path_count 10 -format end -digits 1
  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1
}

write_report 3_3_area.txt {
  report_design_area
}

# Netlist of the placed design for the equivalence check; tap cells have
# no function and are left out.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results_dir/3_3_detail_place.v
save_stage 3_3_detail_place
