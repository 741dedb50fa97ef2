# ---------------------------------------------------------------------------
# check_sdc.tcl   Stand-alone SDC read in a fresh session
# ---------------------------------------------------------------------------
# Environment: CHECK_SDC, CHECK_NETLIST, CHECK_SPEF, CHECK_CORNER,
# CHECK_REPORT and CHECK_ENDPOINTS (optional). The session reads the
# netlist, the parasitics and that SDC alone, without the sign-off SDC procedures,
# and fails unless check_setup is clean.
source flow/common.tcl
set corner $::env(CHECK_CORNER)

read_physical_views
read_corner_libraries $corner
read_verilog $::env(CHECK_NETLIST)
link_design pri
read_spef $::env(CHECK_SPEF)

# A command of those procedures would be unknown here, so the read stops on it.
foreach name {at_mean_arrival mean_clock_arrival} {
  if {[info commands $name] ne ""} { error "$name is defined before the SDC is read" }
}
read_constraints $::env(CHECK_SDC)

set text [with_output_to_variable setup_report { check_setup -verbose }]
set channel [open $::env(CHECK_REPORT) w]
puts $channel "sdc    $::env(CHECK_SDC)"
puts $channel "corner $corner"
puts $channel "check_setup [expr {$text ? {clean} : {NOT CLEAN}}]"
puts -nonewline $channel $setup_report

# Worst slacks, for the record beside sign-off's
foreach side {max min} name {setup hold} {
  puts $channel [format "worst %-5s %9.1f ps" $name [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
close $channel

# Worst slack at every register data pin and clock gate enable, for the
# comparison with sign-off
if {[info exists ::env(CHECK_ENDPOINTS)]} {
  set registers [dict create]
  foreach cell [all_registers -cells] { dict set registers [get_property $cell ref_name] 1 }
  set gates [dict create]
  set endpoints [all_registers -data_pins]
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[dict exists $registers $master]} continue
    if {![dict exists $gates $master]} {
      set clocked [lmap pin [get_lib_pins -of_objects [get_lib_cells -of_objects $cell]] { get_property $pin is_clock }]
      dict set gates $master [expr {1 in $clocked}]
    }
    if {![dict get $gates $master]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock]} { lappend endpoints $pin }
    }
  }
  set channel [open $::env(CHECK_ENDPOINTS) w]
  puts $channel [join {endpoint setup_ps hold_ps arrival_max_ps arrival_min_ps} \t]
  foreach pin $endpoints {
    set values {}
    foreach property {slack_max slack_min} {
      lappend values [get_property $pin $property]
    }
    foreach side {max min} {
      set edges {}
      foreach edge {rise fall} {
        set value [get_property $pin arrival_${side}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e20} { lappend edges $value }
      }
      lappend values [expr {[llength $edges] ? [tcl::mathfunc::$side {*}$edges] : "none"}]
    }
    set fields [lmap value $values {
      expr {![string is double -strict $value] || abs($value) > 1e20 ? "none" : [format %.1f $value]}
    }]
    puts $channel [join [list [get_full_name $pin] {*}$fields] \t]
  }
  close $channel
}

if {!$text} {
  puts $setup_report
  puts "SDC CHECK FAIL $::env(CHECK_SDC)"
  exit 1
}
puts "SDC CHECK PASS $::env(CHECK_SDC)"
