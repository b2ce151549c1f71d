# ==========================================================================
# late_leaves.tcl  Later clock leaves for early input registers
# ==========================================================================

# Input budgets count from the reference register's late arrival, while a
# register that captures an input is timed on its early arrival with no
# reconvergence credit, so an input path loses the 5% derate of the whole
# tree and the register's own skew (about 40 ps at SS on the resend
# engine's response flops). Registers that miss setup from an input, are
# clocked at most 5 ps after the mean and have 30 ps to spare on the paths
# they launch are moved onto a leaf buffer of their own, one buffer (about
# 35 ps) later each round, which keeps them within the 45 ps that sign-off
# allows a port register from the mean. The caller's hold repair pays for
# the paths into them.
proc clock_pin_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      dict set arrivals [get_full_name [$pin instance]] [list $pin $arrival]
    }
  }
  return $arrivals
}

proc delay_early_input_registers {tag slack_limit early_limit launch_limit} {
  set arrivals [clock_pin_arrivals]
  set sum 0.0
  dict for {name entry} $arrivals {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / [dict size $arrivals]}]

  # Path ends are read out before any further search, which frees them
  set candidates {}
  foreach end [find_timing_paths -from [all_inputs] -path_delay max -scenes ss -group_path_count 2000 \
                 -endpoint_path_count 1 -slack_max $slack_limit] {
    lappend candidates [get_full_name [[get_property $end endpoint] instance]]
  }

  set groups [dict create]
  set early 0
  foreach name [lsort -unique $candidates] {
    if {![dict exists $arrivals $name]} {
      continue
    }
    lassign [dict get $arrivals $name] pin arrival
    if {$arrival > $mean - $early_limit} {
      continue
    }
    incr early
    set launch_slack Inf
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack]} {
        set launch_slack [expr {min($launch_slack, $slack)}]
      }
    }
    if {$launch_slack < $launch_limit} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin $inst
  }

  set added 0
  dict for {net_name members} $groups {
    set pins {}
    set x_sum 0
    set y_sum 0
    foreach {pin inst} $members {
      lappend pins $pin
      lassign [$inst getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    set count [llength $pins]
    set name "clkbuf_late_${tag}_$added"
    insert_buffer -buffer_cell [lindex $::tech(cts_buffers) 0] -net $net_name -load_pins $pins \
      -buffer_name $name -net_name "clknet_late_${tag}_$added" \
      -location [list [um [expr {$x_sum / $count}]] [um [expr {$y_sum / $count}]]]
    # insert_buffer may number the names, so the new net is found from a load
    [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] setSigType CLOCK
    incr added
  }
  utl::info FLW 103 [format "%s: %d input endpoints under %.1f ps, %d clocked %.1f ps or more before the mean (%.1f ps), %d leaf buffers" \
    $tag [llength [lsort -unique $candidates]] $slack_limit $early $early_limit $mean $added]
  return $added
}

# Up to two rounds, with the parasitics estimated again by the caller's
# command after each
proc add_late_leaves {stage slack_limit estimate} {
  set total 0
  for {set round 0} {$round < 2} {incr round} {
    set added [delay_early_input_registers ${stage}_$round $slack_limit -5 30]
    if {$added == 0} {
      break
    }
    incr total $added
    global_connect
    {*}$estimate
  }
  return $total
}
