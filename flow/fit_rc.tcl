# ==========================================================================
# fit_rc.tcl  Wire lengths and path timing for RC fit
# ==========================================================================

source flow/common.tcl
source flow/corners.tcl

set task    [env_or FIT_TASK timing]
set out_dir $::env(FIT_OUT)
file mkdir $out_dir

read_db $::env(FIT_DB)
read_corner_libraries ss
set_routing_layers -signal $signal_min-$signal_max \
  -clock $::tech(clock_min_$level)-$::tech(clock_max_$level)

set routing_layers {}
set via_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  } elseif {[$layer getType] eq "CUT"} {
    lappend via_layers [$layer getName]
  }
}

# --------------------------------------------------------------------------
# Wire lengths as the estimator sees them
# --------------------------------------------------------------------------

# With 1 fF/um on one layer and nothing elsewhere, each net's estimated
# capacitance is its length on that layer, taken from the same global route
# or Steiner tree that the flow's estimates use. A last run with no wire R
# leaves only the vias and pin connections in each net's resistance. The
# placement estimate skips every net when the signal wire has no capacitance
# (EST-0018), so an unused wire keeps a negligible 1e-9 fF/um.
proc zero_wires {} {
  foreach layer $::routing_layers {
    set_layer_rc -layer $layer -resistance 0 -capacitance 0
  }
  set_wire_rc -signal -resistance 0 -capacitance 1e-9
  set_wire_rc -clock -resistance 0 -capacitance 1e-9
}

if {$task eq "lengths"} {
  source $::tech(set_rc_tcl)
  foreach via $via_layers {
    set_layer_rc -via $via -resistance 0
  }
  foreach layer $routing_layers {
    zero_wires
    set_layer_rc -layer $layer -resistance 0 -capacitance 1
    estimate_parasitics -global_routing -spef_file $out_dir/global_routing_$layer.spef
  }
  foreach kind {signal clock} {
    zero_wires
    set_wire_rc -$kind -resistance 0 -capacitance 1
    estimate_parasitics -placement -spef_file $out_dir/placement_$kind.spef
  }

  source $::tech(set_rc_tcl)
  zero_wires
  estimate_parasitics -global_routing -spef_file $out_dir/global_routing_vias.spef
  estimate_parasitics -placement -spef_file $out_dir/placement_vias.spef
  exit
}

# --------------------------------------------------------------------------
# Trunk lengths
# --------------------------------------------------------------------------

# The top's trunk nets are those on the clock_trunk rule of the top's clock
# tree script. Their Steiner lengths and pin resistances come as for the
# clock wire above.
if {$task eq "trunk"} {
  set stream [open $out_dir/trunk_nets.txt w]
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      puts $stream [$net getName]
    }
  }
  close $stream

  source $::tech(set_rc_tcl)
  foreach via $via_layers {
    set_layer_rc -via $via -resistance 0
  }
  zero_wires
  set_wire_rc -clock -resistance 0 -capacitance 1
  estimate_parasitics -placement -spef_file $out_dir/placement_clock.spef

  source $::tech(set_rc_tcl)
  zero_wires
  estimate_parasitics -placement -spef_file $out_dir/placement_vias.spef
  exit
}

# --------------------------------------------------------------------------
# Parasitics of the view
# --------------------------------------------------------------------------

if {[info exists ::env(FIT_SPEF)] && $::env(FIT_SPEF) ne ""} {
  read_spef $::env(FIT_SPEF)
} else {
  foreach file $::env(FIT_RC) {
    source $file
  }
  if {[env_or FIT_CLOCK_LAYERS ""] ne ""} {
    set_wire_rc -clock -layers $::env(FIT_CLOCK_LAYERS)
  }
  estimate_parasitics -$::env(FIT_ESTIMATE) -spef_file $out_dir/estimate.spef
}
set ::clock_tree_built 1
read_constraints $sdc_file

# --------------------------------------------------------------------------
# Paths
# --------------------------------------------------------------------------

# The view's own worst paths, one per endpoint, then the worst path between
# each given start and end pair
set path_count [env_or FIT_PATHS 200]
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -format json > $out_dir/worst.json

# A register start is given by its output pin, which is no timing startpoint,
# so the path is taken from its cell through that pin.
proc path_from {name} {
  set ports [get_ports -quiet $name]
  if {[llength $ports] == 1} {
    return [list -from $ports]
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 1} {
    return [list -from [get_cells -of_objects $pins] -through $pins]
  }
  utl::error FLW 140 "no single pin or port is named $name"
}

proc path_to {name} {
  set objects [get_ports -quiet $name]
  if {[llength $objects] != 1} {
    set objects [get_pins -quiet $name]
  }
  if {[llength $objects] != 1} {
    utl::error FLW 141 "no single pin or port is named $name"
  }
  return [list -to $objects]
}

set pairs_file [env_or FIT_PAIRS ""]
if {$pairs_file ne ""} {
  set stream [open $pairs_file r]
  set pairs [split [string trimright [read $stream] \n] \n]
  close $stream
  set out [open $out_dir/pairs.json w]
  foreach pair $pairs {
    lassign [split $pair \t] start end
    tee -quiet -variable text [concat report_checks -path_delay max -format json \
      [path_from $start] [path_to $end]]
    puts $out "# $start\t$end"
    puts $out $text
  }
  close $out
}
