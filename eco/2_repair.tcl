# ---------------------------------------------------------------------------
# 2_repair.tcl   ECO timing repair and legalization at the updated RC
# ---------------------------------------------------------------------------
source flow/common.tcl
source eco/common.tcl

# The first round starts from the swap, the second from the refilled
# layout with its extracted parasitics.
set input      $::env(ECO_INPUT)
set output     $::env(ECO_OUTPUT)
set spef       [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : ""}]
set hold_margin $::env(ECO_HOLD_MARGIN)
set repair_setup $::env(ECO_REPAIR_SETUP)
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]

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
# gets smaller, no buffer is taken out (the hold chains of the swap among
# them), no unchanged cell is moved and the clock tree stays, so that the
# ECO touches as little of the frozen layout as timing allows.
#
# Setup is repaired only on extracted parasitics. Placement estimates read
# this layout 36 ps worse than extraction after the swap (and the frozen
# one 69 ps worse), and a setup repair on them resized 8,008 cells that
# the extracted layout did not need. On extracted parasitics the repair
# aims 35 ps past the limit: the reroute of its changes took 8 ps of a
# repair aimed at 0, and sign-off read the coalescing key path 16 ps worse
# than this flow's extraction (-2.8 ps against +13.2 ps at 20 ps aimed).
set options {-skip_gate_cloning -skip_remap -skip_cell_moves -skip_placing_again -skip_last_gasp
             -skip_size_down -skip_buffer_removal}
repair_design
if {$repair_setup} {
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$options
} else {
  repair_timing -hold -hold_margin $hold_margin {*}$options
}

# Rebuilt logic can reach an input port past its buffer
set port_buffers [buffer_input_ports]

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------
set held [legalize_changed_cells]
global_connect
check_placement
check_supplies

estimate_parasitics -placement
write_report ${output}_timing.txt {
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
