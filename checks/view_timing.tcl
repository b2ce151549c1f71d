# ==========================================================================
# view_timing.tcl  Own port and clock timing against Liberty
# ==========================================================================

source flow/common.tcl

set corner   [env_or CORNER ss]
set out_file $::env(OUT_FILE)

read_db $::env(ODB)
read_libraries $corner
read_spef $::env(SPEF)

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The Liberty model is written with the port delays, loads and derates set
# aside and without driving cells or case analysis, so they are left out
# here too. Commands are taken whole, since a command may span lines, and a
# block that sets case analysis (the top's partition scan_out pins) goes with
# it.
set stream [open $::env(SDC) r]
set text [read $stream]
close $stream
set kept ""
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {![regexp {^\s*(set_input_delay|set_output_delay|set_load|set_driving_cell|set_timing_derate)\M} $command]
      && ![regexp {\mset_case_analysis\M} $command]} {
    append kept $command
  }
  set command ""
}
set flat_sdc [file rootname $out_file].sdc
set stream [open $flat_sdc w]
puts -nonewline $stream $kept
close $stream

set ::clock_tree_built 1
read_constraints $flat_sdc
set_propagated_clock [all_clocks]

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

set stream [open $out_file w]

# --------------------------------------------------------------------------
# Clock insertion
# --------------------------------------------------------------------------

# A hard macro's clock pin counts with the clock-tree paths of its own
# Liberty added (MACRO_TREE holds cell/pin, earliest and latest in ps), so
# that the top's arrival covers the registers inside the partitions.
set macro_tree [dict create]
foreach {pin earliest latest} [env_or MACRO_TREE ""] {
  dict set macro_tree $pin [list $earliest $latest]
}

foreach clock [all_clocks] {
  set early {}
  set late {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {$min eq "" || $min eq "INF" || $max eq "" || $max eq "-INF"} {
      continue
    }
    set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
    if {[dict exists $macro_tree $key]} {
      lassign [dict get $macro_tree $key] inner_min inner_max
      set min [expr {$min + $inner_min}]
      set max [expr {$max + $inner_max}]
    }
    lappend early $min
    lappend late $max
  }
  if {[llength $early] > 0} {
    puts $stream [format "clock %s %.3f %.3f %d" [get_name $clock] [tcl::mathfunc::min {*}$early] \
      [tcl::mathfunc::max {*}$late] [llength $early]]
  }
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

# Setup and hold margins as write_timing_model defines them, on the paths
# that core_clk captures: data arrival less capture latency plus the check
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock core_clk $inputs

foreach port $inputs {
  set margins [dict create]
  foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 20 -endpoint_path_count 1] {
    if {[$end is_unconstrained] || [$end is_output_delay] || [get_name [$end target_clk]] ne "core_clk"} {
      continue
    }
    set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
    if {[$end min_max] eq "max"} {
      set key setup_$edge
      set margin [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
    } else {
      set key hold_$edge
      set margin [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
    }
    if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
      dict set margins $key $margin
    }
  }
  dict for {key margin} $margins {
    puts $stream "input [get_full_name $port] $key [ps $margin]"
  }
}

# --------------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------------

# Outputs are timed with nothing attached. A set_load on a port makes the
# delay calculator drop that net's SPEF wire, so the Liberty table is
# interpolated at the port net's own capacitance instead.
# Inputs lose their delays, so that only register-launched paths reach the
# outputs, as in the model. A path from an input (scan_mode to scan_out at
# the top) is a combinational arc of its own in the Liberty.
unset_input_delay -clock core_clk $inputs
set_output_delay 0 -clock core_clk [all_outputs]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  tee -variable report -quiet [list report_net -digits 4 [$net getName]]
  # Some nets report their capacitance as a range, of which the larger end
  # is used
  if {![regexp {Total capacitance:\s*([\d.]+)(-([\d.]+))?\s} $report -> own -> larger]} {
    utl::error FLW 140 "no capacitance of the net of $name"
  }
  if {$larger ne ""} {
    set own $larger
  }
  foreach end [find_timing_paths -to $port -path_delay max -group_path_count 5 -endpoint_path_count 1] {
    if {[get_name [$end target_clk]] eq "core_clk"} {
      puts $stream "output $name $own [ps [$end data_arrival_time]]"
      break
    }
  }
}
close $stream
