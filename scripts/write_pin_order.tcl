# ---------------------------------------------------------------------------
# write_pin_order.tcl   Pin order file of a final database
# ---------------------------------------------------------------------------
# Environment: PIN_ORDER_DB (the .odb) and PIN_ORDER_FILE (the output).
read_db $::env(PIN_ORDER_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns {values} {
  lmap value $values { format %.3f [ord::dbu_to_microns $value] }
}

# A pin on a die edge belongs to that edge. The supply straps lie inside
# the outline and are listed as area pins.
proc pin_edge {box die} {
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  return area
}

# ---------------------------------------------------------------------------
# Pins by edge
# ---------------------------------------------------------------------------
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [pin_edge $box $die]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set along [expr {$edge in {east west} ? $y : $x}]
      lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] \
        [microns [list $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
    }
  }
}

# West to east on the north and south edges and over the area, south to
# north on the east and west edges
set channel [open $::env(PIN_ORDER_FILE) w]
puts $channel "# Pin order of [$block getName], written by scripts/write_pin_order.tcl from $::env(PIN_ORDER_DB)"
puts $channel "# die [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"
puts $channel "# core [microns [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]"
puts $channel [join {edge order pin layer x y x_min y_min x_max y_max} \t]
foreach edge {north east south west area} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -exact -index 0 $rows $edge]] {
    lassign $row edge along name layer coordinates
    puts $channel [join [list $edge [incr order] $name $layer {*}$coordinates] \t]
  }
}
close $channel
puts "pin order: [llength $rows] pin shapes written to $::env(PIN_ORDER_FILE)"
