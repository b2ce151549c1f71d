# ==========================================================================
# clock_leaves.tcl  Clock leaf buffers placed at their registers
# ==========================================================================

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc iterm_point_bterm {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock buffer at a point given in um, driving a new clock net
proc add_clock_buffer {name master input_net x y} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create [block] clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {[to_dbu $x] - $width / 2}] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

# A leaf buffer can stand well away from its registers (up to 90 um at the
# top, where the H-tree leaves it at a branch point), or drive registers
# scattered along an edge (the partition's lockup latches), and the clock
# pins then see more than the 60 ps of slew allowed at TT. Each such leaf is
# cut into runs of at most span um (half perimeter). The run nearest the
# leaf buffer stays on it and every other run gets a copy of that buffer,
# fed from the same net, so the depth of the tree stays the same. The
# buffers then stand at the centres of their runs, and the long wire is left
# on their input.
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Sinks sorted along x, as {iterm x y} in um, cut into runs whose half
# perimeter stays within the span
proc leaf_runs {sinks span} {
  set points {}
  foreach iterm $sinks {
    lassign [iterm_point $iterm] x y
    lappend points [list $iterm [um $x] [um $y]]
  }
  set runs {}
  set run {}
  foreach point [lsort -real -index 1 $points] {
    set trial [concat $run [list $point]]
    set xs [lmap p $trial {lindex $p 1}]
    set ys [lmap p $trial {lindex $p 2}]
    set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                              + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $run] > 0 && $half_perimeter > $span} {
      lappend runs $run
      set trial [list $point]
    }
    set run $trial
  }
  lappend runs $run
  return $runs
}

# Leaves of the tree's buffers cut into runs of at most span um. With
# move_all, a leaf that fits is moved to its centre too. Returns the leaves
# moved and the copies added.
proc split_wide_leaves {span move_all} {
  set leaf_copies  0
  set leaf_buffers 0
  # A leaf is a net of the tree's buffers whose sinks are all clock pins. The
  # builder's own nets are not marked as clock nets.
  foreach net [[block] getNets] {
    set driver [leaf_driver $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $::tech(cts_buffers)
        || [string match clock_* [[$driver getInst] getName]]} {
      continue
    }
    set sinks [clock_sinks $net]
    set leaf 1
    foreach iterm $sinks {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
        set leaf 0
      }
    }
    if {!$leaf || [llength $sinks] < 2} {
      continue
    }
    set runs [leaf_runs $sinks $span]
    if {[llength $runs] == 1 && !$move_all} {
      continue
    }

    set buffer    [$driver getInst]
    set buffer_x  [um [lindex [iterm_point $driver] 0]]
    set centres   {}
    foreach run $runs {
      set x_sum 0.0
      set y_sum 0.0
      foreach point $run {
        set x_sum [expr {$x_sum + [lindex $point 1]}]
        set y_sum [expr {$y_sum + [lindex $point 2]}]
      }
      lappend centres [list [expr {$x_sum / [llength $run]}] [expr {$y_sum / [llength $run]}]]
    }
    set distances [lmap centre $centres {expr {abs([lindex $centre 0] - $buffer_x)}}]
    set nearest   [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set input_net [[$buffer findITerm A] getNet]
    for {set k 0} {$k < [llength $runs]} {incr k} {
      lassign [lindex $centres $k] x y
      if {$k == $nearest} {
        set width [[$buffer getMaster] getWidth]
        $buffer setLocation [expr {[to_dbu $x] - $width / 2}] [to_dbu $y]
        $buffer setPlacementStatus PLACED
        continue
      }
      set copy_net [add_clock_buffer clock_leaf_$leaf_copies [[$buffer getMaster] getName] $input_net $x $y]
      foreach point [lindex $runs $k] {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr leaf_copies
    }
    incr leaf_buffers
  }
  return [list $leaf_buffers $leaf_copies]
}

# --------------------------------------------------------------------------
# Buffers sized to their loads
# --------------------------------------------------------------------------

# The tree builder gives every buffer its sink buffer, BUFx16f, whatever it
# drives (680 of them at about eight flops each in R37). Leaves first, each
# buffer takes the smallest cell of the tree's list under which every clock
# pin below it keeps its late and early arrivals within shift ps of the
# built tree's and within the tree's range, and its sinks' slew within
# slew_target ps or what they had, so that skew and insertion stay the
# builder's. Without the range, skew rose from 62.0 to 75.2 ps (trial R40). Only the cell's width
# changes, so the tree stays legal. FIRM buffers (the top's trunk and tap)
# keep their cells.

# Buffers of the tree from a port down, with their depths
proc clock_buffer_depths {{port core_clk}} {
  set depths [dict create]
  set nets [list [list [[[block] findBTerm $port] getNet] 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    foreach iterm [clock_sinks $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master ni $::tech(cts_buffers) && $master ni $::tech(clock_gate_cells)} continue
      set out [$inst getFirstOutput]
      if {$out eq "NULL" || [$out getNet] eq "NULL" || [dict exists $depths [$inst getName]]} continue
      if {$master in $::tech(cts_buffers)} {
        dict set depths [$inst getName] $depth
      }
      lappend nets [list [$out getNet] [expr {$depth + 1}]]
    }
  }
  return $depths
}

# Clock pins of registers and macros below an instance of the tree
proc clock_subtree_pins {inst} {
  set pins {}
  set nets [list [[$inst getFirstOutput] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [clock_sinks $net] {
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {$master in $::tech(cts_buffers) || $master in $::tech(clock_gate_cells)} {
        if {$master in $::tech(clock_gate_cells) && [[$iterm getMTerm] getName] ne "CLK"} continue
        set out [$sink getFirstOutput]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      } else {
        lappend pins [get_pins -quiet "[$sink getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# The tree cell that drives an instance, or the instance itself below a
# port. A buffer's input load moves its siblings too, so they are checked
# with it.
proc clock_parent {inst} {
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      if {$master in $::tech(cts_buffers) || $master in $::tech(clock_gate_cells)} {
        return [$iterm getInst]
      }
    }
  }
  return $inst
}

# Late arrival at the slowest corner loaded and early arrival at the fastest
proc pin_arrivals {pin} {
  set arrivals {}
  foreach property {arrival_max_rise arrival_min_rise} {
    set arrival [get_property $pin $property]
    lappend arrivals [expr {[string is double -strict $arrival] ? $arrival : 0.0}]
  }
  return $arrivals
}

proc worst_sink_slew {inst} {
  set worst 0.0
  set net [get_nets -quiet [[[$inst getFirstOutput] getNet] getName]]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# True when every pin keeps both arrivals within shift of the recorded ones,
# and each within the built tree's range of that arrival, so that skew
# cannot grow at either corner
proc arrivals_kept {pins built shift ranges} {
  foreach pin $pins {
    foreach now [pin_arrivals $pin] then [dict get $built [get_full_name $pin]] range $ranges {
      lassign $range low high
      if {abs($now - $then) > $shift || $now < $low || $now > $high} {
        return 0
      }
    }
  }
  return 1
}

proc size_clock_buffers {shift slew_target {port core_clk}} {
  set depths [clock_buffer_depths $port]
  set built [dict create]
  foreach {name depth} $depths {
    foreach pin [clock_subtree_pins [[block] findInst $name]] {
      dict set built [get_full_name $pin] [pin_arrivals $pin]
    }
  }
  set ranges {{Inf -Inf} {Inf -Inf}}
  dict for {pin arrivals} $built {
    set ranges [lmap range $ranges arrival $arrivals {
      list [expr {min([lindex $range 0], $arrival)}] [expr {max([lindex $range 1], $arrival)}]
    }]
  }
  set resized 0
  set kept 0
  foreach {name depth} [lsort -integer -decreasing -stride 2 -index 1 $depths] {
    set inst [[block] findInst $name]
    if {[$inst getPlacementStatus] eq "FIRM" || [$inst isDoNotTouch]} {
      continue
    }
    set original [[$inst getMaster] getName]
    set pins [clock_subtree_pins [clock_parent $inst]]
    set limit [expr {max($slew_target, [worst_sink_slew $inst])}]
    set chosen $original
    foreach master $::tech(cts_buffers) {
      if {$master eq $original} break
      replace_cell $name $master
      if {[worst_sink_slew $inst] <= $limit && [arrivals_kept $pins $built $shift $ranges]} {
        set chosen $master
        break
      }
    }
    if {[[$inst getMaster] getName] ne $chosen} {
      replace_cell $name $chosen
    }
    if {$chosen ne $original} {
      incr resized
    } else {
      incr kept
    }
  }
  return [list $resized $kept]
}
