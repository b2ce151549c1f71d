# ==========================================================================
# handoff_lewes_rpl.tcl  Routed top views, one corner a session
# ==========================================================================

source flow/common.tcl

# One corner a session: with several loaded, every timing view gets the
# slow corner's clock-to-output, which hides hold misses at the next level.
set corner      [env_or CORNER ss]
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# The partitions are read as the Liberty view of the same corner
read_db $build_dir/final.odb
read_libraries $corner
read_spef $build_dir/final.spef

# --------------------------------------------------------------------------
# Constraints for the model
# --------------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc, so the
# model comes from the functional SDC without set_driving_cell. Case
# analysis is left out so that the model also carries the scan arcs.
set model_sdc $handoff_dir/lewes_rpl_model_$corner.sdc
set stream [open $sdc_file r]
set kept {}
foreach line [split [read $stream] \n] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
    lappend kept $line
  }
}
close $stream
set stream [open $model_sdc w]
puts $stream [join $kept \n]
close $stream

set ::clock_tree_built 1
read_constraints $model_sdc

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

write_timing_model -library_name lewes_rpl_$corner -cell_name lewes_rpl $handoff_dir/lewes_rpl_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/lewes_rpl.lef
  write_verilog $handoff_dir/final.v
}
