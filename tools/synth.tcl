# ---------------------------------------------------------------------------
# synth.tcl   Synthesis of pri with gatesyn
# ---------------------------------------------------------------------------
# Arguments: RTL file list, constraints, output folder.

lassign $argv file_list sdc_file out_dir
set lib_dir   $::env(LIB_DIR)
set lef_dir   $::env(PLATFORM_DIR)/lef
set threads   $::env(NUM_CORES)

file mkdir $out_dir
set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The first Vt read gives the flip-flops and the time unit, so RVT leads.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef $lef_dir/fakeram_256x64.lef

# Flip-flops must map to DFFHQN, whose scan twin SDFH replaces them after
# the floorplan. DFFHQx4 and DFFLQx4 have no scan twin, the set/reset flop
# has none either, and latches and scan cells are never inferred.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* SDF*}

# A level on the updated kit (pri_1000) names its banned cells in
# LEVEL_DONT_USE, one a line; none of them may be mapped.
if {[info exists ::env(LEVEL_DONT_USE)] && $::env(LEVEL_DONT_USE) ne ""} {
  set banned {}
  set channel [open $::env(LEVEL_DONT_USE)]
  foreach line [split [read $channel] \n] {
    if {$line ne "" && ![string match #* $line]} { lappend banned [lindex $line 0] }
  }
  close $channel
  if {![llength $banned]} { error "the list $::env(LEVEL_DONT_USE) names no cell" }
  set_dont_use $banned
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
set sources {}
foreach line [split [string trim [read [set list_channel [open $file_list]]]] \n] {
  if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list_channel
read_rtl -top pri {*}$sources

# Registers keep their names and polarity, so that the layout and the
# equivalence check pair them with the RTL one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates are instantiated behind pri_clock_gate; none may go, not even
# one whose enable turns out constant.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# ---------------------------------------------------------------------------
# Build and write
# ---------------------------------------------------------------------------
synthesize -stages $out_dir/synth_stages

write_netlist $out_dir/1_synth.v
file copy -force $sdc_file $out_dir/1_synth.sdc
report_results               > $out_dir/synth_results.txt
report_cell_usage            > $out_dir/synth_cells.txt
report_estimate              > $out_dir/synth_estimate.txt
report_checks -path_count 4  > $out_dir/synth_paths.txt
