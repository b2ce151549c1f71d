# ==========================================================================
# port_buffers_lewes_rpl.tcl  Top port buffers at their ports
# ==========================================================================

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set count 0
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  set cells 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      incr cells
    }
  }
  if {$cells > 0} {
    buffer_port_net $net "port_[string map {[ _ ] {}} $name]"
    incr count
  }
}
utl::info FLW 90 "$count ports buffered"
