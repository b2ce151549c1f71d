# ==========================================================================
# common.tcl  Paths, libraries and reports shared by every stage
# ==========================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# --------------------------------------------------------------------------
# Level, paths and threads
# --------------------------------------------------------------------------

set level      [env_or LEVEL rpl_link]
set build_root [env_or BUILD_ROOT build]
set build_dir  $build_root/$level
set report_dir $build_dir/reports
set netlist    [env_or NETLIST $build_dir/synth.v]
set sdc_file   [env_or SDC constraints/${level}_func.sdc]
file mkdir $report_dir

set_thread_count [env_or NUM_THREADS 4]

if {$level ni {rpl_link lewes_rpl}} {
  utl::error FLW 1 "LEVEL must be rpl_link or lewes_rpl, not $level"
}

# --------------------------------------------------------------------------
# Technology
# --------------------------------------------------------------------------

set tech_tcl [env_or TECH_TCL build/tech/tech.tcl]
if {![file exists $tech_tcl]} {
  utl::error FLW 2 "$tech_tcl is missing; build the technology set-up first"
}
source $tech_tcl

set site_name     $::tech(site)
set signal_min    $::tech(signal_min_$level)
set signal_max    $::tech(signal_max_$level)
set pin_layer_h   $::tech(pin_layer_h_$level)
set pin_layer_v   $::tech(pin_layer_v_$level)

# The partition's abstract views, read by the top. The top's flow stages
# read the partition's Liberty from PARTITION_LIB_DIR, the abstract with the
# partition's own derate share added at its inputs (flow/boundary_lib.py);
# every other reader takes the abstract itself.
set abstract_dir  $build_root/rpl_link/abstract
set partition_lib_dir [env_or PARTITION_LIB_DIR $abstract_dir]

proc macro_lefs {} {
  global level abstract_dir
  set lefs $::tech(macro_lefs_$level)
  if {$level eq "lewes_rpl"} {
    lappend lefs $abstract_dir/rpl_link.lef
  }
  return $lefs
}

proc read_physical_views {} {
  read_lef $::tech(lef)
  foreach lef $::tech(cell_lefs) {
    read_lef $lef
  }
  foreach lef [macro_lefs] {
    read_lef $lef
  }
}

# Placement stages time the slow corner only, since hold is repaired after
# the clock tree
proc read_libraries {{corner ss}} {
  global level partition_lib_dir
  # The kit's Liberty has timing groups on output pins of some cells
  suppress_message STA 1212
  foreach lib $::tech(libs_$corner) {
    read_liberty $lib
  }
  foreach lib $::tech(macro_libs_$level) {
    read_liberty $lib
  }
  if {$level eq "lewes_rpl"} {
    read_liberty $partition_lib_dir/rpl_link_$corner.lib
  }
}

# A constraint that matches nothing is an error, never a warning
proc read_constraints {path} {
  if {![file exists $path]} {
    utl::error FLW 3 "constraints $path are missing"
  }
  tee -variable sdc_log [list read_sdc $path]
  set misses [regexp -all -inline -line {^.*(?:not found|matches nothing|no .* matched).*$} $sdc_log]
  if {[llength $misses] > 0} {
    foreach line $misses {
      puts $line
    }
    utl::error FLW 4 "[llength $misses] constraints in $path match nothing"
  }
}

# The platform's layer values, then the per-layer R and C fitted to each
# level's own extraction: the top's sparse long wires see less coupling
# than the partition's dense ones
proc set_wire_parasitics {} {
  source $::tech(set_rc_tcl)
  if {$::level eq "lewes_rpl"} {
    source flow/layer_rc_lewes_rpl.tcl
  } else {
    source flow/layer_rc.tcl
  }
}

proc load_checkpoint {name} {
  global build_dir sdc_file
  set path $build_dir/$name.odb
  if {![file exists $path]} {
    utl::error FLW 5 "checkpoint $path is missing"
  }
  read_db $path
  read_libraries
  set_dont_use $::tech(dont_use)
  read_constraints $sdc_file
  set_wire_parasitics
  set_routing_layers -signal $::signal_min-$::signal_max -clock $::tech(clock_min_$::level)-$::tech(clock_max_$::level)
}

proc save_checkpoint {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# --------------------------------------------------------------------------
# Queries
# --------------------------------------------------------------------------

proc block {} {
  return [ord::get_db_block]
}

proc dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc um {value} {
  return [expr {double($value) / [dbu]}]
}

proc to_dbu {value} {
  return [expr {round($value * [dbu])}]
}

proc insts_of_master {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# Ports of a bus in bit order, single ports as they are
proc ports_of {pattern} {
  set names {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  if {$bit_a eq ""} { set bit_a -1 }
  if {$bit_b eq ""} { set bit_b -1 }
  return [expr {$bit_a - $bit_b}]
}

# --------------------------------------------------------------------------
# Stage reports
# --------------------------------------------------------------------------

proc report_stage {stage} {
  global report_dir
  set path $report_dir/$stage
  estimate_parasitics -placement
  tee -file $path.timing.rpt [list report_stage_timing $stage]
  tee -file $path.area.rpt report_stage_area
  save_layout_image $path.png
}

proc report_stage_timing {stage} {
  puts "Stage $stage, slow corner, functional constraints"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1
}

proc report_stage_area {} {
  report_design_area
  report_cell_usage

  # Flavour shares; SLVT is capped at a share of the standard cells
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  foreach flavour {L R SL} {
    puts [format "flavour %-3s %7d cells %5.1f%%" $flavour [dict get $counts $flavour] \
      [expr {$total ? 100.0 * [dict get $counts $flavour] / $total : 0.0}]]
  }
}

# Supply nets are hidden, since the straps would cover the cells
proc save_layout_image {path} {
  save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $path
  if {![file exists $path]} {
    utl::error FLW 6 "layout picture $path was not written"
  }
}

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

# Macros: placed and fixed, inside the core, on the manufacturing grid and
# clear of each other
proc check_macros {} {
  set core [[block] getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  set faults {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  foreach fault $faults {
    puts "macro: $fault"
  }
  if {[llength $faults] > 0} {
    utl::error FLW 60 "[llength $faults] illegal macro placements"
  }
  utl::info FLW 61 "[llength $macros] macros placed legally"
}

# Every supply pin on its net, and each net one connected grid. Cells reach
# the rails only once legalized, so global placement checks the grid alone.
proc check_supplies {{cells_legal 1}} {
  global_connect
  set open {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    puts "unconnected supply pins: [lrange $open 0 19]"
    utl::error FLW 62 "[llength $open] supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    set options [expr {$cells_legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      utl::error FLW 63 "power grid check of $net failed: $message"
    }
  }
}

# check_setup must be silent: every endpoint constrained, every register clocked
proc check_constrained {} {
  global report_dir
  tee -variable findings -quiet {check_setup -verbose}
  set path $report_dir/check_setup.rpt
  set stream [open $path w]
  puts -nonewline $stream $findings
  close $stream
  if {[string trim $findings] ne ""} {
    puts [string range $findings 0 3000]
    utl::error FLW 64 "check_setup found unconstrained or unclocked logic, see $path"
  }
}
