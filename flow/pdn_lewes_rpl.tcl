# ==========================================================================
# pdn_lewes_rpl.tcl  Top power grid joining the partitions from M7
# ==========================================================================

source flow/common.tcl

read_db $build_dir/1_floorplan.odb

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Top grid
# --------------------------------------------------------------------------

# M1 to M6 serve the top's own cells in the strip and the column. M7, M8 and
# M9 cover the whole die, and the M9 straps are the supply pins that the
# bumps feed. Vias above M6 get a cut pitch, because pdngen's default arrays
# break the kit's V6 and V8 spacing rules.
# M7 crosses every partition strap at 5.4 um and M8 and M9 stand at 10.8 um,
# so that the drop to the partitions' pins stays within the top's share.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.40  -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.320 -pitch 10.80 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.320 -pitch 10.80 -offset 6.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# Partitions and table SRAMs
# --------------------------------------------------------------------------

# A partition's supply pins are its M6 straps; the top's M7 straps cross
# them and drop vias at every crossing.
# The south and north halos are 1.08 um, half the rows' cut. Each strip's
# rail nearest the partition lies exactly on that cut, so a 2.16 um halo
# stops the M5 straps short of it and leaves it fed only from the channels.
define_pdn_grid -name partition -macro -cells rpl_link -voltage_domains CORE \
  -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# The table SRAMs' supplies run east-west on M4, crossed by the M5 straps.
# Their south and north halos are 1.08 um for the same reason: the rails on
# the rows' cut above and below each SRAM keep their M2 to M5 vias.
define_pdn_grid -name sram -macro -cells $::tech(macros_lewes_rpl) -voltage_domains CORE \
  -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_checkpoint 2_pdn
save_layout_image $report_dir/2_pdn.png
