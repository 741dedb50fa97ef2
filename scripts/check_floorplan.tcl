# ---------------------------------------------------------------------------
# check_floorplan.tcl   Placed design against the floorplan and scan targets
# ---------------------------------------------------------------------------
# CHECK_EDIT names a script that spoils the design before the checks, for
# the project's own bad cases.

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set failures 0

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

proc verdict {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

set die  [$block getDieArea]
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set quarter     [expr {$core_width / 4.0}]

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------
# The outline is 1.4:1 with its long side north. Placement starts at 52%
# counting macros; scan, taps and repair may add up to 13 points, beyond
# which routing is at risk.
set aspect [expr {$core_width / $core_height}]
verdict outline [expr {abs($aspect - 1.4) <= 0.02}] [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]

# A level whose outline is fixed names it (CHECK_CORE, width and height in
# um), and its core must be exactly that.
if {[info exists ::env(CHECK_CORE)] && [string trim $::env(CHECK_CORE)] ne ""} {
  lassign $::env(CHECK_CORE) fixed_width fixed_height
  verdict fixed_outline [expr {abs($core_width - $fixed_width) < 0.0005 && abs($core_height - $fixed_height) < 0.0005}] \
    [format "core %.3f x %.3f um, fixed %.3f x %.3f um" $core_width $core_height $fixed_width $fixed_height]
}

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
verdict utilization [expr {$utilization >= 50.0 && $utilization <= 65.0}] [format "%.1f%% of the core, cells, taps and macros" $utilization]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
proc level_index {name pattern} {
  foreach level [split [string map {\\ ""} $name] ./] {
    if {[regexp -nocase "^(?:g_|u_)?\\w*${pattern}\\w*?(?:\\\[(\\d+)\\\]|_?(\\d+))$" $level -> bracket plain]} {
      return [expr {$bracket ne "" ? $bracket : $plain}]
    }
  }
  return ""
}

set macros {}
set table ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} { set table $inst; continue }
  set cluster [level_index [$inst getName] cluster]
  set queue   [level_index [$inst getName] {(?:pair|queue)}]
  set index   [expr {$cluster ne "" ? 2 * $cluster + $queue : $queue}]
  set replay($index) $inst
}
verdict macro_count [expr {[array size replay] == 8 && $table ne ""}] "[array size replay] replay SRAMs, PRG table '[expr {$table eq "" ? "" : [$table getName]}]'"

# Pair of cluster c under quarter c: queue 2c turned R180 (DEF S) on the
# west, queue 2c+1 mirrored MX (DEF FS) on the east, a channel of 18 to 22
# um between them, tops at most 8 um under the north edge.
set band_ok 1
set band_detail ""
foreach cluster {0 1 2 3} {
  set west [expr {2 * $cluster}]
  set east [expr {$west + 1}]
  if {![info exists replay($west)] || ![info exists replay($east)]} { set band_ok 0; continue }
  set west_box [$replay($west) getBBox]
  set east_box [$replay($east) getBBox]
  set channel  [expr {[um [$east_box xMin]] - [um [$west_box xMax]]}]
  set middle   [expr {([um [$west_box xMin]] + [um [$east_box xMax]]) / 2}]
  set wanted   [expr {$core_x0 + ($cluster + 0.5) * $quarter}]
  set ok [expr {[$replay($west) getOrient] eq "R180" && [$replay($east) getOrient] eq "MX"
                && $channel >= 18.0 && $channel <= 22.0 && abs($middle - $wanted) <= 1.0
                && $core_y1 - [um [$west_box yMax]] <= 8.0 && $core_y1 - [um [$east_box yMax]] <= 8.0}]
  if {!$ok} { set band_ok 0 }
  append band_detail [format "c%d %s/%s %.1f um; " $cluster [$replay($west) getOrient] [$replay($east) getOrient] $channel]
}
verdict sram_band $band_ok $band_detail

if {$table ne ""} {
  set box [$table getBBox]
  set strip [expr {$core_x1 - [um [$box xMax]]}]
  verdict prg_table [expr {[$table getOrient] eq "MX" && $strip <= 8.5 && [um [$box yMax]] < [um [[$replay(0) getBBox] yMin]]}] \
    [format "%s, %.1f um from the east edge" [$table getOrient] $strip]
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
# Every macro has a halo of 2 um or more that no cell enters, and the gaps
# between SRAM pairs are blocked to cells.
set halo_ok 1
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < 2.0 || [um [$halo yMin]] < 2.0 || [um [$halo xMax]] < 2.0 || [um [$halo yMax]] < 2.0} {
    set halo_ok 0
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - 2000 && [$box xMin] < [$keep xMax] + 2000
        && [$box yMax] > [$keep yMin] - 2000 && [$box yMin] < [$keep yMax] + 2000} {
      lappend intruders [$inst getName]
    }
  }
}
verdict keep_outs [expr {$halo_ok && ![llength $intruders]}] "halos ok: $halo_ok, cells within 2 um of a macro: [llength $intruders] [lrange $intruders 0 2]"

set hard 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} { incr hard }
}
verdict pair_gaps [expr {$hard >= 5}] "$hard hard blockages in the SRAM band"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set box [$bterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]]
}

proc edge_of {name} {
  lassign [pin_place $name] x y layer
  if {$x eq ""} { return none }
  if {$y >= [um [$::die yMax]] - 0.1} { return north }
  if {$y <= [um [$::die yMin]] + 0.1} { return south }
  if {$x >= [um [$::die xMax]] - 0.1} { return east }
  if {$x <= [um [$::die xMin]] + 0.1} { return west }
  return inside
}

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# The order of a list along an edge, west to east or south to north
proc in_order {names axis} {
  set last -1e9
  foreach name $names {
    lassign [pin_place $name] x y
    set at [expr {$axis eq "x" ? $x : $y}]
    if {$at <= $last} { return 0 }
    set last $at
  }
  return 1
}

set north_ok 1
foreach cluster {0 1 2 3} {
  set names [concat [bus flt${cluster}_data 0 79] flt${cluster}_valid flt${cluster}_ready \
    rpl${cluster}_valid rpl${cluster}_ready [bus rpl${cluster}_data 0 143] [bus flt${cluster}_data 80 159]]
  set low  [expr {$core_x0 + $cluster * $quarter}]
  set high [expr {$low + $quarter}]
  foreach name $names {
    lassign [pin_place $name] x
    if {[edge_of $name] ne "north" || $x < $low || $x > $high} { set north_ok 0 }
  }
  if {![in_order $names x]} { set north_ok 0 }
}
verdict pins_north $north_ok "cluster ports 0 to 3 west to east, each in its quarter, in the written order"

set east_names [concat pcie_rsp_valid pcie_rsp_ready [bus pcie_rsp_data 0 63] pcie_req_valid pcie_req_ready [bus pcie_req_data 0 127]]
set east_ok [in_order $east_names y]
foreach name $east_names {
  if {[edge_of $name] ne "east"} { set east_ok 0 }
}
verdict pins_east $east_ok "PRG Response below Page Request, south to north"

set south_names [concat hrst_n ahb_hsel [bus ahb_htrans 0 1] ahb_hwrite [bus ahb_hsize 0 2] ahb_hready \
  [bus ahb_haddr 0 11] [bus ahb_hwdata 0 31] [bus ahb_hrdata 0 31] ahb_hreadyout ahb_hresp \
  rst_n scan_en [bus scan_in 0 16] [bus scan_out 0 16]]
set south_ok [in_order [concat clk hclk $south_names] x]
foreach name [concat clk hclk $south_names] {
  if {[edge_of $name] ne "south"} { set south_ok 0 }
}
foreach name {clk hclk} {
  lassign [pin_place $name] x
  if {$x > 5.0} { set south_ok 0 }
}
verdict pins_south $south_ok "clocks at the southwest corner, then AHB-Lite, resets and scan"

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
# Signal pins and the flow's routing range end at M7; supply pins are on M9.
set layer_ok 1
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [[$box getTechLayer] getName]
      } elseif {$level > 7} {
        set layer_ok 0
      }
    }
  }
}
set channel [open flow/2_1_floorplan.tcl]
set flow_text [read $channel]
close $channel
set range ""
regexp {set_routing_layers\s+-signal\s+(M\d)-(M\d)} $flow_text -> bottom range
verdict layers [expr {$layer_ok && $range ne "" && [string range $range 1 end] <= 7 && [lsort -unique $supply_layers] eq "M9"}] \
  "signals up to $range, supply pins on [lsort -unique $supply_layers]"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Sixteen chains on clk and one on hclk, from scan_in[k] through SI and QN
# to scan_out[k], each flop on one chain, no chain across clocks and none
# ending on a synchronizer's first stage.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc through_repeaters {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
  set driver [driver_of $net]
  if {$driver eq ""} { return "" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return [through_repeaters [$inst findITerm CLK]] }
  if {[regexp {^(BUF|INV|HB)} $master]} { return [through_repeaters [$inst findITerm A]] }
  return [list inst $inst]
}

proc clock_of {inst} {
  lassign [through_repeaters [$inst findITerm CLK]] kind name
  return [expr {$kind eq "port" ? $name : ""}]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}

set chain_ok 1
set chain_detail ""
set on_chain [dict create]
for {set number 0} {$number < 17} {incr number} {
  set wanted_clock [expr {$number < 16 ? "clk" : "hclk"}]
  set out_net [[$block findBTerm "scan_out\[$number\]"] getNet]
  set source [driver_of $out_net]
  set length 0
  set current ""
  if {$source ne ""} {
    set current [$source getInst]
    while {[regexp {^(BUF|INV|HB)} [[$current getMaster] getName]]} {
      set current [[driver_of [[$current findITerm A] getNet]] getInst]
    }
  }
  if {$current eq "" || ![string match SDFH* [[$current getMaster] getName]]} {
    set chain_ok 0
    append chain_detail "chain $number unstitched; "
    continue
  }
  lassign [through_repeaters [$current findITerm D]] kind source_inst
  if {$kind eq "port" && $source_inst eq "rst_n" || $kind eq "inst" && [string match SDFH* [[$source_inst getMaster] getName]] && [clock_of $source_inst] ne [clock_of $current]} {
    set chain_ok 0
    append chain_detail "chain $number ends on a first stage; "
  }
  while {1} {
    if {[dict exists $on_chain $current] || [clock_of $current] ne $wanted_clock} { set chain_ok 0; break }
    dict set on_chain $current $number
    incr length
    lassign [through_repeaters [$current findITerm SI]] kind name
    if {$kind eq "port"} {
      if {$name ne "scan_in\[$number\]"} { set chain_ok 0 }
      break
    }
    if {$kind ne "inst" || ![string match SDFH* [[$name getMaster] getName]]} { set chain_ok 0; break }
    set current $name
  }
}
if {[dict size $on_chain] != [llength $flops]} { set chain_ok 0 }
verdict scan_chains $chain_ok "[dict size $on_chain] of [llength $flops] scan flops on 17 chains; $chain_detail"

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
