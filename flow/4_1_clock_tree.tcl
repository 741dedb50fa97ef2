# ---------------------------------------------------------------------------
# 4_1_clock_tree.tcl   clk trunk, register trees and hclk tree
# ---------------------------------------------------------------------------
source flow/common.tcl
load_stage 3_3_detail_place

read_constraints $func_sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]

set_tree_wire_values

set clk_net [[$block findBTerm clk] getNet]
if {$clk_net eq "NULL"} { error "the clk port has no net" }

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, balanced
# apart from the registers. Their clock pins are taken off the clock now
# and hung on the register tree once it is built.
set sram_pins {}
foreach inst [macro_instances] {
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clk_net} { error "[$inst getName]/clk is not on clk" }
  $pin disconnect
  lappend sram_pins $pin
}

# ---------------------------------------------------------------------------
# clk trunk
# ---------------------------------------------------------------------------
# From the port at the southwest corner, east along the first row on M6 and
# north on M7, to 20 um under the middle of the SRAM band. Buffers stand at
# most trunk_step apart, one at the turn and one at the end, whose output
# is the root of the register tree. A buffer costs about 25 ps at SS and
# 65 um of the wide wire about 5 ps, so the trunk keeps to three buffers,
# which leaves it within its 100 ps.
set trunk_cell  BUFx16f_ASAP7_75t_SL
set trunk_step  140.0
set below_band  20.0

set band_y [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set band_y [expr {min($band_y, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  }
}

set row_height 0.27
set site_width 0.054
proc on_grid {value origin step} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

set root_x  $core_x0
set root_y  $core_y0
set end_x   [on_grid [expr {($core_x0 + $core_x1) / 2}] $core_x0 $site_width]
set end_y   [on_grid [expr {$band_y - $below_band}] $core_y0 $row_height]
set east    [expr {$end_x - $root_x}]
set north   [expr {$end_y - $root_y}]
set east_count  [expr {int(ceil($east / $trunk_step))}]
set north_count [expr {int(ceil($north / $trunk_step))}]

set places [list [list $root_x $root_y M6]]
for {set step 1} {$step <= $east_count} {incr step} {
  lappend places [list [on_grid [expr {$root_x + $step * $east / $east_count}] $core_x0 $site_width] $root_y M6]
}
# The buffer at the turn drives the north leg
lset places end 2 M7
for {set step 1} {$step <= $north_count} {incr step} {
  lappend places [list $end_x [on_grid [expr {$root_y + $step * $north / $north_count}] $core_y0 $row_height] M7]
}

# Each buffer drives the next over a net of the trunk's own, on the layer of
# its leg. The last drives the tap net, which takes every load of clk.
set trunk_master [$db findMaster $trunk_cell]
set source_net   $clk_net
set trunk_insts  {}
set trunk_nets   {}
set index 0
foreach place $places {
  lassign $place x y layer
  set inst [odb::dbInst_create $block $trunk_master clk_trunk_buffer_$index]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_trunk_$index]
  $net setSigType CLOCK
  [$inst findITerm A] connect $source_net
  [$inst findITerm Y] connect $net
  lappend trunk_insts $inst
  lappend trunk_nets [list $net $layer]
  set source_net $net
  incr index
}
set tap_net $source_net

foreach iterm [$clk_net getITerms] {
  if {[$iterm getInst] eq [lindex $trunk_insts 0]} continue
  $iterm disconnect
  $iterm connect $tap_net
}
global_connect

# The trunk is legalized with the rest and then fixed, so that the tree
# and later repairs build on it and leave it alone.
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
}

# A wide rule keeps the trunk's resistance low and its neighbours off it,
# and each leg keeps to its own layer. The kit's width table allows 0.032 or
# 0.160 um on M6 and M7, not twice the least width, and the router writes a
# width outside it as the least one, without the rule's spacing.
create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} -spacing *2
foreach entry [lrange $trunk_nets 0 end-1] {
  lassign $entry net layer
  assign_ndr -ndr clock_trunk -net [$net getName]
  hold_net_on_layer [$net getName] $layer
  set_dont_touch [$net getName]
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------
# One call builds the register tree under the trunk's tap, the trees behind
# the clock gates and the small hclk tree from its port. The trunk is kept
# because its cells and nets are dont_touch. Naming the tap and gated nets
# in -clk_nets instead builds each gated tree on its own, after the tree
# above it was balanced to the gates, which left 230 to 270 ps of skew.
# SLVT buffers keep the insertion delay within its limit, where LVT ones
# came to 353 ps by estimate.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

build_clock_tree 40 \
  -buf_list    $tree_buffers \
  -no_inverters

set root_net [[[lindex $trunk_insts 0] findITerm A] getNet]
if {$root_net ne $clk_net || [llength [$clk_net getITerms]] != 1} {
  error "the tree builder changed the net from the clk port to the trunk"
}
foreach inst [lrange $trunk_insts 0 end-1] entry [lrange $trunk_nets 0 end-1] {
  set net [lindex $entry 0]
  if {[[$inst findITerm Y] getNet] ne $net || [llength [$net getITerms]] != 2} {
    error "the tree builder changed the trunk at [$inst getName]"
  }
}

# ---------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ---------------------------------------------------------------------------
# Each macro gets a leaf buffer of its own beside its clock pin, of the cell
# that drives the leaf nearest the pin, fed by the net that feeds that leaf.
# It is then clocked with the registers around it. On the leaf net itself
# its 25 fF pin came up to 40 ps late, and on the feeding net it held back
# every leaf there.
proc tree_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr registers
    } elseif {[string match BUF* $master]} {
      lappend leaves {*}[tree_leaves [[$inst findITerm Y] getNet]]
    }
  }
  if {$registers} { lappend leaves $net }
  return $leaves
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "clock net [$net getName] has no driver"
}

# A place 3 um out from the macro edge that holds the pin, past the halo
proc beside_pin {pin} {
  lassign [$pin getAvgXY] found x y
  set box [[$pin getInst] getBBox]
  set gap [ord::microns_to_dbu 3.0]
  set edges [list \
    [expr {abs($x - [$box xMin])}] [list [expr {[$box xMin] - $gap}] $y] \
    [expr {abs($x - [$box xMax])}] [list [expr {[$box xMax] + $gap}] $y] \
    [expr {abs($y - [$box yMin])}] [list $x [expr {[$box yMin] - $gap}]] \
    [expr {abs($y - [$box yMax])}] [list $x [expr {[$box yMax] + $gap}]]]
  set place [lindex [lsort -real -stride 2 -index 0 $edges] 1]
  return [lmap value $place { ord::dbu_to_microns $value }]
}

set leaves [tree_leaves $tap_net]
foreach pin $sram_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach net $leaves {
    lassign [[leaf_driver $net] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [leaf_driver $best]
  set feed [[$leaf_buffer findITerm A] getNet]
  $pin connect $feed
  set name [[$pin getInst] getName]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [list $name/clk] \
    -location [beside_pin $pin] \
    -buffer_name sram_clock_buffer -net_name sram_clock
  lappend hung [list $name [$feed getName] [ord::dbu_to_microns $best_distance]]
}
detailed_placement

# ---------------------------------------------------------------------------
# Estimated tree
# ---------------------------------------------------------------------------
estimate_parasitics -placement

write_report 4_1_clock_tree.txt {
  puts "trunk ends     [format {%.2f %.2f} $end_x $end_y] um"
  foreach inst $trunk_insts {
    lassign [$inst getLocation] x y
    puts [format "  %-14s %-22s %8.2f %8.2f" [$inst getName] $trunk_cell [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts "SRAM clock pins"
  foreach row $hung { puts [format "  %-52s %-24s %6.1f um" {*}$row] }
  report_clock_latency -digits 1
  report_clock_skew -digits 1
}

save_stage 4_1_clock_tree
