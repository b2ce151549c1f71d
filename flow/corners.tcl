# ==========================================================================
# corners.tcl  Slow and fast corners after the clock tree
# ==========================================================================

# --------------------------------------------------------------------------
# Libraries and parasitics
# --------------------------------------------------------------------------

# Setup is judged at SS and hold at FF, so repair after the clock tree sees
# both in one session. The fakeram views are typical only and serve both.
proc read_corner_libraries {corners} {
  global level
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::tech(libs_$corner) $::tech(macro_libs_$level)] {
      read_liberty -corner $corner $lib
    }
  }
}

# A checkpoint with the libraries of both corners. Once the tree is built,
# the SDC takes the port budgets from its mean arrival. Extracted parasitics
# are read ahead of the SDC, as sign-off reads them; nets that a repair
# changes later fall back to placement estimates.
proc load_corner_checkpoint {name tree_built {spef ""}} {
  global build_dir sdc_file level
  set path $build_dir/$name.odb
  if {![file exists $path]} {
    utl::error FLW 120 "checkpoint $path is missing"
  }
  read_db $path
  read_corner_libraries {ss ff}
  set_dont_use $::tech(dont_use)
  set_wire_parasitics
  set_routing_layers -signal $::signal_min-$::signal_max \
    -clock $::tech(clock_min_$level)-$::tech(clock_max_$level)
  if {$spef ne ""} {
    if {![file exists $spef]} {
      utl::error FLW 121 "parasitics $spef are missing"
    }
    estimate_parasitics -placement
    foreach corner {ss ff} {
      read_spef -corner $corner $spef
    }
  }
  set ::clock_tree_built $tree_built
  read_constraints $sdc_file
}

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc corner_slack {corner side} {
  return [ps [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc corner_tns {corner} {
  return [ps [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]
}

# Latest arrival at every register clock pin of a clock in ps, flops and
# macros apart
proc clock_arrivals {clock} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      lappend macros [get_full_name $pin] $arrival
    } else {
      lappend flops $arrival
    }
  }
  return [list $flops $macros]
}

# Insertion delay and skew over the flops' clock pins of one clock, at the
# slowest corner loaded; the SRAM and partition clock pins are listed against
# the flops' mean
proc report_clock_tree {{clock core_clk}} {
  lassign [clock_arrivals $clock] flops macros
  if {[llength $flops] == 0} {
    utl::error FLW 122 "no register clock pin of $clock has an arrival; is the clock propagated?"
  }
  set flops [lsort -real $flops]
  set sum 0.0
  foreach arrival $flops {
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [llength $flops]}]
  puts [format "clock insertion  %s flops %d  min %.1f  mean %.1f  max %.1f  skew %.1f ps" $clock \
    [llength $flops] [lindex $flops 0] $mean [lindex $flops end] [expr {[lindex $flops end] - [lindex $flops 0]}]]
  foreach {pin arrival} $macros {
    puts [format "clock insertion  %-45s %.1f ps (%+.1f against the mean)" $pin $arrival [expr {$arrival - $mean}]]
  }
  return [list [lindex $flops 0] $mean [lindex $flops end]]
}

# One line a stage: setup at SS, hold at SS and FF, insertion and skew
proc report_corner_summary {stage} {
  global report_dir
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name ne "core_clk"} {
      report_clock_tree $name
    }
  }
  lassign [report_clock_tree core_clk] first mean last
  set line [format "%-10s setup_wns %7s ps  setup_tns %9s ps  hold_wns_ss %7s ps  hold_wns_ff %7s ps  insertion %.1f ps  skew %.1f ps" \
    $stage [corner_slack ss max] [corner_tns ss] [corner_slack ss min] [corner_slack ff min] $mean [expr {$last - $first}]]
  puts $line
  set stream [open $report_dir/$stage.summary w]
  puts $stream $line
  close $stream
}

proc report_corner_timing {stage} {
  puts "Stage $stage, functional constraints"
  report_corner_summary $stage
  puts "\nSetup, SS"
  report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew capacitance fanout} -digits 1
  puts "\nHold, FF"
  report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew capacitance fanout} -digits 1
  puts "\nHold, SS"
  report_checks -path_delay min -scenes ss -group_path_count 5 -digits 1
}

# Reports of a stage after the clock tree; parasitics are set by the caller
proc report_clocked_stage {stage} {
  global report_dir
  tee -file $report_dir/$stage.timing.rpt [list report_corner_timing $stage]
  tee -file $report_dir/$stage.area.rpt report_stage_area
  save_layout_image $report_dir/$stage.png
}
