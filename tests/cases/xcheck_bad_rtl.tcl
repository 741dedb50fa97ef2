# ---------------------------------------------------------------------------
# xcheck_bad_rtl.tcl   RTL copy with the request valid left unreset
# ---------------------------------------------------------------------------
# Arguments: design description (JSON), output folder. The RTL files are
# copied there, the reset of the Page Request queue's valid bits is taken
# out, and rtl.f lists the copies in the description's order.
package require json
lassign $argv design folder

set channel [open $design]
set files [dict get [json::json2dict [read $channel]] files]
close $channel

file mkdir $folder
set list [open [file join $folder rtl.f] w]
set edited 0
foreach path $files {
  set channel [open $path]
  set text [read $channel]
  close $channel

  if {[file tail $path] eq "pri_request.sv"} {
    set edited [regsub {if \(port_rst \|\| rst\) begin\s*queue_valid_q <= '0;\s*end else begin\s*(queue_valid_q <= queue_valid_next;)\s*end} \
                  $text {\1} text]
  }

  set copy [file join $folder [file tail $path]]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  puts $list $copy
}
close $list

if {$edited != 1} { error "the reset of queue_valid_q was not found in pri_request.sv" }
puts "queue_valid_q of pri_request.sv left without reset in $folder"
