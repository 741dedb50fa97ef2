# ---------------------------------------------------------------------------
# floorplan_bad.tcl   Placed design spoiled against the floorplan rules
# ---------------------------------------------------------------------------
# Sourced by the floorplan check after it reads the placed DEF. Each edit
# breaks one rule, and the check must report every one of them.
set block [ord::get_db_block]

# Replay SRAM of cluster 0, pair 0 upright: its pins face away from the channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "R180"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

# Two fault pins of cluster 1 in each other's place
set first  [lindex [[$block findBTerm {flt1_data[3]}] getBPins] 0]
set second [lindex [[$block findBTerm {flt1_data[4]}] getBPins] 0]
set first_box  [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set shift [expr {[$second_box xMin] - [$first_box xMin]}]
foreach {bpin offset} [list $first $shift $second [expr {-$shift}]] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set rect [list [expr {[$box xMin] + $offset}] [$box yMin] [expr {[$box xMax] + $offset}] [$box yMax]]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer {*}$rect
}

# A cell dropped into the halo under the PRG table
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    set table_x [$box xMin]
    set table_y [$box yMin]
  }
}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {$table_x + 1000}] [expr {$table_y - 1080}]
    break
  }
}

# Chain 3 cut short: its last flop reads scan_in[3] directly
set tail_net [[$block findBTerm {scan_out[3]}] getNet]
foreach iterm [$tail_net getITerms] {
  if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
}
set tail [[[$buffer findITerm A] getNet] getITerms]
foreach iterm $tail {
  if {[$iterm isOutputSignal]} { set last_flop [$iterm getInst] }
}
set si [$last_flop findITerm SI]
$si disconnect
$si connect [[$block findBTerm {scan_in[3]}] getNet]
