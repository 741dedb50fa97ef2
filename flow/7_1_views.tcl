# ---------------------------------------------------------------------------
# 7_1_views.tcl   Abstract, netlists and supply pins of a level
# ---------------------------------------------------------------------------
source flow/common.tcl
set views_dir $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
file mkdir $views_dir/work $views_dir/netlist

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
# Every occupied layer is blocked over the whole outline, because no chip
# wiring may cross the block. scripts/abstract_lef.py keeps the routing
# layers' blockages and checks the supply pins.
write_abstract_lef -bloat_occupied_layers $views_dir/work/abstract.lef

# Supply pins as the database holds them, in microns
set channel [open $views_dir/work/supply_pins.tsv w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel [join [list [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] \
        {*}[lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $dbu }]] \t]
    }
  }
}
close $channel

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
# Fillers and taps are the masters without logic. The physical netlist
# keeps them, with every supply connection, for LVS and power at the top.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
  }
}
set used {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical_only} { dict incr used $name }
}
puts "physical-only cells: $used"

write_verilog -remove_cells $physical_only $views_dir/netlist/pri.v
write_verilog -include_pwr_gnd $views_dir/netlist/pri_physical.v
