# ---------------------------------------------------------------------------
# check_pin_order.tcl   Pin order file against the floorplan's pin script
# ---------------------------------------------------------------------------
# Usage: tclsh scripts/check_pin_order.tcl PIN_FILE [PIN_SCRIPT]
# The pin script runs in a child interpreter whose layout commands only
# record each place_pin call, on the outline that the pin file gives. Every
# edge must then hold the same pins, in the same order and on the same
# layers, as the file.
lassign $argv pin_file pin_script
if {$pin_script eq ""} { set pin_script flow/2_3_pins.tcl }

# ---------------------------------------------------------------------------
# Pin file
# ---------------------------------------------------------------------------
set die  {}
set core {}
set written [dict create]
set channel [open $pin_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^# die (.*)$} $line -> values]}  { set die $values;  continue }
  if {[regexp {^# core (.*)$} $line -> values]} { set core $values; continue }
  if {[string match #* $line] || [string match edge\t* $line] || $line eq ""} continue
  set fields [split $line \t]
  if {[llength $fields] != 10} { error "$pin_file: unreadable line: $line" }
  lassign $fields edge order name layer
  if {$edge eq "area"} continue
  dict lappend written $edge [list $order $name $layer]
}
close $channel
if {[llength $die] != 4 || [llength $core] != 4} { error "$pin_file: no die or core line" }

# ---------------------------------------------------------------------------
# Pin script, with its layout commands recorded
# ---------------------------------------------------------------------------
set child [interp create]
$child eval [list set stub_die $die]
$child eval [list set stub_core $core]
$child eval {
  set placed {}
  rename source real_source
  proc source {file} {
    if {$file eq "flow/common.tcl"} return
    uplevel #0 [list real_source $file]
  }
  proc load_stage {args} {}
  proc save_stage {args} {}
  proc write_report {args} {}
  proc macro_instances {} { return {} }
  namespace eval ord {
    proc get_db_block {} { return ::stub_block }
    proc dbu_to_microns {value} { expr {$value / 1000.0} }
  }
  proc stub_box {values method} {
    set index [lsearch -exact {xMin yMin xMax yMax} $method]
    expr {round([lindex $values $index] * 1000)}
  }
  proc stub_die_box {method}  { stub_box $::stub_die $method }
  proc stub_core_box {method} { stub_box $::stub_core $method }
  proc stub_block {method args} {
    switch $method {
      getDieArea  { return ::stub_die_box }
      getCoreArea { return ::stub_core_box }
      getBTerms   { return {} }
      default     { error "pin script asks the block for $method" }
    }
  }
  proc place_pin {args} {
    set options [dict create]
    foreach key {-pin_name -layer -location} {
      set index [lsearch -exact $args $key]
      if {$index < 0} { error "place_pin without $key: $args" }
      dict set options $key [lindex $args $index+1]
    }
    set name  [dict get $options -pin_name]
    set layer [dict get $options -layer]
    lassign [dict get $options -location] x y
    lassign $::stub_die x0 y0 x1 y1
    if {$y == $y1}     { set edge north; set along $x } \
    elseif {$y == $y0} { set edge south; set along $x } \
    elseif {$x == $x1} { set edge east;  set along $y } \
    elseif {$x == $x0} { set edge west;  set along $y } \
    else { error "pin $name is placed off the outline at $x $y" }
    lappend ::placed [list $edge $along $name $layer]
  }
}
if {[catch {$child eval [list source $pin_script]} message]} {
  error "the pin script stopped: $message"
}
set placed [$child eval {set placed}]
interp delete $child

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
set faults {}
set counted 0
foreach edge {north east south west} {
  set expected [lsort -real -index 1 [lsearch -all -inline -exact -index 0 $placed $edge]]
  set found    [lsort -integer -index 0 [expr {[dict exists $written $edge] ? [dict get $written $edge] : {}}]]
  set expected_names [lmap row $expected { lindex $row 2 }]
  set found_names    [lmap row $found { lindex $row 1 }]
  if {[llength $expected_names] != [llength $found_names]} {
    lappend faults "$edge: the script places [llength $expected_names] pins, the file has [llength $found_names]"
  }
  foreach want $expected have $found {
    lassign $want - - name layer
    lassign $have order have_name have_layer
    if {$name ne $have_name} {
      lappend faults "$edge position $order: the script puts $name there, the file $have_name"
    } elseif {$layer ne $have_layer} {
      lappend faults "$edge $name: layer $have_layer, the script's $layer"
    } else {
      incr counted
    }
  }
  puts [format "%-5s %4d pins in the script, %4d in the file" $edge [llength $expected_names] [llength $found_names]]
}

if {![llength $placed]} { lappend faults "the pin script placed no pin" }
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] { puts "  $fault" }
  if {[llength $faults] > 20} { puts "  and [expr {[llength $faults] - 20}] more" }
  puts "PIN ORDER CHECK FAIL: [llength $faults] differences"
  exit 1
}
puts "PIN ORDER CHECK PASS: $counted pins on their script's edge, order and layer"
