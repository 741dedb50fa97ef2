# ---------------------------------------------------------------------------
# 2_5_scan_swap.tcl   Every flip-flop becomes a scan flip-flop
# ---------------------------------------------------------------------------
source flow/common.tcl
load_stage 2_4_power

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Scan enable net
# ---------------------------------------------------------------------------
set scan_en [$block findBTerm scan_en]
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en connect $scan_en_net
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# DFFHQN and SDFH of the same drive and Vt share D, CLK and QN, so the scan
# flop takes the register's name and nets. The database cannot change a
# master to one with more pins, so the scan flop is a new instance. SE joins
# scan_en now. SI reads the flop's own QN until the chains are stitched by
# location, so that no data pin is left open and untimed.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} { error "no scan flop for $master" }

  set name [$inst getName]
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  [$scan_inst findITerm SI] connect [[$scan_inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} { lappend plain "[$inst getName] ($master)" }
}
if {[llength $plain]} {
  error "[llength $plain] registers have no scan twin, such as [lrange $plain 0 4]"
}

global_connect
check_supplies

write_report 2_5_scan_swap.txt {
  puts "scan flops      $swapped"
}

save_stage 2_5_scan_swap
