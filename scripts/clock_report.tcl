# ---------------------------------------------------------------------------
# clock_report.tcl   clk insertion delay and skew, SS, extracted
# ---------------------------------------------------------------------------
# Arguments by environment: CLOCK_DEF and CLOCK_SPEF of a routed stage, and
# CLOCK_EDIT for a script that spoils the design first (the project's bad
# case). A sink's time is midway between its early and late arrival of the
# rising edge, so the derates of the constraints cancel.
source flow/common.tcl

set insertion_limit 350.0
set skew_limit       80.0

read_physical_views
read_timing_views
read_def $::env(CLOCK_DEF)
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
  source $::env(CLOCK_EDIT)
}
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $func_sdc

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------
# Every register clock pin of clk and every SRAM clock pin. The clock gates
# are part of the tree, not sinks.
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend sinks [get_full_name $pin]
}
set sram_pins {}
foreach inst [macro_instances] {
  lappend sram_pins [get_full_name [get_pins [$inst getName]/clk]]
}
set sinks [lsort -unique [concat $sinks $sram_pins]]

set failures 0
set times {}
set missing {}
foreach pin $sinks {
  set time [rise_arrival $pin]
  if {$time eq ""} { lappend missing $pin; continue }
  lappend times [list $time $pin]
}
set times [lsort -real -index 0 $times]

proc verdict {name ok detail} {
  puts [format "%-4s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
verdict sinks [expr {[llength $times] > 0 && ![llength $missing]}] \
  "[llength $times] of [llength $sinks] clk sinks reached, [llength $sram_pins] of them SRAM clock pins[expr {[llength $missing] ? ", none at [lrange $missing 0 3]" : ""}]"

if {[llength $times]} {
  lassign [lindex $times 0] earliest earliest_pin
  lassign [lindex $times end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set trunk [lsort -dictionary [lmap cell [get_cells -quiet clk_trunk_buffer_*] { get_full_name $cell }]]
  if {[llength $trunk]} {
    puts [format "     %-58s %7.1f ps" "trunk end [lindex $trunk end]/Y" [rise_arrival [lindex $trunk end]/Y]]
  }
  foreach pin $sram_pins {
    puts [format "     %-58s %7.1f ps" $pin [rise_arrival $pin]]
  }
  puts [format "     %-58s %7.1f ps" "earliest $earliest_pin" $earliest]
  puts [format "     %-58s %7.1f ps" "latest $latest_pin" $latest]
  verdict insertion [expr {$latest <= $insertion_limit}] [format "%.1f ps, limit %.0f ps" $latest $insertion_limit]
  verdict skew      [expr {$skew <= $skew_limit}]        [format "%.1f ps, limit %.0f ps" $skew $skew_limit]
}

puts [expr {$failures ? "CLOCK CHECK FAIL" : "CLOCK CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
