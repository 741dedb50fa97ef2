# ---------------------------------------------------------------------------
# 3_1_global_place.tcl   Timing-driven global placement
# ---------------------------------------------------------------------------
source flow/common.tcl
load_stage 2_5_scan_swap

read_constraints $func_sdc
check_constraints

# The cells fill about half of the free rows once the flops are scan flops,
# so a target density of 0.6 keeps related logic together and leaves room
# for the clock tree and repair.
global_placement -timing_driven -routability_driven -density 0.6

estimate_parasitics -placement
write_report 3_1_global_place.txt {
  report_worst_slack -max -digits 1
  report_tns -digits 1
}

save_stage 3_1_global_place
