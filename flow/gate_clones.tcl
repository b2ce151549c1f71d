# ==========================================================================
# gate_clones.tcl  Clock gates cloned to groups of their registers
# ==========================================================================

source flow/clock_leaves.tcl

# --------------------------------------------------------------------------
# Clock gate cloning
# --------------------------------------------------------------------------

# A gate of the 256-bit flit registers clocks about 300 flops. Its subtree is
# three levels deep, and the tree builder delays every other branch to match.
# Each gate is cloned so that no copy clocks more than max_sinks flops, each
# copy standing at the centre of its own group.
proc split_sinks {sinks max_sinks} {
  if {[llength $sinks] <= $max_sinks} {
    return [list $sinks]
  }
  set points {}
  set x_min Inf
  set x_max -Inf
  set y_min Inf
  set y_max -Inf
  foreach iterm $sinks {
    lassign [iterm_point $iterm] x y
    lappend points [list $iterm $x $y]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set axis [expr {$x_max - $x_min >= $y_max - $y_min ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set groups [expr {int(ceil([llength $sinks] / double($max_sinks)))}]
  set cut [expr {($groups / 2) * [llength $sinks] / $groups}]
  set lower {}
  set upper {}
  foreach point [lrange $points 0 [expr {$cut - 1}]] {
    lappend lower [lindex $point 0]
  }
  foreach point [lrange $points $cut end] {
    lappend upper [lindex $point 0]
  }
  return [concat [split_sinks $lower $max_sinks] [split_sinks $upper $max_sinks]]
}

proc move_to_centre {inst sinks} {
  set x_sum 0
  set y_sum 0
  foreach iterm $sinks {
    lassign [iterm_point $iterm] x y
    incr x_sum $x
    incr y_sum $y
  }
  $inst setLocation [expr {$x_sum / [llength $sinks]}] [expr {$y_sum / [llength $sinks]}]
  $inst setPlacementStatus PLACED
}

# The gate's driven net, through its only output
proc gated_net_of {inst} {
  return [[$inst getFirstOutput] getNet]
}

# Every gate with more than max_sinks registers gets clones, each at the
# centre of its own group; returns the number of clones
proc clone_clock_gates {max_sinks} {
  set gates {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $::tech(clock_gate_cells)} {
      lappend gates $inst
    }
  }

  set clones 0
  foreach gate $gates {
    set gated_net [gated_net_of $gate]
    set groups [split_sinks [clock_sinks $gated_net] $max_sinks]
    set k 0
    foreach group [lrange $groups 1 end] {
      incr k
      set clone [odb::dbInst_create [block] [$gate getMaster] "[$gate getName]_clone$k"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create [block] "[$gated_net getName]_clone$k"]
      [$clone findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      move_to_centre $clone $group
      incr clones
    }
    move_to_centre $gate [lindex $groups 0]
  }
  utl::info FLW 100 "[llength $gates] clock gates, $clones clones of at most $max_sinks flops each"
  return $clones
}
