# ---------------------------------------------------------------------------
# 2_3_pins.tcl   Pin order by interface and edge
# ---------------------------------------------------------------------------
source flow/common.tcl
load_stage 2_2_macros

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_x1  [ord::dbu_to_microns [$die xMax]]
set die_y1  [ord::dbu_to_microns [$die yMax]]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set quarter [expr {($core_x1 - $core_x0) / 4.0}]

set band_y $die_y1
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set band_y [expr {min($band_y, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  }
}

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# Pins spread evenly over a stretch of one edge, in list order: west to
# east on the north and south edges, south to north on the east edge.
proc place_row {names edge from to} {
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { place_pin -pin_name $name -layer M5 -location [list $along $::die_y1] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $along 0]          -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $::die_x1 $along]  -force_to_die_boundary }
    }
    incr index
  }
}

# ---------------------------------------------------------------------------
# North: cluster ports
# ---------------------------------------------------------------------------
# Cluster c owns the c-th quarter from the west. Its replay port sits in the
# middle, over the channel of its SRAM pair where the replay merge is, and
# the fault port takes both sides of it.
foreach cluster {0 1 2 3} {
  set names [concat \
    [bus flt${cluster}_data 0 79] \
    flt${cluster}_valid flt${cluster}_ready \
    rpl${cluster}_valid rpl${cluster}_ready \
    [bus rpl${cluster}_data 0 143] \
    [bus flt${cluster}_data 80 159]]
  set from [expr {$core_x0 + $cluster * $quarter + 1.0}]
  place_row $names north $from [expr {$from + $quarter - 2.0}]
}

# ---------------------------------------------------------------------------
# East: Page Request and PRG Response
# ---------------------------------------------------------------------------
# Under the SRAM band, beside the PRG table's port strip. The response port
# is the lower one.
set names [concat \
  pcie_rsp_valid pcie_rsp_ready [bus pcie_rsp_data 0 63] \
  pcie_req_valid pcie_req_ready [bus pcie_req_data 0 127]]
place_row $names east [expr {$core_y0 + 1.0}] [expr {$band_y - 3.0}]

# ---------------------------------------------------------------------------
# South: clocks, AHB-Lite, resets and scan
# ---------------------------------------------------------------------------
# clk and hclk at the southwest corner, where the clock spine ends. The
# AHB-Lite slave takes the rest of the southwest quarter, next to the
# register file, and the reset and scan pins the quarter after it.
place_row {clk hclk} south 0.5 2.5

set names [concat \
  hrst_n ahb_hsel [bus ahb_htrans 0 1] ahb_hwrite [bus ahb_hsize 0 2] ahb_hready \
  [bus ahb_haddr 0 11] [bus ahb_hwdata 0 31] [bus ahb_hrdata 0 31] ahb_hreadyout ahb_hresp]
place_row $names south [expr {$core_x0 + 2.0}] [expr {$core_x0 + $quarter - 1.0}]

set names [concat rst_n scan_en [bus scan_in 0 16] [bus scan_out 0 16]]
place_row $names south [expr {$core_x0 + $quarter + 1.0}] [expr {$core_x0 + 2 * $quarter - 1.0}]

# ---------------------------------------------------------------------------
# Every port placed
# ---------------------------------------------------------------------------
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend loose [$bterm getName] }
}
if {[llength $loose]} {
  error "[llength $loose] ports have no place in the pin order, such as [lrange $loose 0 4]"
}

write_report 2_3_pins.txt {
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    puts [format "%-24s %9.3f %9.3f" [$bterm getName] \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}

save_stage 2_3_pins
