# hr_report.tcl   Reports of the hold reading, the same in both sessions.
# Writes to stdout only (the session's log in logs/).
set hr_capture {g_cluster[3].u_intake.g_entry[2].data_q[133]$_DFF_P_/D}
set hr_port    {flt3_data[133]}
set hr_fields  {slew cap input_pins}

proc hr_pin {name} {
  set p [sta::find_pin $name]
  if {$p eq "NULL" || $p eq ""} { error "no pin $name" }
  return $p
}

proc hr_section {title} { puts "\n===== HR $title =====" }

# The reference pin of each clock's input budget, as the SDC chose it
proc hr_reference {} {
  hr_section "reference pins"
  foreach v {clk_reference hclk_reference} {
    if {[info exists ::$v]} { puts "$v = -clock [lindex [set ::$v] 1] -reference_pin [get_full_name [lindex [set ::$v] 3]]" } else { puts "$v: not set" }
  }
  if {[array exists ::clock_arrival::chosen]} {
    foreach k [array names ::clock_arrival::chosen] { puts "chosen $k" }
  }
  set f $::hr_dir/[set ::hr_tag].sdc
  write_sdc -no_timestamp $f
  set ch [open $f]; set text [read $ch]; close $ch
  set shown 0
  foreach line [split $text \n] {
    if {[string first {flt3_data[133]} $line] >= 0 && [string match *input_delay* $line]} { puts "sdc: $line" }
    if {[string match *reference_pin* $line] && [incr shown] <= 2} { puts "sdc: $line" }
  }
}

proc hr_arrival {pin} {
  foreach sc {slow fast} {
    puts "arrival at [get_full_name $pin] scene $sc:"
    if {[catch {report_arrival -scene $sc -digits 3 $pin}]} { report_arrival -corner $sc -digits 3 $pin }
  }
}

proc hr_means {} {
  hr_section "mean clock arrival"
  foreach clock {clk} {
    foreach sc {slow fast} {
      if {[catch {mean_clock_arrival $clock $sc} m]} { puts "mean $clock $sc: $m" } else { puts [format "mean %s %s %.3f" $clock $sc $m] }
    }
  }
}

proc hr_paths {} {
  hr_section "corner slack"
  report_corner_slack
  hr_section "worst 10 hold endpoints FF"
  report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 3
  hr_section "worst 10 hold endpoints SS"
  report_checks -path_delay min -corner slow -group_path_count 10 -format end -digits 3
  hr_section "worst FF hold path"
  report_checks -path_delay min -corner fast -format full_clock_expanded -fields $::hr_fields -digits 3
  hr_section "worst SS hold path"
  report_checks -path_delay min -corner slow -format full_clock_expanded -fields $::hr_fields -digits 3
  hr_section "FF hold path flt3_data\[133\] to its register"
  report_checks -path_delay min -corner fast -from [get_ports $::hr_port] -to [hr_pin $::hr_capture] -format full_clock_expanded -fields $::hr_fields -digits 3
  hr_section "SS hold path flt3_data\[133\] to its register"
  report_checks -path_delay min -corner slow -from [get_ports $::hr_port] -to [hr_pin $::hr_capture] -format full_clock_expanded -fields $::hr_fields -digits 3
}

proc hr_all {tag} {
  set ::hr_tag $tag
  set ::hr_dir /var/cache/holdread/out
  file mkdir $::hr_dir
  hr_reference
  hr_paths
  hr_means
  if {[info exists ::clk_reference]} {
    hr_section "reference pin arrival"
    hr_arrival [lindex $::clk_reference 3]
  }
  hr_section "capture clock pin arrival"
  hr_arrival [hr_pin [string map {/D /CLK} $::hr_capture]]
}

# HR_ENDS=1: FF hold slack of every endpoint (end format) and the start and
# end points of the paths under 25 ps (short format), into out/
proc hr_ends {tag} {
  if {!([info exists ::env(HR_ENDS)] && $::env(HR_ENDS))} return
  foreach {name cmd} [list \
      ends  {report_checks -path_delay min -corner fast -group_path_count 100000 -format end -digits 3} \
      short {report_checks -path_delay min -corner fast -group_path_count 100000 -slack_max 25 -format short -digits 3}] {
    with_output_to_variable text $cmd
    set ch [open /var/cache/holdread/out/${tag}_hold_$name.txt w]
    puts -nonewline $ch $text
    close $ch
  }
  puts "HR endpoint lists written for $tag"
}
