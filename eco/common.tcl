# ---------------------------------------------------------------------------
# common.tcl   Settings and procedures of the kit-update ECO
# ---------------------------------------------------------------------------

set frozen_dir  $::env(FROZEN_DIR)
set kit_dir     $::env(KIT_DIR)
set hold_buffer BUFx2_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Updated kit
# ---------------------------------------------------------------------------
proc read_banned_cells {} {
  set ::banned [dict create]
  set channel [open $::kit_dir/banned_cells.txt]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} continue
    dict set ::banned [lindex $line 0] 1
  }
  close $channel
  if {![dict size $::banned]} { error "the banned list $::kit_dir/banned_cells.txt is empty" }
  set_dont_use [dict keys $::banned]
}

# banned cell -> {kind cells pin_fields}
proc read_replacements {} {
  set ::replacements [dict create]
  set channel [open $::kit_dir/replacements.tsv]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    set cells [lmap field [lrange $fields 2 end] { expr {[string first = $field] < 0 ? $field : [continue]} }]
    set pins  [lmap field [lrange $fields 2 end] { expr {[string first = $field] >= 0 ? $field : [continue]} }]
    dict set ::replacements [lindex $fields 0] [list [lindex $fields 1] $cells $pins]
  }
  close $channel
  dict for {cell -} $::banned {
    if {![dict exists $::replacements $cell]} { error "banned cell $cell has no replacement" }
  }
}

# Placement RC of the updated kit, with the tree estimated on M5 as in the
# frozen flow
proc set_eco_wire_values {} {
  source $::kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# ---------------------------------------------------------------------------
# Delays
# ---------------------------------------------------------------------------
proc find_pin {inst pin} {
  set found [get_pins -quiet $inst/$pin]
  if {[llength $found] != 1} { error "no single pin $inst/$pin" }
  return $found
}

# Rise and fall delay of one arc at FF
proc arc_delays {inst from to} {
  set command [list report_dcalc -from [find_pin $inst $from] -to [find_pin $inst $to] -corner fast -digits 3]
  with_output_to_variable output $command
  set values [lmap {match value} [regexp -all -inline {Delay = ([-0-9.]+)} $output] { set value }]
  if {[llength $values] != 2} { error "arc $inst $from to $to: [llength $values] delays" }
  return $values
}

# ---------------------------------------------------------------------------
# Reference placement
# ---------------------------------------------------------------------------
# Instance -> {master x y orient} from the DEF that a round starts from: the
# frozen database in the first round, the refilled ECO layout in the next.
proc read_reference_placement {} {
  set file $::frozen_dir/5_3_fill.def
  if {[info exists ::env(ECO_REFERENCE)]} { set file $::env(ECO_REFERENCE) }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "\nCOMPONENTS" $text]
  set end   [string first "\nEND COMPONENTS" $text]
  set pattern {^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?:SOURCE|WEIGHT)\s+\S+\s+)*\+\s+(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)}
  set ::reference [dict create]
  set listed 0
  foreach line [split [string range $text $start $end] \n] {
    if {![string match "*- *" $line]} continue
    incr listed
    # Fill is removed before every edit, so it is no reference
    if {[string match "* FILLER*" $line]} continue
    if {![regexp $pattern $line -> name master x y orient]} {
      error "$file: unparsed component: $line"
    }
    dict set ::reference [string map {\\ {}} $name] [list $master $x $y $orient]
  }
  if {!$listed} { error "$file: no components" }
}

# An instance is unchanged if the reference has it with the same master,
# place and orientation.
proc unchanged {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $::reference $name]} { return 0 }
  lassign [dict get $::reference $name] master x y orient
  lassign [$inst getLocation] at_x at_y
  set orient_map {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
  return [expr {$master eq [[$inst getMaster] getName] && $x == $at_x && $y == $at_y
                && [dict get $orient_map $orient] eq [$inst getOrient]}]
}

# Legalization moves only the cells that are new, resized or rebuilt
proc legalize_changed_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[unchanged $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return [llength $held]
}

# ---------------------------------------------------------------------------
# Changes of one round
# ---------------------------------------------------------------------------
proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Sets ::added and ::resized against a dict of instance_masters
proc changes_since {before} {
  set ::added 0
  set ::resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr ::added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      incr ::resized
    }
  }
  return [list $::added $::resized]
}
