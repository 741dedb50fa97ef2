# ---------------------------------------------------------------------------
# 2_1_floorplan.tcl   Outline, rows, tracks and routing layers
# ---------------------------------------------------------------------------
source flow/common.tcl

read_physical_views
read_timing_views
read_verilog $results_dir/1_synth.v
link_design pri
set_wire_values

read_constraints $func_sdc
check_constraints

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# pri's outline was fixed at RTL freeze from the synthesized area
# (12,458.7 um2 of cells and 11,938.1 um2 of macros) at 52% utilization,
# as a 1.4:1 rectangle with its long side north, rounded to 8 sites and 8
# rows, which is also a whole number of M5 and M4 tracks. It stays fixed
# for the ECO. Another level gives its own fixed core (CORE_WIDTH and
# CORE_HEIGHT), or, before its freeze, a starting utilization
# (CORE_UTILIZATION) from which the same rule sizes the core.
set core_space   2.16
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_step [expr {8 * 0.054}]
set row_step  [expr {8 * 0.27}]
if {[level_setting CORE_WIDTH ""] ne ""} {
  set core_width  $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
} elseif {[level_setting CORE_UTILIZATION ""] ne ""} {
  set core_area   [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set core_width  [format %.3f [expr {round(sqrt($core_area * 1.4) / $site_step) * $site_step}]]
  set core_height [format %.3f [expr {round(sqrt($core_area / 1.4) / $row_step) * $row_step}]]
} else {
  set core_width   256.176
  set core_height  183.600
}
set die_width    [expr {$core_width + 2 * $core_space}]
set die_height   [expr {$core_height + 2 * $core_space}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr {$core_space + $core_width}] [expr {$core_space + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
# Signals stay on M1 to M7. M1 carries only cell pins and rails, so routing
# starts on M2. M8 and M9 are left to the power mesh.
set_routing_layers -signal M2-M7

write_report 2_1_floorplan.txt {
  puts [format "cell area       %10.1f um2" $cell_area]
  puts [format "macro area      %10.1f um2" $macro_area]
  puts [format "core            %10.3f x %.3f um" $core_width $core_height]
  puts [format "die             %10.3f x %.3f um" $die_width $die_height]
  puts [format "utilization     %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}

save_stage 2_1_floorplan
