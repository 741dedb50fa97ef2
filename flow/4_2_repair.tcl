# ---------------------------------------------------------------------------
# 4_2_repair.tcl   Setup and hold repair at both corners after the tree
# ---------------------------------------------------------------------------
source flow/common.tcl
load_stage 4_1_clock_tree read_corner_views
set_tree_wire_values

# With the tree built, the constraints count port delays from the mean
# clock arrival at the registers. They are read once, since a second
# reading in the same session would add its port delays to the first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $func_sdc
check_constraints

# ---------------------------------------------------------------------------
# Input port buffers
# ---------------------------------------------------------------------------
# Each switching input gets a buffer of its own, which the repairs keep
set port_buffers [buffer_input_ports]
keep_port_buffers

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Hold is aimed 15 ps past its limit, for what routing takes away.
set hold_margin 15

estimate_parasitics -placement
write_report 4_2_before.txt {
  report_corner_slack
}

repair_design
repair_timing -setup -hold -hold_margin $hold_margin

# ---------------------------------------------------------------------------
# scan_en tree
# ---------------------------------------------------------------------------
# scan_en is held constant in each mode, so the repairs leave the tree of
# repeaters behind it alone, while sign-off still holds its pins to their
# slew limit. With the case analysis lifted, each repeater that then
# misses the limit takes the next larger size of its kind.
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

set scan_resized {}
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
for {set round 0} {$round < 6} {incr round} {
  set resized 0
  foreach name [slew_violators] {
    set larger [next_size [get_property [get_cells $name] ref_name]]
    if {$larger eq ""} continue
    replace_cell $name $larger
    lappend scan_resized "$name $larger"
    incr resized
  }
  if {!$resized} break
  estimate_parasitics -placement
}
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement
check_supplies

# ---------------------------------------------------------------------------
# Timing after the tree, estimated wires
# ---------------------------------------------------------------------------
estimate_parasitics -placement

write_report 4_2_timing.txt {
  report_corner_slack
  puts "input ports buffered: $port_buffers"
  puts "scan_en repeaters resized: [join $scan_resized {, }]"
  report_clock_skew -digits 1
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1
  report_checks -path_delay max -scenes slow -group_path_count 2 -fields {slew capacitance fanout} -digits 1
}

write_report 4_2_area.txt {
  report_design_area
}

save_stage 4_2_repair
