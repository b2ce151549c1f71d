# ==========================================================================
# clock_detours.tcl  Clock nets that global routing takes round a detour
# ==========================================================================

# The tree builder places each buffer for a Steiner tree of its sinks. A
# global route well longer than that tree moves the whole branch later: in
# run R24 clknet_2_1_0_core_clk_regs was routed 184.1 um against a spanning
# tree of 104.0 um, and SRAM bank 3 was clocked 65 ps after the mean. The
# report compares each clock net's global route with the rectilinear
# minimum spanning tree of its pins (an upper bound on its Steiner tree,
# and within 1.5 times it), and names every net longer by both a ratio and
# a length.

# Rectilinear minimum spanning tree of a list of {x y} points (dbu), in um
proc spanning_tree_um {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set inside [lrepeat $count 0]
  set dist [lrepeat $count Inf]
  lset dist 0 0
  set total 0
  for {set k 0} {$k < $count} {incr k} {
    set best -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $inside $i] && ($best < 0 || [lindex $dist $i] < [lindex $dist $best])} {
        set best $i
      }
    }
    lset inside $best 1
    set total [expr {$total + [lindex $dist $best]}]
    lassign [lindex $points $best] bx by
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $inside $i]} {
        continue
      }
      lassign [lindex $points $i] x y
      set d [expr {abs($x - $bx) + abs($y - $by)}]
      if {$d < [lindex $dist $i]} {
        lset dist $i $d
      }
    }
  }
  return [um $total]
}

proc net_pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# Writes the report and returns the number of detoured clock nets. A net is
# detoured when its global route exceeds the spanning tree by more than
# min_excess um and by more than the ratio. Leaf nets come out 10 to 18 um
# over their trees from pin access and the gcell grid (R24).
proc report_clock_detours {tag file {ratio 1.4} {min_excess 30.0}} {
  # The database nets are passed to the router's report one by one, since
  # report_wire_length -net matches names as patterns and misses those with
  # escaped brackets (492 of R24's 865 clock nets).
  set nets {}
  foreach net [[block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  if {[llength $nets] == 0} {
    utl::error FLW 164 "$tag: no clock net to compare with its global route"
  }
  set lengths $file.wire_length.csv
  grt::create_wl_report_file $lengths 0
  foreach net $nets {
    grt::report_net_wire_length $net 1 0 0 $lengths
  }
  set stream [open $lengths r]
  set text [read $stream]
  close $stream
  file delete $lengths

  set rows {}
  set read 0
  foreach line [split $text \n] {
    if {![regexp {^grt:\s+(\S+)\s+([-\d.]+)\s} $line -> name routed]} {
      continue
    }
    incr read
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 168 "$tag: clock net $name of the wire-length report is not in the block"
    }
    set tree [spanning_tree_um [net_pin_points $net]]
    if {$routed - $tree > $min_excess && $routed > $ratio * $tree} {
      lappend rows [format "%-48s routed %7.1f um  tree %7.1f um  ratio %.2f" $name $routed $tree [expr {$routed / $tree}]]
    }
  }
  if {$read != [llength $nets]} {
    utl::error FLW 165 "$tag: global-route lengths read for $read of [llength $nets] clock nets"
  }
  set stream [open $file w]
  puts $stream "$tag: [llength $rows] of $read clock nets routed over ${ratio} times and $min_excess um beyond the spanning tree of their pins"
  foreach row $rows {
    puts $stream $row
  }
  close $stream
  if {[llength $rows] > 0} {
    utl::warn FLW 166 "$tag: [llength $rows] clock nets detoured in global routing ($file)"
  } else {
    utl::info FLW 167 "$tag: no clock net detoured in global routing ($read nets)"
  }
  return [llength $rows]
}
