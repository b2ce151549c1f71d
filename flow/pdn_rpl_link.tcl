# ==========================================================================
# pdn_rpl_link.tcl  Partition power grid with M6 supply pins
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
# Standard-cell grid
# --------------------------------------------------------------------------

# The M6 straps are the partition's supply pins, which the top joins from M7
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at half the M6 pitch doubles the vias down to the rails, which keeps
# the drop within its 1% share once the inputs carry hold buffers
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------------------
# SRAM supplies
# --------------------------------------------------------------------------

# The SRAMs' VDD and VSS run east-west on M4 across the whole macro. The
# core grid's M5 straps pass over them and drop vias onto every crossing.
define_pdn_grid -name sram -macro -cells $::tech(macros_rpl_link) \
  -halo {2.16 2.16 2.16 2.16} -voltage_domains CORE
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
