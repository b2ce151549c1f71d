# ==========================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ==========================================================================

# --------------------------------------------------------------------------
# Netlist edits
# --------------------------------------------------------------------------

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 40 "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 41 "port $name is missing"
  }
  return [$bterm getNet]
}

proc add_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 42 "cell $master_name is missing"
  }
  set inst [odb::dbInst_create [block] $master $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A port that the RTL ties low gets a net of its own, and the tie cells and
# buffers that then drive nothing are removed.
proc free_output_port {name} {
  set bterm [[block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  if {[$old getName] eq $name} {
    $old rename "${name}_tied"
  }
  set net [odb::dbNet_create [block] $name]
  $bterm connect $net
  remove_dead_drivers $old
  return $net
}

proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_drivers $input
  }
}

# --------------------------------------------------------------------------
# Synchronizer first stages
# --------------------------------------------------------------------------

# The sync_bit and reset_sync wrappers name their first register stage1. Its
# flop drives that net directly or through one inverter.
proc synchronizer_first_stages {} {
  set stages {}
  foreach net [[block] getNets] {
    if {![string match *stage1 [$net getName]]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && ![string match SDF* [[$driver getMaster] getName]]} {
      set input [[$driver findITerm A] getNet]
      set driver ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
    }
    if {$driver eq "" || ![string match SDF* [[$driver getMaster] getName]]} {
      utl::error FLW 43 "no flop found behind synchronizer net [$net getName]"
    }
    lappend stages $driver
  }
  return $stages
}

# --------------------------------------------------------------------------
# Scan paths written in the RTL
# --------------------------------------------------------------------------

# Input pins that a net reaches, through buffers, each with the number of
# inverters passed on the way
proc loads_through_inverters {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item current inversions
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inversions + [string match INV* $master]}]]
        }
      } else {
        lappend found [list $iterm $inversions]
      }
    }
  }
  return $found
}

proc is_scan_enable {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "scan_en"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The kit has no scan flop with an asynchronous input, so the RTL writes the
# scan path of such flops itself: scan_in[k] enters the first through an AND
# with scan_en before D, and each further flop of the segment takes the one
# before it on D. Returns the segment's flops, the net that continues the
# chain (the last flop's QN) and each flop's inversion count, or an empty
# segment with the port's net where the port reaches no standard cell.
proc rtl_scan_segment {k} {
  set port_net [port_net "scan_in\[$k\]"]
  if {$port_net eq "NULL"} {
    return [list {} $port_net {}]
  }
  set loads [loads_through_inverters $port_net]
  set cell_loads 0
  foreach load $loads {
    if {![[[[lindex $load 0] getInst] getMaster] isBlock]} {
      incr cell_loads
    }
  }
  if {$cell_loads == 0} {
    # No load, or a partition's scan input
    return [list {} $port_net {}]
  }
  if {[llength $loads] != 1} {
    utl::error FLW 46 "scan_in\[$k\] drives [llength $loads] pins; an RTL scan path takes it to one gate"
  }
  lassign [lindex $loads 0] pin inversions
  set gate [$pin getInst]
  if {$inversions != 0 || ![string match AND2* [[$gate getMaster] getName]]} {
    utl::error FLW 47 "scan_in\[$k\] reaches [$gate getName], not an AND with scan_en"
  }
  set other [$gate findITerm [expr {[[$pin getMTerm] getName] eq "A" ? "B" : "A"}]]
  if {![is_scan_enable [$other getNet]]} {
    utl::error FLW 47 "scan_in\[$k\] reaches [$gate getName], not an AND with scan_en"
  }
  set net [[$gate findITerm Y] getNet]
  set flops {}
  set inversion_counts {}
  while 1 {
    set loads [loads_through_inverters $net]
    set d_pins {}
    foreach load $loads {
      lassign $load iterm inversions
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "D" && [regexp {^(DFF|DHL|DLL)} $master]} {
        lappend d_pins $load
      }
    }
    if {[llength $flops] == 0 && ([llength $loads] != 1 || [llength $d_pins] != 1 || [lindex $d_pins 0 1] != 0)} {
      utl::error FLW 48 "the scan AND of scan_in\[$k\] does not drive one flop's D alone, without inversion"
    }
    if {[llength $d_pins] == 0} {
      break
    }
    if {[llength $d_pins] > 1} {
      utl::error FLW 48 "[[lindex $flops end] getName] drives the D of [llength $d_pins] flops without scan"
    }
    lassign [lindex $d_pins 0] iterm inversions
    if {[llength $flops] > 0} {
      # The flop before drives its follower from QN
      lset inversion_counts end [expr {$inversions + 1}]
    }
    set flop [$iterm getInst]
    if {$flop in $flops} {
      utl::error FLW 48 "the scan segment of scan_in\[$k\] loops at [$flop getName]"
    }
    lappend flops $flop
    lappend inversion_counts 1
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 48 "[$flop getName] has no QN net to continue chain $k"
    }
  }
  return [list $flops $net $inversion_counts]
}

# --------------------------------------------------------------------------
# Chain order
# --------------------------------------------------------------------------

# Flops are split into horizontal bands of equal count, one a chain, and
# each band is walked west to east in columns, up and down in turn.
proc order_chains {flops chain_count column_width} {
  set located {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    lappend located [list $flop $x $y]
  }
  set located [lsort -real -index 2 $located]
  set total [llength $located]
  set chains {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $total / $chain_count}]
    set last  [expr {($k + 1) * $total / $chain_count - 1}]
    set band {}
    foreach item [lrange $located $first $last] {
      lassign $item flop x y
      set column [expr {int(floor($x / $column_width))}]
      set key [expr {$column % 2 == 0 ? $y : -$y}]
      lappend band [list $flop $column $key]
    }
    # lsort is a merge sort, so the column sort keeps the serpentine order
    set band [lsort -real -index 2 $band]
    set band [lsort -integer -index 1 $band]
    set chain {}
    foreach item $band {
      lappend chain [lindex $item 0]
    }
    lappend chains $chain
  }
  return $chains
}

# A chain never ends on a synchronizer's first stage, because the scan
# output gate would then be a second load on the crossing.
proc keep_synchronizers_inside {chain stages} {
  set length [llength $chain]
  if {$length > 1 && [lindex $chain end] in $stages} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }
  if {[lindex $chain end] in $stages} {
    utl::error FLW 44 "chain ends on synchronizer flop [[lindex $chain end] getName]"
  }
  return $chain
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

# SDFH has only QN, so every flop inverts the shifted bit. The last flop
# reaches scan_out through an AND with scan_mode, so the port is 0 in func.
# The chain starts at scan_in[k], or at the net that an RTL scan segment
# gives.
proc stitch_chain {k chain and_cell {previous ""}} {
  if {$previous eq ""} {
    set previous [port_net "scan_in\[$k\]"]
  }
  foreach flop $chain {
    connect_pin $flop SI $previous
    set previous [output_net $flop QN]
  }
  lassign [inst_center [lindex $chain end]] x y
  end_chain $k $previous $and_cell $x $y
}

proc end_chain {k last_net and_cell x y} {
  set out_net [free_output_port "scan_out\[$k\]"]
  set gate [add_cell $and_cell "scan_out_gate_$k" $x $y]
  connect_pin $gate A $last_net
  connect_pin $gate B [port_net scan_mode]
  connect_pin $gate Y $out_net
}

# A partition chain ends on a lockup latch, transparent while the
# partition's clock is low, so that the next partition's first flop
# captures half a cycle after this chain's last flop launched, whatever the
# skew between the two trees.
proc stitch_chain_with_lockup {k chain and_cell lockup_cell clock_net} {
  set previous [port_net "scan_in\[$k\]"]
  foreach flop $chain {
    connect_pin $flop SI $previous
    set previous [output_net $flop QN]
  }
  lassign [inst_center [lindex $chain end]] x y
  set latch [add_cell $lockup_cell "scan_lockup_$k" $x $y]
  connect_pin $latch D $previous
  connect_pin $latch CLK $clock_net
  set through [odb::dbNet_create [block] "scan_lockup_${k}_q"]
  connect_pin $latch Q $through
  end_chain $k $through $and_cell $x $y
  return $latch
}

proc write_chain_file {path rows} {
  set stream [open $path w]
  puts $stream "chain,position,kind,instance,cell,length,inverting"
  foreach row $rows {
    puts $stream [join $row ,]
  }
  close $stream
}

proc flop_rows {k chain start} {
  set rows {}
  set position $start
  foreach flop $chain {
    lappend rows [list $k $position flop [string map {\\ {}} [$flop getName]] [[$flop getMaster] getName] 1 1]
    incr position
  }
  return $rows
}

# --------------------------------------------------------------------------
# Clock domains
# --------------------------------------------------------------------------

# The port that clocks a flop, traced back through buffers, inverters and
# clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 45 "no clock port found for [$inst getName]"
}
