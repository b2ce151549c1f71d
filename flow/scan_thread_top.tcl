# ==========================================================================
# scan_thread_top.tcl  Partition chains in series, own chains
# ==========================================================================

# --------------------------------------------------------------------------
# Partition chains
# --------------------------------------------------------------------------

# Chain k enters u_link0 on scan_in[k] and passes through every partition
# from west to east on the RTL's own wiring. Each partition ends its chains
# on a lockup latch of its own clock, so the top adds none. A partition's
# row in the chain file carries the sums of its own rows, in which the
# latch counts no shift cycle; the top's retiming stage follows u_link3.
set partition_chains $build_root/rpl_link/scan_chains.csv
if {![file exists $partition_chains]} {
  utl::error FLW 80 "$partition_chains is missing"
}
set lengths   [dict create]
set inverting [dict create]
set stream [open $partition_chains r]
gets $stream
while {[gets $stream line] >= 0} {
  set fields [split $line ,]
  dict incr lengths   [lindex $fields 0] [lindex $fields 5]
  dict incr inverting [lindex $fields 0] [lindex $fields 6]
}
close $stream

# The stages stand at the east end of the top's own registers, on the same
# register tree. Beside u_link3's east edge, 150 um beyond the last of them,
# their leaf came 90 ps after the tree's mean and took the flat skew to
# 125 ps.
set stage_cell SDFHx1_ASAP7_75t_$::tech(main_flavour)
set stage_x -Inf
foreach flop $own_flops {
  set stage_x [expr {max($stage_x, [lindex [inst_center $flop] 0])}]
}
if {$stage_x == -Inf} {
  utl::error FLW 85 "the top has no register of its own to place the scan stages by"
}
set rows {}
for {set k 0} {$k < 8} {incr k} {
  if {![dict exists $lengths $k]} {
    utl::error FLW 81 "the partition has no chain $k"
  }
  for {set n 0} {$n < 4} {incr n} {
    set link [[block] findInst u_link$n]
    lappend rows [list $k $n partition u_link$n rpl_link [dict get $lengths $k] [dict get $inverting $k]]
    if {$n == 3} {
      break
    }
    set launch [[$link findITerm "scan_out\[$k\]"] getNet]
    set capture [[[[block] findInst u_link[expr {$n + 1}]] findITerm "scan_in\[$k\]"] getNet]
    if {$launch eq "NULL" || $launch ne $capture} {
      utl::error FLW 83 "u_link$n scan_out\[$k\] does not drive u_link[expr {$n + 1}] scan_in\[$k\]"
    }
  }

  # The last partition's lockup latch launches on the falling edge, half a
  # shift cycle before the port's budget runs out. A rising-edge scan flop
  # of the top's own tree takes the bit again, so that the port path starts
  # at a rising edge; it adds one shift cycle and one inversion to the chain.
  set last [[block] findInst u_link3]
  set last_net [[$last findITerm "scan_out\[$k\]"] getNet]
  if {$last_net eq "NULL"} {
    utl::error FLW 84 "u_link3 scan_out\[$k\] has no net"
  }
  set x $stage_x
  set y [expr {[um [[$last getBBox] yMin]] - 2.0 - 0.3 * $k}]
  set stage [add_cell $stage_cell "scan_stage_$k" $x $y]
  connect_pin $stage D   $last_net
  connect_pin $stage SI  $last_net
  connect_pin $stage SE  [port_net scan_en]
  connect_pin $stage CLK [port_net core_clk]
  lappend rows [list $k 4 flop scan_stage_$k $stage_cell 1 1]

  # The top gates the stage's output again, so that case analysis on
  # scan_mode stops the chain at the port in func.
  end_chain $k [output_net $stage QN] $and_cell $x $y
}

# --------------------------------------------------------------------------
# Own chains
# --------------------------------------------------------------------------

# Chains 8 to 10 take the core_clk flops and chain 11 the reg_clk flops, so
# that no chain changes clock.
set core_flops {}
set register_flops {}
foreach flop $own_flops {
  switch [clock_source $flop] {
    core_clk { lappend core_flops $flop }
    reg_clk  { lappend register_flops $flop }
    default  { utl::error FLW 82 "[$flop getName] is clocked by [clock_source $flop]" }
  }
}

# A chain whose scan_in reaches a scan segment of the RTL (the register
# port's core_down pair on chain 11) starts with that segment, and the
# flow's flops follow its last flop.
proc stitch_own_chain {k chain and_cell clock} {
  lassign [rtl_scan_segment $k] segment start inversion_counts
  set rows {}
  set position 0
  foreach flop $segment inversions $inversion_counts {
    if {[clock_source $flop] ne $clock} {
      utl::error FLW 86 "[$flop getName] on chain $k is clocked by [clock_source $flop], not $clock"
    }
    lappend rows [list $k $position flop [string map {\\ {}} [$flop getName]] [[$flop getMaster] getName] 1 $inversions]
    incr position
  }
  stitch_chain $k $chain $and_cell $start
  return [concat $rows [flop_rows $k $chain $position]]
}

set k 8
foreach chain [order_chains $core_flops 3 $column_width] {
  set chain [keep_synchronizers_inside $chain $stages]
  set rows [concat $rows [stitch_own_chain $k $chain $and_cell core_clk]]
  incr k
}
set chain [lindex [order_chains $register_flops 1 $column_width] 0]
set chain [keep_synchronizers_inside $chain $stages]
set rows [concat $rows [stitch_own_chain 11 $chain $and_cell reg_clk]]

write_chain_file $chain_file $rows
