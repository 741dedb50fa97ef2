# ---------------------------------------------------------------------------
# common.tcl   Views, stage files and checks of the layout flow
# ---------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $::env(LIB_DIR)
set results_dir  $::env(RESULTS_DIR)
set reports_dir  $results_dir/reports
set func_sdc     constraints/pri_func.sdc
set macro_cells  {fakeram_256x128 fakeram_256x64}

file mkdir $reports_dir
set_thread_count $::env(NUM_CORES)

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
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $::lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  }
  foreach macro $::macro_cells {
    read_liberty $::lib_dir/$macro.lib
  }
}

proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
}

# ---------------------------------------------------------------------------
# Stage files
# ---------------------------------------------------------------------------
proc load_stage {name} {
  read_db $::results_dir/$name.odb
  read_timing_views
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
