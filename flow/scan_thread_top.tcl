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
# latch counts no shift cycle.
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

  # The top gates the last partition's output again, so that case analysis
  # on scan_mode stops the chain at the port in func, where the partition's
  # model carries no function.
  set last [[block] findInst u_link3]
  set last_net [[$last findITerm "scan_out\[$k\]"] getNet]
  if {$last_net eq "NULL"} {
    utl::error FLW 84 "u_link3 scan_out\[$k\] has no net"
  }
  set x [expr {[um [[$last getBBox] xMax]] - 2.0}]
  set y [expr {[um [[$last getBBox] yMin]] - 2.0 - 0.3 * $k}]
  end_chain $k $last_net $and_cell $x $y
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

set k 8
foreach chain [order_chains $core_flops 3 $column_width] {
  set chain [keep_synchronizers_inside $chain $stages]
  stitch_chain $k $chain $and_cell
  set rows [concat $rows [flop_rows $k $chain 0]]
  incr k
}
set chain [lindex [order_chains $register_flops 1 $column_width] 0]
set chain [keep_synchronizers_inside $chain $stages]
stitch_chain 11 $chain $and_cell
set rows [concat $rows [flop_rows 11 $chain 0]]

write_chain_file $chain_file $rows
