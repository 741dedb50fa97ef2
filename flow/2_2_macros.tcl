# ---------------------------------------------------------------------------
# 2_2_macros.tcl   SRAM band, PRG table, halos and gap blockages
# ---------------------------------------------------------------------------
source flow/common.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]

set halo        2.0
set channel     20.0
set port_strip  6.0
set pair_gap    4.4
set site_width  0.054
set row_height  0.27

# ---------------------------------------------------------------------------
# Which SRAM is which
# ---------------------------------------------------------------------------
# Replay queue q = 2 * cluster + engine pair. Its index is read from the
# hierarchical name: a cluster level and a queue or pair level, or a single
# queue level numbered 0 to 7.
proc level_index {name pattern} {
  foreach level [split [string map {\\ ""} $name] ./] {
    if {[regexp -nocase "^(?:g_|u_)?\\w*${pattern}\\w*?(?:\\\[(\\d+)\\\]|_?(\\d+))$" $level -> bracket plain]} {
      return [expr {$bracket ne "" ? $bracket : $plain}]
    }
  }
  return ""
}

set replay_queues [dict create]
set prg_table ""
foreach inst [macro_instances] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    if {$prg_table ne ""} { error "two PRG table macros: [$prg_table getName] and $name" }
    set prg_table $inst
    continue
  }
  set cluster [level_index $name cluster]
  set queue   [level_index $name {(?:pair|queue)}]
  if {$cluster ne "" && $queue ne "" && $queue < 2} {
    set index [expr {2 * $cluster + $queue}]
  } elseif {$cluster eq "" && $queue ne ""} {
    set index $queue
  } else {
    error "replay SRAM $name: no cluster and queue index in its name"
  }
  if {[dict exists $replay_queues $index]} { error "replay SRAMs [[dict get $replay_queues $index] getName] and $name both map to queue $index" }
  dict set replay_queues $index $inst
}
if {[lsort -integer [dict keys $replay_queues]] ne {0 1 2 3 4 5 6 7} || $prg_table eq ""} {
  error "expected replay queues 0 to 7 and one PRG table, found [dict keys $replay_queues] and '$prg_table'"
}

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------
# x on the site grid. y on the row grid, with the macro's M4 pins on M4
# tracks (pitch 0.048 from 0.012): an upright macro starts on a multiple of
# 0.048, a flipped one half a pitch off.
proc snap_x {x} {
  set steps [expr {round(($x - $::core_x0) / $::site_width)}]
  return [expr {$::core_x0 + $steps * $::site_width}]
}

proc snap_y {y flipped} {
  set want [expr {$flipped ? 24 : 0}]
  set rows [expr {round(($y - $::core_y0) / $::row_height)}]
  foreach step {0 -1 1 -2 2 -3 3 -4 4} {
    set candidate [expr {round(($::core_y0 + ($rows + $step) * $::row_height) * 1000)}]
    if {$candidate % 48 == $want} { return [expr {$candidate / 1000.0}] }
  }
  error "no row near y $y puts the macro pins on M4 tracks"
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Replay SRAM band
# ---------------------------------------------------------------------------
# Two SRAMs under each cluster's quarter of the north edge, facing each
# other across a channel that holds their data registers and the replay
# merge. The left one is turned R180 and the right one mirrored (MX), so
# both pin edges face the channel and their clock and address pins lie at
# the south end.
set sram_width  [ord::dbu_to_microns [[[dict get $replay_queues 0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[dict get $replay_queues 0] getMaster] getHeight]]
set quarter     [expr {$core_width / 4.0}]
set channel     [expr {min($channel, $quarter - 2 * $sram_width - $pair_gap)}]
if {$channel < 15.0} {
  error "a quarter of [format %.1f $quarter] um leaves only [format %.1f $channel] um of channel"
}
set band_y [snap_y [expr {$core_y1 - $port_strip - $sram_height}] 1]

foreach cluster {0 1 2 3} {
  set middle  [expr {$core_x0 + ($cluster + 0.5) * $quarter}]
  set left_x  [snap_x [expr {$middle - $channel / 2 - $sram_width}]]
  set right_x [snap_x [expr {$middle + $channel / 2}]]
  place_fixed [dict get $replay_queues [expr {2 * $cluster}]]     $left_x  $band_y R180
  place_fixed [dict get $replay_queues [expr {2 * $cluster + 1}]] $right_x $band_y MX
  lappend pair_edges [list $left_x [expr {$right_x + $sram_width}]]
}

# ---------------------------------------------------------------------------
# PRG table
# ---------------------------------------------------------------------------
# Near the east edge behind a port strip, pins west toward the tracker and
# request units, clock pin south. Centred in the height under the band. The
# strip keeps 6 um of rows outside the halo for the message port registers.
set table_width  [ord::dbu_to_microns [[$prg_table getMaster] getWidth]]
set table_height [ord::dbu_to_microns [[$prg_table getMaster] getHeight]]
set table_x [snap_x [expr {$core_x1 - $port_strip - $halo - $table_width}]]
set table_y [snap_y [expr {($core_y0 + $band_y - $halo - $table_height) / 2}] 1]
place_fixed $prg_table $table_x $table_y MX

# ---------------------------------------------------------------------------
# Halos and blockages
# ---------------------------------------------------------------------------
set halo_dbu [ord::microns_to_dbu $halo]
foreach inst [macro_instances] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# The gaps between pairs and at the ends of the band are too narrow for
# logic once the halos are taken, so no cell goes there. The channels of
# the pairs get no blockage: they hold the pairs' own registers, and the
# detailed placer empties any area under a partial blockage.
set band_top [expr {$band_y + $sram_height}]
set previous_edge $core_x0
foreach edges $pair_edges {
  lassign $edges left right
  create_blockage -region [list $previous_edge $band_y $left $band_top]
  set previous_edge $right
}
create_blockage -region [list $previous_edge $band_y $core_x1 $band_top]

check_macros $halo

write_report 2_2_macros.txt {
  puts [format "channel         %8.2f um" $channel]
  puts [format "band            %8.2f to %.2f um" $band_y $band_top]
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    puts [format "%-60s %-16s %-5s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}

save_stage 2_2_macros
