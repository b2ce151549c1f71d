# ==========================================================================
# detail_place.tcl  Port buffers, electrical and setup repair, legalization
# ==========================================================================

source flow/common.tcl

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
# consumes.
set setup_margin [env_or PLACE_SETUP_MARGIN 55]
set slew_margin  [env_or SLEW_MARGIN 20]

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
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
save_checkpoint 5_dplace
