# ---------------------------------------------------------------------------
# 1_swap.tcl   Banned cells of the frozen database replaced
# ---------------------------------------------------------------------------
source flow/common.tcl
source eco/common.tcl

read_db $frozen_dir/5_3_fill.odb
read_corner_views

set block [ord::get_db_block]
set db    [ord::get_db]
remove_fillers

read_banned_cells
read_replacements

# ---------------------------------------------------------------------------
# Networks
# ---------------------------------------------------------------------------
# A network takes the banned cell's name for its first cell; its other
# cells are named eco_rebuild_N, and its inner nets eco_rebuild_net_N.
set counts [dict create size 0 lvt 0 network 0 hold 0 pairs 0 extra 0 unused 0]
set rebuild_index 0
set removed [dict create]

proc new_name {prefix} {
  return ${prefix}_[incr ::rebuild_index]
}

proc output_pin {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} { return [$mterm getName] }
  }
  error "[$inst getName] has no output"
}

# The one inverter that a net feeds, if nothing else and no port reads it
proc lone_inverter {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return NULL }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return NULL }
  set load [[lindex $loads 0] getInst]
  if {![string match INV* [[$load getMaster] getName]]} { return NULL }
  return $load
}

proc rebuild {inst row} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set name  [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set cells [lindex $row 1]
  set pins  [lindex $row 2]

  # The banned cell's nets by pin
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  # An output inverter whose net feeds only another inverter goes with
  # that inverter, and the cell before it drives the second one's net.
  set dropped NULL
  if {[llength $cells] == 2 && [string match INV* [lindex $cells end]]} {
    set out [lindex [split [lindex $pins end] >] 1]
    set load [lone_inverter [dict get $nets $out]]
    if {$load ne "NULL" && ![dict exists $::removed $load]} {
      set dropped $load
      set cells [lrange $cells 0 0]
      set pins  [list "[lindex [split [lindex $pins 0] >] 0]>$out"]
      dict set nets $out [[$load findITerm Y] getNet]
      dict incr ::counts pairs
    }
  }

  odb::dbInst_destroy $inst
  if {$dropped ne "NULL"} {
    set dead [[$dropped findITerm A] getNet]
    dict set ::removed $dropped 1
    odb::dbInst_destroy $dropped
    if {![llength [$dead getITerms]] && ![llength [$dead getBTerms]]} {
      odb::dbNet_destroy $dead
    }
  }

  set named 0
  foreach cell $cells connections $pins {
    lassign [split $connections >] inputs out
    # A cell whose output nothing reads is left out
    if {![string match n* $out] && [dict get $nets $out] eq "NULL"} {
      dict incr ::counts unused
      continue
    }
    if {$named} {
      set cell_name [new_name eco_rebuild]
      dict incr ::counts extra
    } else {
      set cell_name $name
      set named 1
    }
    set new [odb::dbInst_create $block [$db findMaster $cell] $cell_name]
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    foreach pair [split $inputs ,] {
      lassign [split $pair =] pin source
      if {![dict exists $nets $source]} {
        dict set nets $source [odb::dbNet_create $block [new_name eco_rebuild_net]]
      }
      set net [dict get $nets $source]
      if {$net ne "NULL"} { [$new findITerm $pin] connect $net }
    }
    if {![dict exists $nets $out]} {
      dict set nets $out [odb::dbNet_create $block [new_name eco_rebuild_net]]
    }
    [$new findITerm [output_pin $new]] connect [dict get $nets $out]
  }
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# Sizes, LVT twins and hold buffers keep their pins, so their master is
# swapped in place. A hold buffer becomes one BUFx2 of its Vt. No repair
# runs here: the delay it loses is left to the first repair round, which
# works on this layout's extracted parasitics.
foreach inst [$block getInsts] {
  if {[dict exists $removed $inst]} continue
  set master [[$inst getMaster] getName]
  if {![dict exists $replacements $master]} continue
  set row  [dict get $replacements $master]
  set kind [lindex $row 0]
  if {$kind eq "network"} {
    rebuild $inst $row
  } else {
    $inst swapMaster [$db findMaster [lindex $row 1 0]]
  }
  dict incr counts $kind
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
set left 0
foreach inst [$block getInsts] {
  if {[dict exists $banned [[$inst getMaster] getName]]} { incr left }
}
write_report e1_swap.txt {
  dict for {kind count} $counts { puts [format "%-12s %7d" $kind $count] }
  puts "banned instances left $left"
}
if {$left} { error "$left banned instances are left" }

save_stage e1_swap
