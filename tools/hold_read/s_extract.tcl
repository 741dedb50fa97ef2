# s_extract.tcl   The extraction session of stage 5_4_extract (eco/5_extract.tcl),
# run by openroad as RUN_OPENROAD runs it, up to its timing reports.
# The extraction itself is not rerun: the stage's own SPEF files are read, as
# the stage reads them right after writing them.
# HR_SDC_FIRST=1 reads the constraints before the parasitics (variation).
source flow/common.tcl
source eco/common.tcl
source hr_report.tcl
set tag [expr {[info exists ::env(HR_TAG)] ? $::env(HR_TAG) : "extract"}]
set sdc_first [expr {[info exists ::env(HR_SDC_FIRST)] && $::env(HR_SDC_FIRST)}]

read_physical_views
read_corner_views
read_def $results_dir/5_3_fill.def

proc hr_read_spef {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::results_dir/5_4_extract_$corner.spef
  }
}
if {$sdc_first} {
  set ::clock_tree_built 1
  read_sdc $func_sdc
  hr_read_spef
} else {
  hr_read_spef
  set ::clock_tree_built 1
  read_sdc $func_sdc
}
puts "HR session $tag: openroad, sdc_first $sdc_first"
hr_all $tag
hr_ends $tag
