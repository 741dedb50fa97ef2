# ---------------------------------------------------------------------------
# 4_fill.tcl   ECO refill and the database before extraction
# ---------------------------------------------------------------------------
source flow/common.tcl
source eco/common.tcl

set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

read_db $results_dir/$input.odb
read_timing_views

# The frozen flow's fillers, all three flavours, so that one-site gaps
# close too
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement
check_supplies

# ---------------------------------------------------------------------------
# Every row full
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set used [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  dict incr used $y [[$inst getMaster] getWidth]
}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr rows [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set gaps 0
dict for {y length} $rows {
  set filled [expr {[dict exists $used $y] ? [dict get $used $y] : 0}]
  if {$filled != $length} { incr gaps }
}
if {$gaps} { error "$gaps rows are not filled to their ends" }

write_report ${output}_area.txt {
  report_design_area
}

save_stage $output
write_verilog -remove_cells [lsort -unique [concat TAPCELL_ASAP7_75t_R $fillers]] $results_dir/$output.v
