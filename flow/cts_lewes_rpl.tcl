# ==========================================================================
# cts_lewes_rpl.tcl  Top clock trunk, register trees and repair
# ==========================================================================

source flow/common.tcl
source flow/corners.tcl
source flow/flat_clock.tcl
source flow/clock_leaves.tcl
source flow/gate_clones.tcl
source flow/endpoints.tcl

load_corner_checkpoint 5_dplace 0

# Clock wires are estimated with the trunk's own R and C, fitted to OpenRCX
# on a routed top. The kit's extraction rules give the wide trunk about the
# resistance of a plain M6 wire.
source flow/trunk_rc.tcl

# --------------------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------------------

# repair_design passes over nets held by case analysis, so scan_en would
# keep one port buffer for every scan flop and clock gate, and the chain ends
# from u_link3 would cross the top unbuffered (1.95 ns of slew at a scan_out
# port buffer). The case is lifted for this repair and set again when the
# SDC is read after the tree.
unset_case_analysis [get_ports {scan_en scan_mode}]
unset_case_analysis [get_pins {u_link*/scan_out[*]}]
estimate_parasitics -placement
repair_design

# --------------------------------------------------------------------------
# Clock gates beside their registers
# --------------------------------------------------------------------------

# The placer leaves most gates at the walker, next to their enable logic,
# while their registers lie along the strip. Each gate is moved to the centre
# of its registers so that its own tree stays short.
set gated_nets {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni $::tech(clock_gate_cells)} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  lappend gated_nets [$gated getName]
  move_to_centre $inst [clock_sinks $gated]
}
utl::info FLW 140 "[llength $gated_nets] clock gates moved to their registers"

# --------------------------------------------------------------------------
# Sinks taken off the clock port
# --------------------------------------------------------------------------

# The partitions go on the tree below, the SRAMs on the register tree once
# it is built, and the top's registers and gates on a tap delayed to the
# partitions' own insertion.
set port_net [[[block] findBTerm core_clk] getNet]
set partition_pins {}
set sram_pins {}
set register_pins {}
foreach iterm [clock_sinks $port_net] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "rpl_link"} {
    lappend partition_pins $iterm
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sram_pins $iterm
  } else {
    lappend register_pins $iterm
  }
  $iterm disconnect
}
if {[llength $partition_pins] != 4 || [llength $sram_pins] != 2} {
  utl::error FLW 141 "expected 4 partition and 2 SRAM clock pins on core_clk"
}

# The widest free stretch of M6 between power straps across x_lo to x_hi
# that ends at or below y_limit, as {low high} in um
proc m6_band_below {y_limit x_lo x_hi} {
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[[block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        if {[um [$box xMax]] < $x_lo || [um [$box xMin]] > $x_hi} {
          continue
        }
        lappend straps [list [um [$box yMin]] [um [$box yMax]]]
      }
    }
  }
  set straps [lsort -real -index 0 $straps]
  set best {}
  set previous_top -1e9
  foreach strap $straps {
    lassign $strap low high
    if {$low > $y_limit} {
      break
    }
    if {$low - $previous_top > 1.0} {
      set best [list $previous_top $low]
    }
    set previous_top [expr {max($previous_top, $high)}]
  }
  if {[llength $best] != 2 || [lindex $best 0] < -1e8} {
    utl::error FLW 170 "no M6 band between power straps below $y_limit um"
  }
  return $best
}

# --------------------------------------------------------------------------
# Trunk
# --------------------------------------------------------------------------

# BUFx16f repeaters on one line low in the strip, from the south-west clock
# pin to the root, which stands midway between the clock pins of u_link1 and
# u_link2. Repeaters are at most trunk_step apart.
set trunk_cell   BUFx16f_ASAP7_75t_$::tech(main_flavour)
set trunk_step   160.0
set core         [[block] getCoreArea]
set core_x0      [um [$core xMin]]
set core_y0      [um [$core yMin]]
set trunk_y      [expr {$core_y0 + 5.4}]
set tree_y       [expr {$core_y0 + 13.5}]

set pin_x {}
foreach iterm [lsort -command {apply {{a b} {
    expr {[lindex [iterm_point $a] 0] - [lindex [iterm_point $b] 0]}}}} $partition_pins] {
  lassign [iterm_point $iterm] x y
  lappend pin_x [um $x]
  lappend link_pins $iterm
}
set link_pin_y [um [lindex [iterm_point [lindex $link_pins 0]] 1]]
set root_x     [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2}]

set trunk_x0   [expr {$core_x0 + 1.0}]
set segments   [expr {int(ceil(($root_x - $trunk_x0) / $trunk_step))}]
set net        $port_net
for {set k 0} {$k < $segments} {incr k} {
  set x [expr {$trunk_x0 + $k * ($root_x - $trunk_x0) / $segments}]
  set net [add_clock_buffer clock_trunk_$k $trunk_cell $net $x $trunk_y]
}
set root_net [add_clock_buffer clock_root $trunk_cell $net $root_x $trunk_y]

# --------------------------------------------------------------------------
# Tree to the partitions
# --------------------------------------------------------------------------

# The root drives the branch point midway between each pair of partitions
# on a second line, which drives one buffer under each partition's clock
# pin. Every path is the same length.
#
# The leaf buffers and the branch wire between them stand in the band of
# M6 between two pairs of power straps, the highest such band below the
# partitions' halo. Right under the partition pins, the leaf buffers would
# sit beneath the M6 straps, and the branch wire beside them would hop from
# M6 to M4 at every strap via (R29: 83 to 98 um of a 168 um branch on M4,
# about 25 ohm/um against 12.7 on the trunk's clean M6 runs).
set band [m6_band_below [expr {$link_pin_y - 2.16}] [lindex $pin_x 0] [lindex $pin_x end]]
set row_height [um [[[lindex [[block] getRows] 0] getSite] getHeight]]
set leaf_y [expr {$core_y0 + round(([tcl::mathop::+ {*}$band] / 2 - $row_height / 2 - $core_y0) / $row_height) * $row_height}]
utl::info FLW 169 [format "leaf buffers at y %.3f um, in the M6 band %.3f to %.3f um" $leaf_y {*}$band]
foreach side {west east} pair {{0 1} {2 3}} {
  lassign $pair a b
  set branch_x [expr {([lindex $pin_x $a] + [lindex $pin_x $b]) / 2}]
  set branch_net [add_clock_buffer clock_${side}_branch $trunk_cell $root_net $branch_x $tree_y]
  foreach n $pair {
    set leaf_net [add_clock_buffer clock_link$n $trunk_cell $branch_net [lindex $pin_x $n] $leaf_y]
    [lindex $link_pins $n] connect $leaf_net
  }
}

# --------------------------------------------------------------------------
# Register tap
# --------------------------------------------------------------------------

# The top's registers hang on a tap at the root, delayed by a chain of
# buffers beside it. The chain length is set after the tree is built.
set delay_cell BUFx4_ASAP7_75t_$::tech(main_flavour)
set tap_net [add_clock_buffer clock_tap_0 $delay_cell $root_net [expr {$root_x + 3.0}] [expr {$trunk_y + 2.7}]]
set top_net [odb::dbNet_create [block] clknet_top]
$top_net setSigType CLOCK
set driver [odb::dbInst_create [block] [[ord::get_db] findMaster $trunk_cell] clock_top]
[$driver findITerm A] connect $tap_net
[$driver findITerm Y] connect $top_net
$driver setLocation [to_dbu [expr {$root_x + 6.0}]] [to_dbu [expr {$trunk_y + 2.7}]]
$driver setPlacementStatus PLACED
foreach iterm $register_pins {
  $iterm connect $top_net
}

global_connect
detailed_placement

# Trunk and tree buffers keep their places from here on
set fixed_buffers {}
foreach inst [[block] getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend fixed_buffers $inst
  }
}

# --------------------------------------------------------------------------
# Register trees
# --------------------------------------------------------------------------

# Only the listed nets get a tree. The gated nets are listed with the tap,
# and reg_clk gets its own small tree. The names go in as one string,
# since a Tcl list would escape the brackets that they hold.
set register_clock [[[block] findBTerm reg_clk] getNet]
clock_tree_synthesis \
  -clk_nets [join [concat clknet_top $gated_nets [$register_clock getName]] " "] \
  -buf_list $::tech(cts_buffers) \
  -root_buf $::tech(cts_root_buffer) \
  -dont_use_dummy_load

# --------------------------------------------------------------------------
# Wide leaves split
# --------------------------------------------------------------------------

# The top's registers lie in a strip some 250 um long and 10 um high, where
# the H-tree leaves a leaf buffer up to 90 um from its registers
set leaf_span 30.0
lassign [split_wide_leaves $leaf_span 1] leaf_buffers leaf_copies
utl::info FLW 147 "$leaf_buffers leaf buffers moved to their registers, $leaf_copies added to keep leaves within $leaf_span um"
detailed_placement

# --------------------------------------------------------------------------
# SRAM clocks
# --------------------------------------------------------------------------

# Leaf nets of the ungated register tree, found from the tap through
# buffers only
proc register_leaf_nets {top_net} {
  set leaves {}
  set nets [list $top_net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set flops 0
    foreach iterm [clock_sinks $net] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] in $::tech(cts_buffers)} {
        lappend nets [[[$iterm getInst] getFirstOutput] getNet]
      } elseif {[$master getName] ni $::tech(clock_gate_cells) && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set flops 1
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each SRAM gets a buffer of the nearest leaf driver's type, fed from that
# driver's input net and placed beside the SRAM's clock pin, so the SRAM is
# clocked with the registers around it.
set leaf_nets [register_leaf_nets $top_net]
set halo [to_dbu 2.16]
foreach pin $sram_pins {
  lassign [iterm_point $pin] pin_x0 pin_y0
  set nearest ""
  set distance Inf
  foreach net $leaf_nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set d [expr {abs($x - $pin_x0) + abs($y - $pin_y0)}]
    if {$d < $distance} {
      set distance $d
      set nearest [[$net getFirstOutput] getInst]
    }
  }
  set sram [$pin getInst]
  set name clock_sram_[string map {. _} [$sram getName]]
  set width [[$nearest getMaster] getWidth]
  set x [um [expr {[[$sram getBBox] xMin] - $halo - $width}]]
  set net [add_clock_buffer $name [[$nearest getMaster] getName] [[$nearest findITerm A] getNet] $x [um $pin_y0]]
  $pin connect $net
  utl::info FLW 142 "[$sram getName] clocked beside [$nearest getName], [format %.1f [um $distance]] um away"
}
detailed_placement

# --------------------------------------------------------------------------
# Clock port repeaters
# --------------------------------------------------------------------------

# The builder stands reg_clk's root at the centre of its registers, 326 um
# east of the port on the west edge, and leaves the wire from the port
# unbuffered. Routed on M4 it reached 389 ps of slew at SS (R35). Each
# load of a clock port that lies farther than port_reach from it gets a
# buffer halfway, on the port net's own routing rule.
set port_reach [env_or CTS_PORT_REACH 150.0]
set repeaters 0
foreach port {core_clk reg_clk} {
  set bterm [[block] findBTerm $port]
  set port_net [$bterm getNet]
  lassign [iterm_point_bterm $bterm] port_x port_y
  foreach iterm [clock_sinks $port_net] {
    lassign [iterm_point $iterm] pin_x pin_y
    if {[um [expr {abs($pin_x - $port_x) + abs($pin_y - $port_y)}]] <= $port_reach} {
      continue
    }
    set name clock_port_buffer_$repeaters
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $::tech(cts_root_buffer)] $name]
    set net [odb::dbNet_create [block] clknet_$name]
    $net setSigType CLOCK
    if {[$port_net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule [$port_net getNonDefaultRule]
    }
    $iterm disconnect
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $net
    $iterm connect $net
    $inst setLocation [expr {($port_x + $pin_x) / 2}] [expr {($port_y + $pin_y) / 2}]
    $inst setPlacementStatus PLACED
    utl::info FLW 148 [format "%s: %s/%s %.1f um from the port, repeated at %.1f %.1f um" $port \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [um [expr {abs($pin_x - $port_x) + abs($pin_y - $port_y)}]] [um [expr {($port_x + $pin_x) / 2}]] \
      [um [expr {($port_y + $pin_y) / 2}]]]
    incr repeaters
  }
}
global_connect
detailed_placement

# --------------------------------------------------------------------------
# Tap delay
# --------------------------------------------------------------------------

# The top's registers are brought to the partition pins' arrival plus the
# middle of the partition's own insertion range.
lassign [partition_latency $abstract_dir/rpl_link_ss.lib] latency_min latency_max
set link_clock_pins [get_pins {u_link*/core_clk}]

estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement

# One chain buffer is added or removed at a time until the top's registers
# lie within half a buffer delay of the target.
set chain [list [[block] findInst clock_tap_0]]
for {set round 0} {$round < 16} {incr round} {
  set target [expr {[mean_arrival $link_clock_pins] + ($latency_min + $latency_max) / 2}]
  set top_mean [mean_arrival [top_register_pins]]
  set first [lindex $chain 0]
  set step [expr {[get_property [get_pins [$first getName]/Y] arrival_max_rise] \
                  - [get_property [get_pins [$first getName]/A] arrival_max_rise]}]
  utl::info FLW 145 [format "tap chain %d buffers: registers %.1f ps, target %.1f ps, step %.1f ps" \
    [llength $chain] $top_mean $target $step]
  if {abs($target - $top_mean) <= $step / 2} {
    break
  }
  set last [lindex $chain end]
  set out_net [[$last findITerm Y] getNet]
  if {$top_mean < $target} {
    set name clock_tap_[llength $chain]
    lassign [$last getLocation] x y
    set inst [odb::dbInst_create [block] [$last getMaster] $name]
    [$last findITerm Y] disconnect
    set net [odb::dbNet_create [block] clknet_$name]
    $net setSigType CLOCK
    [$last findITerm Y] connect $net
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out_net
    $inst setLocation [expr {$x + [[$last getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
    lappend chain $inst
  } elseif {[llength $chain] > 1} {
    set in_net [[$last findITerm A] getNet]
    [$last findITerm Y] disconnect
    [$last findITerm A] disconnect
    odb::dbInst_destroy $last
    foreach iterm [$out_net getITerms] {
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbNet_destroy $out_net
    set chain [lrange $chain 0 end-1]
  } else {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Register tree buffers sized to their loads
# --------------------------------------------------------------------------

# As in the partition (flow/clock_leaves.tcl); the trunk, tree and tap keep
# their cells
foreach port {core_clk reg_clk} {
  lassign [size_clock_buffers [env_or CTS_SIZE_SHIFT 6] [env_or CTS_SIZE_SLEW 40] $port] resized kept
  utl::info FLW 149 "$port: $resized clock buffers sized down to their loads, $kept kept"
}
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Trunk routing rule
# --------------------------------------------------------------------------

# Three times the minimum width on the trunk and the tree to the
# partitions, since an even multiple of the minimum breaks M6.W.3 and
# M7.W.3 of the kit's DRC deck. The wide wire's own spacing (0.072 um) comes
# from the layer's spacing table. With three times the minimum spacing as
# well, the global router finds the root's cell overflowed. Global routing
# takes every non-leaf clock net to M6 and M7.
create_ndr -name clock_trunk -width {M6 0.096 M7 0.096}
foreach inst $fixed_buffers {
  set net [[$inst findITerm Y] getNet]
  if {[string match clock_tap_* [$inst getName]] || [$inst getName] eq "clock_top"} {
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
}
assign_ndr -ndr clock_trunk -net [$port_net getName]

# Supplies are joined first, since global_connect passes over cells
# marked dont_touch
global_connect
detailed_placement
foreach inst [concat $fixed_buffers $chain] {
  set_dont_touch [get_cells [$inst getName]]
}

# --------------------------------------------------------------------------
# Repair after the tree
# --------------------------------------------------------------------------

estimate_parasitics -placement
tee -file $report_dir/6_cts.before_repair.rpt {report_corner_summary 6_cts_tree}
write_endpoint_slacks 6_cts_tree

# The setup margin is the one that global routing consumes: 40 ps as
# derived for both levels (doc/constraints.rst), raised to 45 ps at the top
# after run R14, where global routing consumed 42.7 ps of it, and to 55 ps
# after run R22, where it consumed 52.7 ps at core_rdata[19] once the trunk's
# refitted R and C had lowered the tree stage's clock estimate. Hold repair
# may add buffers for up to 40% of the cells, since fab_valid and
# adp_tx_ready are padded here for the partitions.
set setup_margin [env_or CTS_SETUP_MARGIN 55]
set hold_margin  [env_or HOLD_MARGIN 10]
set slew_margin  [env_or SLEW_MARGIN 20]

# Nets that cross the top, such as the status buses from u_link3 to the
# register block (540 um), are repeated at least every 150 um. Left to the
# slew estimate alone, one kept 214 ps at global routing and reached 408 ps
# once routed on lower layers.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -max_wire_length 150
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40

# The hold buffers that pad adp_tx_ready for the partitions took the tree
# stage's setup from 63.2 to 20.4 ps in run R29, under the margin, and global
# routing then read -4.1 ps there; its own repair resized the chain back to
# +47.9 ps with hold kept. Setup is therefore repaired once more here without
# removing buffers, as the partition's tree stage does. From R29's placement
# (trial R30, 3 threads) the stage ended at +57.6 ps, hold +5.3 ps at FF, and
# global routing read +26.7 ps before its repair.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal

# --------------------------------------------------------------------------
# Legalization and checks
# --------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

check_macros
check_supplies
check_constrained

estimate_parasitics -placement
report_clocked_stage 6_cts
report_flat_clock 6_cts
write_endpoint_slacks 6_cts
save_checkpoint 6_cts
