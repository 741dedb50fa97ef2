# ---------------------------------------------------------------------------
# 6_2_extract.tcl   Extracted parasitics and timing of the final DEF
# ---------------------------------------------------------------------------
source flow/common.tcl
read_physical_views
read_corner_views
read_def $results_dir/[level_setting FINAL_STAGE 5_3_fill].def

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
# The level has one set of extraction rules (the kit's, or the updated
# kit's for pri_1000), so both corners' files hold the same values. Each
# corner reads its own, as a sign-off session does. The vias get the
# level's resistances, as in the hand-off extraction.
set_via_resistances $level_set_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $level_rcx
foreach corner {slow fast} {
  write_spef $results_dir/6_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/6_final_$corner.spef
}

set ::clock_tree_built 1
read_sdc $func_sdc

# ---------------------------------------------------------------------------
# Final timing
# ---------------------------------------------------------------------------
write_report 6_2_timing.txt {
  report_corner_slack
  report_clock_skew -digits 1
  report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 1
  report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 1
  report_checks -path_delay max -corner slow -group_path_count 2 -fields {slew capacitance fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
