# ==========================================================================
# handoff.tcl  Routed partition views, one corner a session
# ==========================================================================

source flow/common.tcl

# With several corners loaded, every timing view gets the slow corner's
# clock-to-output, which hides hold misses at the top.
set corner      [env_or CORNER ss]
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

read_db $build_dir/final.odb
read_libraries $corner
read_spef $build_dir/final.spef

# --------------------------------------------------------------------------
# Constraints for the model
# --------------------------------------------------------------------------

# write_timing_model counts a port's driving cell and load into every arc,
# so the model comes from the functional SDC without set_driving_cell and
# set_load. Case analysis is left out too, so that the one model also
# carries the scan arcs that the top times in shift mode.
set model_sdc $handoff_dir/rpl_link_model.sdc
set stream [open $sdc_file r]
set kept {}
foreach line [split [read $stream] \n] {
  if {![regexp {^\s*(set_driving_cell|set_load|set_case_analysis)\M} $line]} {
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

write_timing_model -library_name rpl_link_$corner -cell_name rpl_link $handoff_dir/rpl_link_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/rpl_link.lef
  write_verilog $handoff_dir/final.v
}
