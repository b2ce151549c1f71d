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
