# ---------------------------------------------------------------------------
# hold_delays.tcl   FF delay of each hold buffer, before and as BUFx2
# ---------------------------------------------------------------------------
source flow/common.tcl
source eco/common.tcl

read_db $frozen_dir/5_3_fill.odb
read_corner_views
read_spef -corner slow $frozen_dir/6_final_slow.spef
read_spef -corner fast $frozen_dir/6_final_fast.spef
set ::clock_tree_built 1
read_constraints $func_sdc

# Rise and fall delay at FF of every hold buffer at its load, then of the
# same instances swapped one for one to the permitted BUFx2 of their Vt
set buffers [get_cells -filter "ref_name =~ HB*"]
proc dump {file} {
  set channel [open $file w]
  foreach inst $::buffers {
    set name [get_full_name $inst]
    puts $channel "$name [get_property $inst ref_name] [arc_delays $name A Y]"
  }
  close $channel
}

dump $results_dir/hold_delays.txt
foreach inst $buffers {
  regsub {^HB[0-9]xp67} [get_property $inst ref_name] BUFx2 buffer
  replace_cell [get_full_name $inst] $buffer
}
dump $results_dir/hold_delays_bufx2.txt
