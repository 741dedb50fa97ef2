# ---------------------------------------------------------------------------
# 7_0_extract.tcl   Hand-off parasitics of a level
# ---------------------------------------------------------------------------
source flow/common.tcl
set views_dir $::env(VIEWS_DIR)

read_physical_views
read_def $::env(VIEWS_DEF)

# Via resistance
# The technology LEF gives the cut layers no resistance, so extraction
# would leave every via at zero ohms. The kit's RC script gives each via's
# resistance in kohm, and that value goes on its cut layer here.
set tech [ord::get_db_tech]
set rc_script [open $::env(VIEWS_SET_RC)]
set vias 0
foreach line [split [read $rc_script] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
    puts [format "via %-3s %6.2f ohm" $via [expr {$kohm * 1000.0}]]
    incr vias
  }
}
close $rc_script
if {$vias == 0} {
  error "no via resistance in $::env(VIEWS_SET_RC)"
}

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
file mkdir $views_dir/work
write_spef $views_dir/work/extracted.spef
