# ---------------------------------------------------------------------------
# strip_ports.tcl   Netlist copy with some output ports made wires
# ---------------------------------------------------------------------------
# Arguments: input netlist, output netlist, port names. The ports leave the
# module header and their declarations become wires, so the logic behind
# them stays in place.
lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

set open  [string first "(" $text [string first "module " $text]]
set close [string first ");" $text $open]
set names [lmap name [split [string range $text [expr {$open + 1}] [expr {$close - 1}]] ,] { string trim $name }]

foreach port $ports {
  set index [lsearch -exact $names $port]
  if {$index < 0} { error "$port is not in the module header of $source" }
  set names [lreplace $names $index $index]
  set pattern [string map [list PORT $port] {^(\s*)output(\s+\[[^\]]+\])?\s+PORT\s*;}]
  if {![regsub -line $pattern $text "\\1wire\\2 $port;" text]} {
    error "no output declaration of $port in $source"
  }
}

set text "[string range $text 0 $open][join $names ",\n    "][string range $text $close end]"

set channel [open $target w]
puts -nonewline $channel $text
close $channel
