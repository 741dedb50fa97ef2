# ---------------------------------------------------------------------------
# 2_4_power.tcl   Tap cells and power grid
# ---------------------------------------------------------------------------
source flow/common.tcl
load_stage 2_3_pins

# ---------------------------------------------------------------------------
# Tap cells
# ---------------------------------------------------------------------------
# Rows stop 2 um short of every macro (the halo), and row pieces shorter
# than 5 um, as at the ends of the SRAM band, are dropped. Taps every 25 um
# keep each cell well within 30 um of one.
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -distance       25 \
  -halo_width_x   2 \
  -halo_width_y   2 \
  -row_min_width  5

# The gaps between SRAM pairs are blocked to cells. Their row pieces go, with
# the end caps on them, because no fixed cell may lie under a blockage.
set block [ord::get_db_block]
proc inside {box area} {
  expr {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]}
}
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [inside [$inst getBBox] $area]} { odb::dbInst_destroy $inst }
  }
  foreach row [$block getRows] {
    if {[inside [$row getBBox] $area]} { odb::dbRow_destroy $row }
  }
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# M1 and M2 rails on the rows, M5 and M6 straps at 5.4 um, sparse M7 straps
# that leave most vertical signal tracks free, and an M8 and M9 mesh that
# carries power only. The block's supply pins are on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 27.0 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 2.0

# The default via arrays between M6 and M7, and between M8 and M9, break the
# kit's cut spacing, so those connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
# The SRAMs' supply pins are horizontal M4 bars across the whole macro. The
# core's M5 straps cross them, and this grid drops the M4 to M5 vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_cells -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_4_power
