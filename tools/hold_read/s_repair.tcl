# s_repair.tcl   The repair session of stage 5_5_eco_repair (eco/2_repair.tcl),
# run by laypnr as RUN_LAYOUT runs it, up to its before-repair report.
# Variations, one at a time:
#   HR_JOINT=0      set_joint_inputs 0 after the views are read
#   HR_SPEF_FIRST=1 the parasitics are read before the constraints
# HR_PRE_REPORT=1 also prints, before the parasitics are read, the reference
# pin that the constraints chose, its clock arrival and the mean arrival.
source flow/common.tcl
source eco/common.tcl
source hr_report.tcl
set tag [expr {[info exists ::env(HR_TAG)] ? $::env(HR_TAG) : "repair"}]
set joint [expr {[info exists ::env(HR_JOINT)] ? $::env(HR_JOINT) : ""}]
set spef_first [expr {[info exists ::env(HR_SPEF_FIRST)] && $::env(HR_SPEF_FIRST)}]

set input   $::env(ECO_INPUT)
set output  hr_$tag
set spef    [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : ""}]
set repair  [expr {$spef ne ""}]

read_db $results_dir/$input.odb
read_corner_views
if {$joint ne ""} { set_joint_inputs $joint }
read_banned_cells
set_eco_wire_values
remove_fillers

proc update_parasitics {} {
  if {$::spef ne ""} {
    foreach corner {slow fast} {
      read_spef -corner $corner ${::spef}_$corner.spef
    }
  } else {
    estimate_parasitics -placement
  }
}

if {$spef_first} { update_parasitics }
set ::clock_tree_built 1
read_constraints $func_sdc
keep_port_buffers
read_reference_placement
if {[info exists ::env(HR_PRE_REPORT)] && $::env(HR_PRE_REPORT)} {
  hr_section "before parasitics: reference pin arrival"
  hr_arrival [lindex $::clk_reference 3]
  hr_arrival [lindex $::hclk_reference 3]
  hr_means
  hr_section "before parasitics: arrival at extraction session's reference"
  hr_arrival [hr_pin {g_cluster[1].u_streams.g_context[6].tail_first_q[3]$_DFF_P_/CLK}]
}
if {!$spef_first} { update_parasitics }
puts "HR session $tag: laypnr, joint '$joint', spef_first $spef_first"
write_report ${output}_before.txt {
  report_corner_slack
}
hr_all $tag
hr_ends $tag
