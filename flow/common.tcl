# ---------------------------------------------------------------------------
# common.tcl   Views, stage files and checks of the layout flow
# ---------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $::env(LIB_DIR)
set results_dir  $::env(RESULTS_DIR)
set reports_dir  $results_dir/reports
set macro_cells  {fakeram_256x128 fakeram_256x64}

# A level other than pri names its constraints, its placement RC, its
# extraction rules and its list of cells that no step may use. Unset, each
# is pri's: the installed kit and no list.
proc level_setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set func_sdc     [level_setting FUNC_SDC constraints/pri_func.sdc]
set level_set_rc [level_setting LEVEL_SET_RC $platform_dir/setRC.tcl]
set level_rcx    [level_setting LEVEL_RCX $platform_dir/rcx_patterns.rules]
set level_dont_use {}
if {[level_setting LEVEL_DONT_USE ""] ne ""} {
  set channel [open $::env(LEVEL_DONT_USE)]
  foreach line [split [read $channel] \n] {
    if {$line ne "" && ![string match #* $line]} { lappend level_dont_use [lindex $line 0] }
  }
  close $channel
  if {![llength $level_dont_use]} { error "the list $::env(LEVEL_DONT_USE) names no cell" }
}

file mkdir $reports_dir
set_thread_count $::env(NUM_CORES)

# Steps that need the layout tool's own commands
source $::env(LAYOUT_HOOKS)

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
proc read_physical_views {} {
  set lef_dir $::platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $::macro_cells {
    read_lef $lef_dir/$macro.lef
  }
}

# Slow corner, RVT first as in synthesis
proc read_timing_views {} {
  read_corner_libraries SS
}

# From the clock tree on, both corners are timed in one session, each for
# setup and hold. SS binds setup and FF binds hold.
proc read_corner_views {} {
  define_corners slow fast
  read_corner_libraries SS -corner slow
  read_corner_libraries FF -corner fast
}

# The level's banned cells are dont_use for every repair and the tree. The
# timer takes the list once a design is linked, so load_stage sets it.
proc set_level_dont_use {} {
  if {[llength $::level_dont_use]} { set_dont_use $::level_dont_use }
}

# Each group is read at the release that the platform names. FF holds a
# later, partial SIMPLE library beside it.
proc read_corner_libraries {kit_corner args} {
  set releases {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
  foreach vt {RVT LVT SLVT} {
    dict for {group release} $releases {
      read_liberty {*}$args $::lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release.lib.gz
    }
    read_liberty {*}$args $::lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
  # The SRAMs have one view, which serves every corner
  foreach macro $::macro_cells {
    read_liberty {*}$args $::lib_dir/$macro.lib
  }
}

proc set_wire_values {} {
  source $::level_set_rc
}

# The clock tree is estimated on M5, the layer that carries most of its
# wire, in place of the platform's clock value, which is nearly three
# times as resistive.
proc set_tree_wire_values {} {
  set_wire_rc -clock -layer M5
}

# The technology LEF gives the cut layers no resistance, so an extraction
# would leave every via at zero ohms. A level's RC script gives each via's
# resistance in kohm, and that value goes on its cut layer here, ahead of
# every extraction of the flow.
proc set_via_resistances {rc_file} {
  set tech [ord::get_db_tech]
  set rc_script [open $rc_file]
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
    error "no via resistance in $rc_file"
  }
}

# ---------------------------------------------------------------------------
# scan_en tree
# ---------------------------------------------------------------------------
# scan_en is held constant in each mode, so the repairs leave the tree of
# repeaters behind it alone, while sign-off still holds its pins to their
# slew limit. With the case analysis lifted, each repeater that then
# misses the limit takes the next larger size of its kind. update is the
# command that brings the parasitics up to date after a round.
set ladders {
  INV {xp33 xp67 x1 x2 x3 x4 x5 x6 x8 x11 x13}
  BUF {x2 x3 x4 x5 x6f x8 x10 x12 x16f}
  HB  {1xp67 2xp67 3xp67 4xp67}
}

proc next_size {master} {
  if {![regexp {^(INV|BUF|HB)(\w+?)_(ASAP7_75t_\w+)$} $master -> kind size flavor]} { return "" }
  set ladder [dict get $::ladders $kind]
  # A size on the level's dont_use list is passed over
  foreach next [lrange $ladder [expr {[lsearch -exact $ladder $size] + 1}] end] {
    if {"$kind${next}_$flavor" ni $::level_dont_use} { return $kind${next}_$flavor }
  }
  return ""
}

proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators -scenes slow}
  set drivers {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
    set net [get_nets -of_objects [get_pins $pin]]
    lappend drivers {*}[get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  }
  return [lsort -unique [lmap cell $drivers { get_full_name $cell }]]
}

proc resize_scan_en_repeaters {update} {
  set resized_cells {}
  unset_case_analysis [get_ports scan_en]
  uplevel #0 $update
  for {set round 0} {$round < 6} {incr round} {
    set resized 0
    foreach name [slew_violators] {
      set larger [next_size [get_property [get_cells $name] ref_name]]
      if {$larger eq ""} continue
      replace_cell $name $larger
      lappend resized_cells "$name $larger"
      incr resized
    }
    if {!$resized} break
    uplevel #0 $update
  }
  set_case_analysis 0 [get_ports scan_en]
  return $resized_cells
}

# ---------------------------------------------------------------------------
# Stage files
# ---------------------------------------------------------------------------
proc load_stage {name {views read_timing_views}} {
  read_db $::results_dir/$name.odb
  $views
  set_level_dont_use
  set_wire_values
}

proc save_stage {name} {
  write_db  $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

proc write_report {name script} {
  with_output_to_variable output [list uplevel #0 $script]
  set channel [open $::reports_dir/$name w]
  puts -nonewline $channel $output
  close $channel
  puts -nonewline $output
}

# Worst setup and hold slack and their totals at each corner
proc report_corner_slack {} {
  foreach corner {slow fast} {
    set scene  [sta::find_scene $corner]
    set values {}
    foreach side {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts [format "%-5s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f ps" $corner {*}$values]
  }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Every pattern of every object query in the SDC must find something. The
# timer only warns about an empty match, so each query is checked here and
# the stage stops on the first constraint that would silently do nothing.
proc read_constraints {file} {
  set ::constraint_misses {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::flow_plain_$query
    proc $query {args} [string map [list QUERY $query] {
      set result [::flow_plain_QUERY {*}$args]
      if {"-quiet" ni $args && "-of_objects" ni $args && [llength $args]} {
        set options [lrange $args 0 end-1]
        foreach pattern [lindex $args end] {
          if {[string match {_*_p_*} $pattern]} continue
          if {![llength [::flow_plain_QUERY {*}$options -quiet $pattern]]} {
            lappend ::constraint_misses "QUERY $pattern"
          }
        }
      }
      return $result
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename ::flow_plain_$query $query
  }
  if {$failed} {
    error "constraints $file: $message"
  }
  if {[llength $::constraint_misses]} {
    error "constraints $file match nothing: [join $::constraint_misses {, }]"
  }
}

# Every input has a delay, every endpoint a check, every register a clock.
proc check_constraints {} {
  set text [with_output_to_variable output {check_setup -verbose}]
  if {!$text} {
    puts $output
    error "the constraints leave endpoints or ports unconstrained"
  }
}

# ---------------------------------------------------------------------------
# Input port buffers
# ---------------------------------------------------------------------------
# Sign-off wants a buffer or inverter between each switching input and the
# logic. Each input that drives anything else gets a buffer beside its pin,
# which takes over all of the port's loads. Returns the count.
proc buffer_input_ports {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set inset [ord::microns_to_dbu 1.0]
  set count 0
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk hclk}} continue
    set net [get_nets -quiet -of_objects $port]
    set logic [lmap load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[regexp {^(BUF|HB|INV)} [get_property [get_cells -of_objects $load] ref_name]]} continue
      set load
    }]
    if {![llength $logic]} continue
    set box [[$block findBTerm $name] getBBox]
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, ([$box yMin] + [$box yMax]) / 2))}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name port_buffer -net_name port
    incr count
  }
  return $count
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

# Each macro is placed and fixed inside the core, on the site and row grid,
# and apart from every other macro by both halos.
proc check_macros {halo} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set site   [[lindex [$block getRows] 0] getSite]
  set site_x [$site getWidth]
  set site_y [$site getHeight]
  set gap    [ord::microns_to_dbu [expr {2 * $halo}]]
  set boxes  {}
  foreach inst [macro_instances] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {($x0 - [$core xMin]) % $site_x || ($y0 - [$core yMin]) % $site_y} {
      error "macro $name is off the site grid at ([ord::dbu_to_microns $x0], [ord::dbu_to_microns $y0])"
    }
    foreach other $boxes {
      lassign $other other_name a0 b0 a1 b1
      if {$x0 < $a1 + $gap && $a0 < $x1 + $gap && $y0 < $b1 + $gap && $b0 < $y1 + $gap} {
        error "macro $name overlaps $other_name or its halo"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
}
