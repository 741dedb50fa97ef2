# ---------------------------------------------------------------------------
# scan_bad_netlist.tcl   Netlist copy with one scan chain cut
# ---------------------------------------------------------------------------
# Arguments: netlist, scan report, output netlist, chain number. The scan
# input of the chain's last flop is tied to 0, so the chain's output stops
# following its input.
lassign $argv source report target chain

set channel [open $report]
set last ""
foreach line [split [read $channel] \n] {
  if {[scan $line "%d %s %d %s .. %s" number clock length first final] == 5 && $number == $chain} {
    set last [string map {\\ ""} $final]
  }
}
close $channel
if {$last eq ""} { error "chain $chain is not in $report" }

set channel [open $source]
set text [read $channel]
close $channel

# The flop is an escaped identifier, ended by a space.
set start [string first "\\$last " $text]
if {$start < 0} { error "flop $last of chain $chain is not in $source" }
set end   [string first ";" $text $start]
set pin   [string first ".SI(" $text $start]
if {$pin < 0 || $pin > $end} { error "flop $last has no SI pin" }
set close [string first ")" $text $pin]
set text  [string replace $text $pin $close ".SI(1'b0)"]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "scan input of $last (chain $chain) tied to 0 in $target"
