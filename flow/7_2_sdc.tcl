# ---------------------------------------------------------------------------
# 7_2_sdc.tcl   Stand-alone SDC of one mode at one corner
# ---------------------------------------------------------------------------
# The mode's constraints count the port budgets from the mean clock arrival
# through the sign-off command's SDC procedures. They are read here as sign-off
# reads them, with this corner alone, and written back out with the
# reference register named, so that the hand-off file needs none of them.
source flow/common.tcl
set views_dir $::env(VIEWS_DIR)
set corner    $::env(VIEWS_CORNER)
set mode      $::env(VIEWS_MODE)
set sdc_file  $views_dir/sdc/pri_${mode}_$corner.sdc
# The level's mode files: pri's, or the grade's (VIEWS_SDC_STEM)
set mode_sdc  [level_setting VIEWS_SDC_STEM constraints/pri]_$mode.sdc

read_physical_views
read_corner_libraries $corner
read_verilog $views_dir/netlist/pri.v
link_design pri
read_spef $::env(VIEWS_SPEF)

# ---------------------------------------------------------------------------
# Case analysis at the clock gates
# ---------------------------------------------------------------------------
# OpenSTA passes no clock edge through an integrated clock gate whose enable
# or test enable is held at 1, so a fresh session would leave the registers
# behind the gates unclocked. A port held at a value that reaches a gate's
# pin as 1 (scan_en in shift) is therefore held on its other loads instead,
# found through the buffers and inverters of its tree. The gates' checks on
# that pin are disabled, as the constant disables them at sign-off, and the
# port gets an input delay that starts no timed path, so that check_setup
# counts it. The procedures' reference registers are chosen after this, with
# the gated registers clocked.
set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }

proc clock_gate_pin {cell} {
  if {[dict exists $::registers [get_full_name $cell]]} { return "" }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} { return [get_property $pin lib_pin_name] }
  }
  return ""
}

# Loads of a port beyond its buffers and inverters, as {pin value gate_clock_pin}
proc port_leaf_loads {port value} {
  set leaves {}
  set nets [list [list [get_nets [get_full_name $port]] $value]]
  while {[llength $nets]} {
    set next {}
    foreach entry $nets {
      lassign $entry net level
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set lib_cell [get_lib_cells -of_objects $cell]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
          set output [get_pins -of_objects $cell -filter "direction == output"]
          lappend next [list [get_nets -of_objects $output] \
            [expr {[get_property $lib_cell is_inverter] ? 1 - $level : $level}]]
        } else {
          lappend leaves [list $pin $level [clock_gate_pin $cell]]
        }
      }
    }
    set nets $next
  }
  return $leaves
}

set gate_holds {}
rename set_case_analysis plain_set_case_analysis
proc set_case_analysis {value objects} {
  set levels {0 0 zero 0 1 1 one 1}
  set ports [lmap object $objects {
    if {[catch {sta::object_type $object} type] || $type ne "Port"} break
    set object
  }]
  if {![dict exists $levels $value] || [llength $ports] != [llength $objects]} {
    return [plain_set_case_analysis $value $objects]
  }
  foreach port $ports {
    set held {0 {} 1 {}}
    set gated {}
    foreach leaf [port_leaf_loads $port [dict get $levels $value]] {
      lassign $leaf pin level clock_pin
      if {$level == 1 && $clock_pin ne ""} {
        lappend gated [list $pin $clock_pin]
      } else {
        dict lappend held $level $pin
      }
    }
    if {![llength $gated]} {
      plain_set_case_analysis $value $port
      continue
    }
    dict for {level pins} $held {
      if {[llength $pins]} { plain_set_case_analysis $level $pins }
    }
    foreach leaf $gated {
      lassign $leaf pin clock_pin
      set_disable_timing -from $clock_pin -to [get_property $pin lib_pin_name] [get_cells -of_objects $pin]
    }
    set clock [lindex [all_clocks] 0]
    set_input_delay 0 -clock $clock $port
    lappend ::gate_holds [list [get_full_name $port] [dict get $levels $value] \
      [llength [dict get $held 0]] [llength [dict get $held 1]] [llength $gated] [get_name $clock]]
  }
}

set ::clock_tree_built 1
read_constraints $mode_sdc
rename set_case_analysis {}
rename plain_set_case_analysis set_case_analysis
file mkdir $views_dir/sdc
write_sdc -no_timestamp -digits 3 $sdc_file.body

# ---------------------------------------------------------------------------
# What the procedures resolved
# ---------------------------------------------------------------------------
# Each clock's reference register, its clock arrival midway between early
# and late (the procedures' measure), and the registers' mean arrival.
set resolved {}
foreach clock {clk hclk} {
  set words [set ::${clock}_reference]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} { error "$clock: the constraints have no reference pin ($words)" }
  set pin [lindex $words $index+1]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  lappend resolved [list $clock [get_full_name $pin] \
    [format %.1f [expr {($early + $late) / 2}]] [format %.1f [mean_clock_arrival $clock]]]
}

set channel [open $views_dir/sdc/resolved_${mode}_$corner.tsv w]
puts $channel [join {clock reference_pin latency_ps mean_latency_ps} \t]
foreach row $resolved { puts $channel [join $row \t] }
close $channel

# ---------------------------------------------------------------------------
# Hand-off file
# ---------------------------------------------------------------------------
set body [open $sdc_file.body]
set text [read $body]
close $body
file delete $sdc_file.body

set channel [open $sdc_file w]
puts $channel "# pri_${mode}_$corner.sdc, written by flow/7_2_sdc.tcl from $mode_sdc"
puts $channel "# Stand-alone: the port budgets count from the reference registers below, whose"
puts $channel "# clock arrival at $corner the sign-off procedures chose as nearest the mean. Times in ps."
foreach row $resolved {
  lassign $row clock pin latency mean
  puts $channel "#   $clock  $pin  arrival $latency ps, mean $mean ps"
}
foreach row $gate_holds {
  lassign $row port level low high gated clock
  puts $channel "# $port is held at $level on its [expr {$low + $high}] loads other than clock gates, not on the port,"
  puts $channel "# so that the clock passes its $gated clock gates, whose checks on it are disabled."
  puts $channel "# Its input delay against $clock starts no timed path."
}
puts -nonewline $channel $text
close $channel
puts "wrote $sdc_file"

# ---------------------------------------------------------------------------
# Timing model's copy
# ---------------------------------------------------------------------------
# The timing model must count no external driver into its arcs, the clock
# ports' least of all. Its copy replaces each driving cell by the transition
# that the cell gave at the port, so the first stage inside still sees the
# characterized slew while the driver's own delay is left to the chip.
set channel [open $views_dir/work/pri_${mode}_${corner}_model.sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* $line]} { puts $channel $line }
}
puts $channel "# Transitions of the replaced driving cells, early and late, in ps"
foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
  foreach edge {rise fall} {
    foreach side {min max} {
      set slew [get_property [get_ports $port] slew_${side}_$edge]
      puts $channel [format "set_input_transition -$edge -$side %.3f \[get_ports {%s}\]" $slew $port]
    }
  }
}
close $channel

# ---------------------------------------------------------------------------
# Port times
# ---------------------------------------------------------------------------
# The timing model's writer sets the derates aside and times each input
# from an ideal ramp at its pin, so its arcs lie below sign-off's. This
# session times as sign-off does, and the worst slack of every port, edge
# and check goes into a table from which the models' arcs are raised. The
# timer adds an input's driving cell on the wires to its loads, so the
# arrival past the driver is read at the loads. Each load's required time
# is kept, and the port's is the least (setup) or greatest (hold) of them.
# The clock ports' arrivals are read at their loads too.
proc pin_times {pin edge side} {
  set arrival [get_property $pin arrival_${side}_$edge]
  set slack   [get_property $pin slack_${side}_$edge]
  if {![string is double -strict $arrival] || ![string is double -strict $slack]} { return {} }
  return [list $arrival $slack]
}

if {$mode eq "func"} {
  set channel [open $views_dir/work/port_times_${mode}_$corner.tsv w]
  puts $channel [join {kind port clock edge check slack arrival_port arrival_pin load} \t]
  set top [sta::top_instance]

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
      set loads [get_pins -of_objects [get_nets [get_full_name $source]] -filter "direction == input"]
      set early [tcl::mathfunc::min {*}[lmap pin $loads { get_property $pin arrival_min_rise }]]
      set late  [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin arrival_max_rise }]]
      puts $channel [join [list clock [get_full_name $source] [get_name $clock] rise setup 0 0 $early -] \t]
      puts $channel [join [list clock [get_full_name $source] [get_name $clock] rise hold 0 0 $late -] \t]
    }
  }
  foreach clock {clk hclk} {
    set words [set ::${clock}_reference]
    set pin [lindex $words [lsearch -exact $words -reference_pin]+1]
    foreach {check side} {setup min hold max} {
      puts $channel [join [list reference [get_full_name $pin] $clock rise $check 0 0 \
        [get_property $pin arrival_${side}_rise] -] \t]
    }
  }

  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set port_pin [$top find_pin $name]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
      foreach edge {rise fall} {
        foreach {check side} {setup max hold min} {
          set times [pin_times $load $edge $side]
          if {![llength $times]} continue
          lassign $times arrival slack
          puts $channel [join [list input $name - $edge $check $slack \
            [get_property $port_pin arrival_${side}_$edge] $arrival [get_full_name $load]] \t]
        }
      }
    }
  }

  foreach port [all_outputs] {
    set name [get_full_name $port]
    set port_pin [$top find_pin $name]
    foreach edge {rise fall} {
      foreach {check side} {setup max hold min} {
        set times [pin_times $port_pin $edge $side]
        if {![llength $times]} continue
        lassign $times arrival slack
        puts $channel [join [list output $name - $edge $check $slack $arrival $arrival -] \t]
      }
    }
  }
  close $channel
  puts "wrote $views_dir/work/port_times_${mode}_$corner.tsv"
}
