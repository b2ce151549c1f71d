# ==========================================================================
# port_buffers_lewes_rpl.tcl  Top port buffers at their ports
# ==========================================================================

# Every port but the supplies and the clock sources gets a buffer of the
# top's own at its pin. That includes the ports wired straight to a
# partition pin, whose buffer inside the partition belongs to the
# partition's port. buffer_ports passes over inputs held by case analysis
# (scan_mode, scan_en), so the ports are buffered one by one.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# The buffer starts centred on its pin, just inside the core edge, and
# legalization takes it to the nearest free sites of the strip's outer rows.
# An output's buffer drives the port alone, because some output drivers
# (reg_ack) also feed the top's own logic.
set master [[ord::get_db] findMaster $::tech(port_driver)]
set width  [$master getWidth]
set height [$master getHeight]
set core   [[block] getCoreArea]

set buffered {}
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }

  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax] - $width) / 2}]
  set y [expr {([$box yMin] + [$box yMax] - $height) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  set location [list [um $x] [um $y]]
  set buffer "port_[string map {[ _ ] {}} $name]"

  if {[$bterm getIoType] eq "OUTPUT"} {
    insert_buffer -buffer_cell $::tech(port_driver) -load_pins [get_ports $name] \
      -buffer_name $buffer -location $location
  } else {
    insert_buffer -buffer_cell $::tech(port_driver) -net [$net getName] \
      -buffer_name $buffer -location $location
  }
  lappend buffered $bterm
}

# Each buffered port must now see exactly its buffer
set stray {}
foreach bterm $buffered {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1 || [[[[lindex $iterms 0] getInst] getMaster] getName] ne $::tech(port_driver)} {
    lappend stray [$bterm getName]
  }
}
if {[llength $stray] > 0} {
  utl::error FLW 91 "[llength $stray] ports see more than their buffer, such as [lrange $stray 0 4]"
}
utl::info FLW 90 "[llength $buffered] ports buffered"
