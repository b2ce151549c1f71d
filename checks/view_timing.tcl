# ==========================================================================
# view_timing.tcl  A level's own port and clock timing for its Liberty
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
# here too. Commands are taken whole, since a command may span lines.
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
  if {![regexp {^\s*(set_input_delay|set_output_delay|set_load|set_driving_cell|set_timing_derate|set_case_analysis)\M} $command]} {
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

foreach clock [all_clocks] {
  set early {}
  set late {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {$min ne "" && $min ne "INF" && $max ne "" && $max ne "-INF"} {
      lappend early $min
      lappend late $max
    }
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

# Each output is timed at the Liberty's first load index, the port net's own
# capacitance included, so that both give the arrival at one total load.
set load_index [dict create]
set stream_in [open $::env(LOAD_FILE) r]
foreach line [split [read $stream_in] \n] {
  if {[llength $line] == 2} {
    dict set load_index {*}$line
  }
}
close $stream_in

set_output_delay 0 -clock core_clk [all_outputs]
dict for {name index} $load_index {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  tee -variable report -quiet [list report_net -digits 4 [$net getName]]
  if {![regexp {Total capacitance:\s*([-\d.]+)} $report -> own]} {
    utl::error FLW 140 "no capacitance of the net of $name"
  }
  set_load [expr {max($index - $own, 0.0)}] [get_ports $name]
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {![dict exists $load_index $name]} {
    continue
  }
  foreach end [find_timing_paths -to $port -path_delay max -group_path_count 5 -endpoint_path_count 1] {
    if {[get_name [$end target_clk]] eq "core_clk"} {
      puts $stream "output $name [ps [$end data_arrival_time]]"
      break
    }
  }
}
close $stream
