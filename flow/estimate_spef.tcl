# ==========================================================================
# estimate_spef.tcl  Placement estimates of a top database, as SPEF
# ==========================================================================

# For flow/calibrate_boundary.py: the wire R and C of the flow's stages
# after the tree, the clock trunk's fitted values included.

source flow/common.tcl

read_db $::env(ODB)
read_libraries ss
set_wire_parasitics
source flow/trunk_rc.tcl
estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
