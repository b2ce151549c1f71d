# ==========================================================================
# cts.tcl  Partition clock tree, SRAM clocks and repair after it
# ==========================================================================

source flow/common.tcl
source flow/corners.tcl
source flow/late_leaves.tcl
source flow/clock_leaves.tcl
source flow/gate_clones.tcl
source flow/endpoints.tcl

load_corner_checkpoint 5_dplace 0

proc driven_net {inst} {
  return [[$inst getFirstOutput] getNet]
}

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

# The gates were cloned to groups of at most 32 registers at placement
# (flow/gate_clones.tcl), so that the enables were repaired with the
# clones' loads. Any gate still above the limit is cloned here.
clone_clock_gates [env_or CTS_GATE_SINKS 32]

# --------------------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------------------

# repair_design passes over nets held by case analysis, which leaves the one
# port buffer of scan_en driving every flop and clock gate (5 pF). The case
# is lifted for this repair and set again when the SDC is read after the tree.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design

global_connect
detailed_placement

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# The tree builder gives SRAMs a macro tree of their own, which clocks them
# well before the flops. Their clock pins are taken off the clock net here
# and hung on the register tree once it stands.
set srams {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# Dummy loads stay off: with two corners loaded the builder picks a fast
# corner cell for them and stops (CTS-0118).
clock_tree_synthesis \
  -buf_list $::tech(cts_buffers) \
  -root_buf $::tech(cts_root_buffer) \
  -dont_use_dummy_load

# --------------------------------------------------------------------------
# Wide leaves split
# --------------------------------------------------------------------------

# The builder put the lockup latches, one at each chain's east end, on one
# leaf with a few timer flops, 47 um across and 35 um from its buffer (83 ps
# of slew at TT). Every leaf buffer moves to the centre of its registers,
# and leaves wider than leaf_span are cut.
set leaf_span [env_or CTS_LEAF_SPAN 50.0]
lassign [split_wide_leaves $leaf_span 1] leaf_buffers leaf_copies
utl::info FLW 105 "$leaf_buffers leaf buffers moved to their registers, $leaf_copies added to keep leaves within $leaf_span um"

# --------------------------------------------------------------------------
# SRAM clocks
# --------------------------------------------------------------------------

# Buffers of the ungated register tree that drive flops, found from the port
# through buffers only
proc register_leaf_buffers {} {
  set leaves {}
  set nets [list [[[block] findBTerm core_clk] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set clocks_flops 0
    foreach iterm [clock_sinks $net] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] in $::tech(cts_buffers)} {
        lappend nets [driven_net [$iterm getInst]]
      } elseif {[$master getName] ni $::tech(clock_gate_cells) && ![$master isBlock]
                && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocks_flops 1
      }
    }
    if {$clocks_flops} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}

# Each SRAM gets a buffer of the nearest leaf's type, fed from that leaf's
# input net, so it is clocked at leaf level beside the flops it talks to.
set leaves [register_leaf_buffers]
if {[llength $leaves] == 0} {
  utl::error FLW 101 "no leaf buffer of the register tree found"
}
set halo [to_dbu 2.16]
foreach sram $srams {
  set pin [$sram findITerm clk]
  lassign [iterm_point $pin] pin_x pin_y
  set nearest ""
  set distance Inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $leaf
    }
  }
  set name [string map {\\ {} [ _ ] {} . _} [$sram getName]]
  set buffer [odb::dbInst_create [block] [$nearest getMaster] clkbuf_sram_$name]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create [block] clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net

  set box [$sram getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $halo - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $buffer setLocation $x [expr {min($pin_y, [[[block] getCoreArea] yMax] - [to_dbu 2])}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 102 "[$sram getName] clocked beside [$nearest getName], [format %.1f [um $distance]] um away"
}

global_connect
detailed_placement

# --------------------------------------------------------------------------
# Repair after the tree
# --------------------------------------------------------------------------

# The SDC is read again so that the port budgets count from the tree's mean
# arrival (at_mean_arrival).
estimate_parasitics -placement
read_constraints $sdc_file
estimate_parasitics -placement

# The later leaves for early input registers are part of the tree: the
# input paths lose the early registers' skew to it (31 ps on the resend
# engine's response flops in the closure build), which no repair of the
# data path can win back. They are added before the tree is judged.
set late_slack [env_or LATE_LEAF_SLACK 10]
add_late_leaves cts_tree $late_slack {estimate_parasitics -placement}

# Clock buffers sized to their loads, once the later leaves stand. Sized
# first, the tree clocked the resend engine's response flops 21 ps earlier,
# without their later leaf, and the tree stage ended at -5.6 ps on
# walk_rsp_valid (trial R40).
tee -file $report_dir/6_cts.before_sizing.rpt {report_corner_summary 6_cts_built}
set size_shift [env_or CTS_SIZE_SHIFT 6]
set size_slew  [env_or CTS_SIZE_SLEW 40]
lassign [size_clock_buffers $size_shift $size_slew] resized kept
utl::info FLW 106 "$resized clock buffers sized down to their loads, $kept kept"
estimate_parasitics -placement
tee -file $report_dir/6_cts.before_repair.rpt {report_corner_summary 6_cts_tree}
write_endpoint_slacks 6_cts_tree

# The setup margin is left for global routing to consume. It was 40 ps
# until the closure run of 3729073, where the routes took 50.6 ps from the
# input path fab_flit[141] to in_flit[141] (a hold buffer's net grew from
# 14.5 to 24.8 fF), so it is derived again as 55 ps. The fakeram inputs ask
# for 50 ps of hold, which takes about one buffer on each.
set setup_margin [env_or CTS_SETUP_MARGIN 55]
set hold_margin  [env_or HOLD_MARGIN 10]
set slew_margin  [env_or SLEW_MARGIN 20]

repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Late leaves again once the paths that the registers launch are repaired
if {[add_late_leaves cts $late_slack {estimate_parasitics -placement}] > 0} {
  tee -file $report_dir/6_cts.late_leaves.rpt {report_corner_summary 6_cts_late}
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin

# Hold buffers on the inputs take setup that the global route then finds
# short (fab_flit to in_flit lost 25 ps in the closure build), so setup is
# repaired once more without removing buffers.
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
write_endpoint_slacks 6_cts
save_checkpoint 6_cts
