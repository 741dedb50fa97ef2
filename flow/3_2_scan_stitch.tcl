# ---------------------------------------------------------------------------
# 3_2_scan_stitch.tcl   Scan chains stitched by location
# ---------------------------------------------------------------------------
source flow/common.tcl
load_stage 3_1_global_place

set db    [ord::get_db]
set block [ord::get_db_block]
set core  [$block getCoreArea]

set clk_chains  16
set hclk_chains 1
set bands       32

# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master]
}

# The clock port that reaches a pin through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  set driver [driver_of $net]
  if {$driver eq ""} { return "" }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return [clock_port [$inst findITerm CLK]] }
  if {[is_repeater $master]}       { return [clock_port [$inst findITerm A]] }
  return ""
}

# What a data pin reads through buffers and inverters: a port, a flop or logic
proc data_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {logic ""} }
  foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
  set driver [driver_of $net]
  if {$driver eq ""} { return {logic ""} }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { return [list flop $inst] }
  if {[is_repeater $master]}        { return [data_source [$inst findITerm A]] }
  return {logic ""}
}

# ---------------------------------------------------------------------------
# Scan flops by clock
# ---------------------------------------------------------------------------
set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "scan flop [$inst getName] is clocked by '$clock', not clk or hclk"
  }
  dict lappend domains $clock $inst
  set domain_of($inst) $clock
}

# A synchronizer's first stage reads an asynchronous port or a flop of the
# other clock. A chain must not end on one, or the scan output would carry
# a metastable value.
proc is_first_stage {inst} {
  lassign [data_source [$inst findITerm D]] kind source
  if {$kind eq "port"} { return [expr {$source eq "rst_n"}] }
  if {$kind eq "flop"} { return [expr {$::domain_of($source) ne $::domain_of($inst)}] }
  return 0
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------
# The flops of a clock are taken band by band from the south, west to east
# and back, and that snake is cut into chains of equal length, so each
# chain covers one compact stretch of the core.
set band_height [expr {([$core yMax] - [$core yMin]) / double($bands)}]

proc snake {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int(($y - [$::core yMin]) / $::band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc cut {insts count} {
  set chains {}
  set total [llength $insts]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [lrange $insts $first $last]
  }
  return $chains
}

set chains {}
foreach {clock count} [list clk $clk_chains hclk $hclk_chains] {
  foreach chain [cut [snake [dict get $domains $clock]] $count] {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
      if {![is_first_stage [lindex $chain $index]]} break
    }
    if {$index < 0} { error "a $clock chain holds only synchronizer first stages" }
    set tail [lindex $chain $index]
    set chain [concat [lreplace $chain $index $index] [list $tail]]
    lappend chains [list $clock $chain]
  }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
# SI of each flop reads QN of the one before, so data invert from link to
# link. Each chain's output leaves through a buffer next to its last flop,
# in place of the tie that held the port at 0.
proc remove_dead_logic {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs { remove_dead_logic $input }
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set number 0
foreach entry $chains {
  lassign $entry clock chain

  set scan_in [$block findBTerm "scan_in\[$number\]"]
  set source_net [$scan_in getNet]
  if {$source_net eq "NULL"} {
    set source_net [odb::dbNet_create $block "scan_in\[$number\]"]
    $scan_in connect $source_net
  }
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source_net
    set source_net [[$inst findITerm QN] getNet]
  }

  set scan_out [$block findBTerm "scan_out\[$number\]"]
  set port_net [$scan_out getNet]
  set shared [expr {[llength [$port_net getBTerms]] > 1}]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { set shared 1 }
  }
  if {$shared} {
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_out_$number"]
    $scan_out connect $port_net
  } else {
    set old_driver [driver_of $port_net]
    if {$old_driver ne ""} {
      set old_inst [$old_driver getInst]
      set old_inputs {}
      foreach iterm [$old_inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend old_inputs [$iterm getNet] }
      }
      odb::dbInst_destroy $old_inst
      foreach input $old_inputs { remove_dead_logic $input }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$number"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[lindex $chain end] getLocation]
  $buffer setPlacementStatus PLACED

  lappend stitched [list $number $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr number
}

global_connect
check_supplies

read_constraints $func_sdc
check_constraints

write_report 3_2_scan_chains.txt {
  foreach row $stitched {
    puts [format "%2d %-5s %6d  %s .. %s" {*}$row]
  }
}

save_stage 3_2_scan_stitch
