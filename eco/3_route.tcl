# ---------------------------------------------------------------------------
# 3_route.tcl   Reroute of the nets that the ECO touched
# ---------------------------------------------------------------------------
source flow/common.tcl
source eco/common.tcl

set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

read_db $results_dir/$input.odb
read_corner_views
read_banned_cells
set_eco_wire_values
set ::clock_tree_built 1
read_constraints $func_sdc
read_reference_placement

# ---------------------------------------------------------------------------
# Touched nets
# ---------------------------------------------------------------------------
# Every net on a cell that is new, resized, rebuilt or moved loses its
# wires, since its pins have changed or moved. Nets on unchanged cells
# alone keep theirs.
set block [ord::get_db_block]
set touched [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [unchanged $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched $net 1
  }
}
# The nets of violations that the last detailed route left (the router's
# report, ECO_REROUTE_DRC) lose their wires too, and so does every net with
# a wire on the violation's layer within ECO_REROUTE_MARGIN um of it, so
# that the route below lays them again together.
proc wires_near {layer_name x0 y0 x1 y1} {
  set found {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    if {[$box xMin] > $x1 || [$box xMax] < $x0 || [$box yMin] > $y1 || [$box yMax] < $y0} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} continue
      if {[$shape xMin] <= $x1 && [$shape xMax] >= $x0 && [$shape yMin] <= $y1 && [$shape yMax] >= $y0} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

set rerouted {}
if {[info exists ::env(ECO_REROUTE_DRC)] && $::env(ECO_REROUTE_DRC) ne ""} {
  set margin [expr {[info exists ::env(ECO_REROUTE_MARGIN)] ? $::env(ECO_REROUTE_MARGIN) : 0}]
  set channel [open $::env(ECO_REROUTE_DRC)]
  set text [read $channel]
  close $channel
  set pattern {srcs:((?:\s+\S+:\S+)+)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  foreach {match sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
    set nets {}
    foreach {source name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "$::env(ECO_REROUTE_DRC): no net $name" }
      lappend nets $net
    }
    if {$margin > 0} {
      set box [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
        ord::microns_to_dbu $value
      }]
      lappend nets {*}[wires_near $layer {*}$box]
    }
    foreach net $nets {
      if {![dict exists $touched $net]} { lappend rerouted [$net getName] }
      dict set touched $net 1
    }
  }
  if {[regexp -all {violation type} $text] && ![llength $rerouted]} {
    puts "the violations of $::env(ECO_REROUTE_DRC) are all on touched nets"
  }
}
set destroyed 0
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
puts "touched nets [dict size $touched], wires destroyed $destroyed, nets to route $unrouted"

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
# A round whose repair changed nothing has nothing to route.
set overflow 0
set violations 0
if {[dict size $touched]} {
  # Global route, with the frozen flow's layers and capacity adjustments
  set_routing_layers -signal M2-M7 -clock M2-M7
  set_global_routing_layer_adjustment M2    0.45
  set_global_routing_layer_adjustment M3    0.30
  set_global_routing_layer_adjustment M4-M7 0.15

  set congestion_report $reports_dir/${output}_congestion.rpt
  file delete -force $congestion_report
  global_route -congestion_report_file $congestion_report -verbose

  repair_antennas -jumper_only
  check_antennas -report_file $reports_dir/${output}_antennas_global.txt

  set overflow 0
  if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    set overflow [regexp -all {violation type} [read $channel]]
    close $channel
  }

  # Detailed route
  set drc_report $reports_dir/${output}_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1

  set channel [open $drc_report]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}

write_report ${output}.txt {
  puts "touched nets       [dict size $touched]"
  puts "rerouted for the last route's violations: [join [lsort -unique $rerouted] {, }]"
  puts "wires destroyed    $destroyed"
  puts "overflowing edges  $overflow"
  puts "router violations  $violations"
}

save_stage $output
