# ---------------------------------------------------------------------------
# trial_paths.tcl   Worst setup path of each planned risk group
# ---------------------------------------------------------------------------
# Reads a placed stage (TRIAL_STAGE, default 3_1_global_place) at SS with
# the level's functional constraints: ideal clocks, scan flops, clock gates,
# 5% derates and 35 ps of uncertainty, wires estimated from placement. Each
# group is named by the registers or ports that its paths start or end at;
# a pattern that finds nothing stops the script.
source flow/common.tcl
set stage [level_setting TRIAL_STAGE 3_1_global_place]
load_stage $stage
read_constraints $func_sdc
estimate_parasitics -placement

proc pins_of {pattern} {
  set found [get_pins -quiet $pattern]
  if {![llength $found]} { error "trial group: no pin matches $pattern" }
  return $found
}
proc ports_of {pattern} {
  set found [get_ports -quiet $pattern]
  if {![llength $found]} { error "trial group: no port matches $pattern" }
  return $found
}

# name  -from/-to arguments
set groups [list \
  "pcie_rsp_valid (pri worst)" [list -from [ports_of pcie_rsp_valid]] \
  "message inputs"            [list -from [ports_of {pcie_rsp_valid pcie_rsp_data* pcie_req_ready}]] \
  "message outputs"           [list -to   [ports_of {pcie_req_valid pcie_req_data* pcie_rsp_ready}]] \
  "cluster inputs"            [list -from [ports_of {flt*_valid flt*_data* rpl*_ready}]] \
  "cluster outputs"           [list -to   [ports_of {flt*_ready rpl*_valid rpl*_data*}]] \
  "key broadcast (F1 keys)"   [list -from [pins_of {u_coalesce.g_f1*/CLK}]] \
  "into the slot tags"        [list -to   [pins_of {u_coalesce.slot_*/D}]] \
  "SRAM read paths"           [list -from [pins_of {*/clk}] -through [pins_of {*/rd_out*}]] \
  "replay merge (read entry)" [list -to   [pins_of {g_cluster*.u_sequencer.read_entry_q*/D}]] \
  "replay select (stage 1)"   [list -to   [pins_of {g_cluster*.u_sequencer.stage1_run_q*/D}]] \
  "release broadcast (R2)"    [list -from [pins_of {u_tracker.r2_*/CLK}]] \
  "stream contexts"           [list -to   [pins_of {g_cluster*.u_streams.g_context*/D}]] \
  "resolve (F3)"              [list -to   [pins_of {u_coalesce.res_*/D}]] \
]

write_report trial_paths_$stage.txt {
  puts "stage $stage, SS, func, placement wires"
  report_worst_slack -max -digits 1
  puts [format "%-28s %9s  %s" group slack "start -> end"]
  foreach {name arguments} $groups {
    set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "trial group $name: no path" }
    set path [lindex $paths 0]
    puts [format "%-28s %9.1f  %s -> %s" $name [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
  foreach {name arguments} $groups {
    puts "\n=== $name"
    report_checks -path_delay max {*}$arguments -fields {fanout capacitance slew} -digits 1
  }
}
