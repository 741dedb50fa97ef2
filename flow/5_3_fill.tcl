# ---------------------------------------------------------------------------
# 5_3_fill.tcl   Filler cells in every free site, final database
# ---------------------------------------------------------------------------
source flow/common.tcl
load_stage 5_2_detail_route

# Plain fillers only, which hold nothing but their rails. Decap cells
# draw M1 that could meet the routed wires. Each gap takes the threshold
# voltage of the cells beside it, so all three flavours are offered.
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

write_report 5_3_area.txt {
  report_design_area
  puts "rows filled     [dict size $rows]"
}

save_stage 5_3_fill

# Netlist of the final layout for the scan shift and X checks
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $results_dir/5_3_fill.v
