# ==========================================================================
# detail_place.tcl  Port buffers, electrical and setup repair, legalization
# ==========================================================================

source flow/common.tcl
source flow/gate_clones.tcl
source flow/endpoints.tcl

load_checkpoint 4_gplace

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# Every port that switches gets its own buffer, placed at the port
proc buffer_port_net {net name} {
  set core [[block] getCoreArea]
  set box [[lindex [$net getBTerms] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  insert_buffer -buffer_cell $::tech(port_driver) -net [$net getName] -buffer_name $name \
    -location [list [um $x] [um $y]]
}

if {$level eq "rpl_link"} {
  buffer_ports -inputs -outputs -buffer_cell $::tech(port_driver)

  # The scan ports and the chain ends, held constant by case analysis in
  # func, get theirs one by one
  foreach name [concat {scan_mode scan_en} [ports_of scan_out*]] {
    set net [[[block] findBTerm $name] getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] && [llength [$net getITerms]] == 1} {
        set buffered 1
      }
    }
    if {!$buffered} {
      buffer_port_net $net "port_[string map {[ _ ] {}} $name]"
    }
  }
} else {
  source flow/port_buffers_lewes_rpl.tcl
}

# --------------------------------------------------------------------------
# Clock gate clones
# --------------------------------------------------------------------------

# The clock tree clones each partition gate to groups of at most 32
# registers. Cloned only there, the nine copies of a flit gate took their
# enable 108 ps past its placement slack before any repair (the closure
# build's tree report), so they are cloned here, ahead of the repair.
if {$level eq "rpl_link"} {
  clone_clock_gates [env_or CTS_GATE_SINKS 32]
}

# --------------------------------------------------------------------------
# Electrical and setup repair
# --------------------------------------------------------------------------

# Ideal clocks reach a clock gate together with the flops, but the built
# tree clocks each gate ahead of them (median 82 ps at SS, about 100 ps with
# the early derate, in the partition's closure build). The gates' clock pins
# get that latency here, and every register pin its ideal zero, so that the
# enables are repaired before the tree takes the time away.
set gate_latency [env_or PLACE_GATE_LATENCY -100]
set gate_pins {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] in $::tech(clock_gate_cells)} {
    lappend gate_pins [get_pins "[$inst getName]/CLK"]
  }
}
set_clock_latency 0 [all_registers -clock_pins]
if {[llength $gate_pins] > 0} {
  set_clock_latency $gate_latency $gate_pins
}

# Placement estimates run short of extracted slew, so the limits carry a
# margin until routing. The setup margin is the one that the clock tree
# consumes: 55 ps proved short once the gates were cloned here, since the
# partition's tree took 66 ps from a register path whose capture flop it
# clocked 52 ps before the mean (nak_map, in the closure attempt build), so
# it is 70 ps (Lewes-RPL Constraints, section 5).
set setup_margin [env_or PLACE_SETUP_MARGIN 70]
set slew_margin  [env_or SLEW_MARGIN 20]

# The partition's repeaters drive the SRAM write data, which toggles with
# the flits. Given every buffer, the repair chose BUFx12f and BUFx16f for
# them (1,006 of 1,422 in R37, 1.66 mW at TT), so the largest buffers are
# kept out of it. The setup repair after may still upsize a repeater.
set repeater_dont_use {}
if {$level eq "rpl_link"} {
  set repeater_dont_use [env_or PLACE_REPEATER_DONT_USE \
    {BUFx10_ASAP7_75t_* BUFx12_ASAP7_75t_* BUFx12f_ASAP7_75t_* BUFx16f_ASAP7_75t_* BUFx24_ASAP7_75t_*}]
}

estimate_parasitics -placement
if {[llength $repeater_dont_use] > 0} {
  set_dont_use $repeater_dont_use
}
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
if {[llength $repeater_dont_use] > 0} {
  unset_dont_use $repeater_dont_use
  set_dont_use $::tech(dont_use)
}

# One pass leaves most endpoints short of the margin, since it gives up on
# the input paths that the port budgets bind; a second pass takes the
# register paths to it (498 endpoints under 55 ps fell to 54 in the closure
# build's placement, all of them on ports).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

check_macros
check_supplies
check_constrained

report_stage 5_dplace
write_endpoint_slacks 5_dplace
save_checkpoint 5_dplace
