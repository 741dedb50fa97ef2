# ---------------------------------------------------------------------------
# slvt_share.tcl   SLVT share of the standard cells of a DEF
# ---------------------------------------------------------------------------
# Argument: the DEF. Fillers, taps and decaps carry no logic and are not
# counted.
set limit 35.0

lassign $argv def_file
set channel [open $def_file]
set inside 0
set counts [dict create R 0 L 0 SL 0]
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} { set inside 1; continue }
  if {[regexp {^END COMPONENTS} $line]} break
  if {!$inside || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} continue
  if {![regexp {^(\w+?)_ASAP7_75t_(R|L|SL)$} $master -> cell flavor]} continue
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} continue
  dict incr counts $flavor
}
close $channel

set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
  puts "FAIL slvt       no standard cells in $def_file"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "     cells      %d: RVT %d, LVT %d, SLVT %d" $total [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
set ok [expr {$share <= $limit}]
puts [format "%-4s slvt       %.1f%% of the standard cells, limit %.0f%%" [expr {$ok ? "PASS" : "FAIL"}] $share $limit]
exit [expr {!$ok}]
