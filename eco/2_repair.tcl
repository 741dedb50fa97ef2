# ---------------------------------------------------------------------------
# 2_repair.tcl   ECO timing repair and legalization at the updated RC
# ---------------------------------------------------------------------------
source flow/common.tcl
source eco/common.tcl

# The swap is legalized without repair. Each repair round starts from the
# refilled layout with its extracted parasitics.
set input   $::env(ECO_INPUT)
set output  $::env(ECO_OUTPUT)
set spef    [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : ""}]
set repair  [expr {$spef ne ""}]

read_db $results_dir/$input.odb
read_corner_views
read_banned_cells
set_eco_wire_values
remove_fillers

set ::clock_tree_built 1
read_constraints $func_sdc
keep_port_buffers
read_reference_placement

proc update_parasitics {} {
  if {$::spef ne ""} {
    foreach corner {slow fast} {
      read_spef -corner $corner ${::spef}_$corner.spef
    }
  } else {
    estimate_parasitics -placement
  }
}

update_parasitics
write_report ${output}_before.txt {
  report_corner_slack
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Only larger sizes and new buffers: no logic is rebuilt or copied, no cell
# gets smaller, no buffer is taken out, no unchanged cell is moved and the
# clock tree stays, so that the ECO touches as little of the frozen layout
# as timing allows. The banned cells are dont_use for every command here.
#
# Setup is repaired first and hold at FF after it, in one round, so that
# hold is fixed on the paths as setup leaves them. Each aim past the limit
# is a sum of measured differences, set in eco/eco.mk:
#   setup  ECO_SETUP_SIGNOFF, by which this extraction reads the worst SS
#          endpoints better than sign-off on the same layout, and
#          ECO_SETUP_REROUTE, the most that the reroute of a round's
#          changes has cost
#   hold   ECO_HOLD_SIGNOFF, the same difference at FF, and ECO_HOLD_MARGIN,
#          the hold margin that the ECO keeps at FF
set options {-skip_gate_cloning -skip_remap -skip_cell_moves -skip_placing_again -skip_last_gasp
             -skip_size_down -skip_buffer_removal}
set before [instance_masters]
if {$repair} {
  set setup_aim [expr {$::env(ECO_SETUP_SIGNOFF) + $::env(ECO_SETUP_REROUTE)}]
  set hold_aim  [expr {$::env(ECO_HOLD_SIGNOFF) + $::env(ECO_HOLD_MARGIN)}]
  repair_design
  repair_timing -setup -hold -setup_margin $setup_aim -hold_margin $hold_aim {*}$options
  set scan_resized [resize_scan_en_repeaters update_parasitics]
  write_report ${output}_after.txt {
    report_corner_slack
    puts "scan_en repeaters resized: [join $scan_resized {, }]"
  }
}
# Rebuilt logic can reach an input port past its buffer
set port_buffers [buffer_input_ports]
changes_since $before

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------
set held [legalize_changed_cells]
global_connect
check_placement
check_supplies

estimate_parasitics -placement
write_report ${output}_timing.txt {
  if {$repair} {
    puts "aims past the limit: setup $setup_aim ps, hold at FF $hold_aim ps"
  } else {
    puts "no repair: legalization of the swap"
  }
  puts "buffers added $::added, cells resized $::resized"
  puts "input ports buffered after repair: $port_buffers"
  puts "cells held in place: $held"
  report_corner_slack
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1
}
write_report ${output}_area.txt {
  report_design_area
}

save_stage $output
