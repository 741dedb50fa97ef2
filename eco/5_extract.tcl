# ---------------------------------------------------------------------------
# 5_extract.tcl   ECO parasitics with the updated rules, and timing
# ---------------------------------------------------------------------------
source flow/common.tcl
source eco/common.tcl

set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set rules  $::env(ECO_RULES)

read_physical_views
read_corner_views
read_def $results_dir/$input.def

# Via resistance
# The technology LEF gives the cut layers no resistance, so extraction would
# leave every via at zero ohms and read the worst paths 13 to 16 ps better
# than sign-off. Each cut layer takes the RC script's via resistance (kohm),
# as in the hand-off parasitics.
set tech [ord::get_db_tech]
set rc_script [open $::env(ECO_SET_RC)]
set vias 0
foreach line [split [read $rc_script] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
    puts [format "via %-3s %6.2f ohm" $via [expr {$kohm * 1000.0}]]
    incr vias
  }
}
close $rc_script
if {$vias == 0} {
  error "no via resistance in $::env(ECO_SET_RC)"
}

# One set of rules serves both corners. Each corner reads its own file, as
# a sign-off session does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
foreach corner {slow fast} {
  write_spef $results_dir/${output}_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/${output}_$corner.spef
}

set ::clock_tree_built 1
read_sdc $func_sdc

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
write_report ${output}_timing.txt {
  report_corner_slack
  report_clock_skew -digits 1
  report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 1
  report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 1
  report_checks -path_delay max -corner slow -group_path_count 2 -fields {slew capacitance fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Slack of every endpoint, setup at SS and hold at FF, for the histogram
# and the comparison with sign-off
write_report ${output}_hold_ends.txt {
  report_checks -path_delay min -corner fast -group_path_count 100000 -format end -digits 1
}
write_report ${output}_setup_ends.txt {
  report_checks -path_delay max -corner slow -group_path_count 100000 -format end -digits 1
}
