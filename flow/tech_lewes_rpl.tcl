# ==========================================================================
# tech_lewes_rpl.tcl  Top set-up after the tree, over the generated one
# ==========================================================================

source $::env(TECH_BASE)

# Each corner's libraries include the partition's view of that corner, so
# that every stage with two corners times the partitions too. The flow's
# stages take it from PARTITION_LIB_DIR (the abstract with the partition's
# own derate share at its inputs), every other reader from the abstract.
set abstract [file join [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}] rpl_link abstract]
if {[info exists ::env(PARTITION_LIB_DIR)] && $::env(PARTITION_LIB_DIR) ne ""} {
  set abstract $::env(PARTITION_LIB_DIR)
}
foreach corner {ss tt ff} {
  lappend ::tech(libs_$corner) $abstract/rpl_link_$corner.lib
}

# Non-leaf clock nets (trunk, tree to the partitions, the register trees'
# upper levels) are routed on M6 and M7 only. Leaf nets keep the signal
# layers.
set ::tech(clock_min_lewes_rpl) M6
set ::tech(clock_max_lewes_rpl) M7
