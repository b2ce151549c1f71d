# ==========================================================================
# eco_route.tcl  Detailed routing of an ECO, and its stop on pin access
# ==========================================================================

# The ECO's detailed_route works through the whole design again: track
# assignment over every guide, then repair of some 180 spacing markers on
# M1 and M2 in the first passes (R29). In those passes it has stopped on a
# pin that it finds no access point for (DRT-1231), on a net that the ECO
# did not touch and beside cells that it did not move (R29: the nearest
# changed cell 7.5 um from u_reg_port.rdata_q[30]/SI). Routing again in the
# same session restarts from the whole design, so the stage writes the net
# to a list and stops with FLW-0139; the next session takes the net's wires
# off before routing (make's ECO rule runs up to four sessions).

# Names in a list of earlier attempts
proc read_access_nets {path} {
  if {![file exists $path]} {
    return {}
  }
  set stream [open $path r]
  set names [lsort -unique [split [string trim [read $stream]] \n]]
  close $stream
  return $names
}

# A net by its name as the router or the list writes it, escaped or not
proc find_listed_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [[block] findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 133 "net $name is not in the database"
  }
  return $net
}

# Wires off the listed nets, which then route again; the count of nets
# whose wires came off. A rule, where given, goes on each net: as it stands
# on a net without one, and merged with the rule that a net already has
# (a clock net keeps the tree builder's widths and spacings, and takes the
# larger of the two on each layer). A listed net kept its tree rule alone
# in the call of 5338cee, and the router put it beside a trunk wire again
# in every attempt (FLW-0172 on clknet_0_u_reg_block.g_events[1].u_nak_gate.gated_clk).
proc take_off_listed_nets {names {rule ""}} {
  set count 0
  foreach name $names {
    set net [find_listed_net $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
    if {$rule eq ""} {
      continue
    }
    set old [$net getNonDefaultRule]
    if {$old eq "NULL"} {
      assign_ndr -ndr $rule -net [$net getName]
    } elseif {[$old getName] ne $rule && ![string match "*+$rule" [$old getName]]} {
      assign_ndr -ndr [merged_rule $old $rule] -net [$net getName]
    }
  }
  return $count
}

# A rule with, on each layer, the larger width and spacing of two rules;
# created once under both names
proc merged_rule {first second_name} {
  set name "[$first getName]+$second_name"
  if {[[block] findNonDefaultRule $name] ne "NULL"} {
    return $name
  }
  set second [[block] findNonDefaultRule $second_name]
  if {$second eq "NULL"} {
    utl::error FLW 175 "rule $second_name is not in the database"
  }
  set widths [dict create]
  set spacings [dict create]
  foreach tech_layer [[[ord::get_db] getTech] getLayers] {
    if {[$tech_layer getType] ne "ROUTING"} {
      continue
    }
    set layer [$tech_layer getName]
    foreach source [list $first $second] {
      set layer_rule [$source getLayerRule $tech_layer]
      if {$layer_rule eq "NULL"} {
        continue
      }
      foreach {values value} [list widths [$layer_rule getWidth] spacings [$layer_rule getSpacing]] {
        if {![dict exists [set $values] $layer] || [dict get [set $values] $layer] < $value} {
          dict set $values $layer $value
        }
      }
    }
  }
  set width_list {}
  set spacing_list {}
  dict for {layer value} $widths {
    lappend width_list $layer [um $value]
    lappend spacing_list $layer [um [dict get $spacings $layer]]
  }
  create_ndr -name $name -width $width_list -spacing $spacing_list
  utl::info FLW 176 "rule $name: widths $width_list, spacings $spacing_list"
  return $name
}

# detailed_route; on DRT-1231 the pin's net is added to the list and the
# stage stops
proc route_eco {drc_report access_nets_file} {
  set route_command [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1]
  if {![catch {tee -variable route_log $route_command} message]} {
    return
  }
  if {$message ne "DRT-1231"
      || ![regexp {Pin (\S+)/(\S+) does not have access point} $route_log -> inst_name pin_name]} {
    utl::error FLW 137 "detailed routing stopped with $message"
  }
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    utl::error FLW 138 "pin $inst_name/$pin_name of DRT-1231 is not in the database"
  }
  set stream [open $access_nets_file a]
  puts $stream [[[$inst findITerm $pin_name] getNet] getName]
  close $stream
  utl::error FLW 139 "no access point on $inst_name/$pin_name; its net is listed in $access_nets_file for the next attempt"
}

# Boxes of a net's wires on the trunk's layers, from odb's own shapes, which
# carry the rule's width. A via counts with its whole outline.
proc trunk_layer_boxes {net layers} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set names [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      } else {
        set names [list [[$shape getTechLayer] getName]]
      }
      foreach name $names {
        if {$name in $layers} {
          lappend boxes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  return $boxes
}

# Trunk boxes in bins of 10 um, so that each box of another net is compared
# with the trunk wires near it only. Returns the count of trunk-rule nets.
proc index_trunk_boxes {layers reach} {
  set ::trunk_layers $layers
  set ::bin [to_dbu 10]
  set ::trunk_bins [dict create]
  set nets 0
  foreach net [[block] getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net isSpecial] || $rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
      continue
    }
    incr nets
    foreach box [trunk_layer_boxes $net $layers] {
      lassign $box name x0 y0 x1 y1
      for {set bx [expr {($x0 - $reach) / $::bin}]} {$bx <= ($x1 + $reach) / $::bin} {incr bx} {
        for {set by [expr {($y0 - $reach) / $::bin}]} {$by <= ($y1 + $reach) / $::bin} {incr by} {
          dict lappend ::trunk_bins "$name,$bx,$by" $box
        }
      }
    }
  }
  return $nets
}

# A net is near when the gap between one of its boxes and a trunk box on the
# same layer is under gap, in both directions at once
proc near_trunk {net gap} {
  foreach box [trunk_layer_boxes $net $::trunk_layers] {
    lassign $box name x0 y0 x1 y1
    for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
      for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
        if {![dict exists $::trunk_bins "$name,$bx,$by"]} {
          continue
        }
        foreach trunk_box [dict get $::trunk_bins "$name,$bx,$by"] {
          lassign $trunk_box - tx0 ty0 tx1 ty1
          set gap_x [expr {max($tx0 - $x1, $x0 - $tx1)}]
          set gap_y [expr {max($ty0 - $y1, $y0 - $ty1)}]
          if {$gap_x < $gap && $gap_y < $gap} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# The clearance rule: the default width, and on M6 and M7 a spacing of
# 0.128 um from the router's reading of any wire. Since the router reads a
# trunk wire 0.032 um too narrow on each side, that keeps a net at least
# three tracks from a trunk wire's centre, 0.064 um clear of its real edge
# against the 0.072 um of the table; at two tracks they would be 0.064 um
# apart. A database that an ECO wrote already holds the rule.
proc trunk_clear_rule {} {
  if {[[block] findNonDefaultRule eco_trunk_clear] eq "NULL"} {
    create_ndr -name eco_trunk_clear -spacing {M6 0.128 M7 0.128} -width {M6 0.032 M7 0.032}
  }
}

# Every net that an ECO routes anew gets the clearance rule before routing,
# and with a reach above 0 so does every net with a wire on M6 or M7 within
# reach um of a trunk wire, which the router's repair passes may take up
# (they put _3452_ beside the trunk in R35 and in the first attempt of R38's
# second ECO). The rule on the neighbours makes the router take up their
# wires where they stand closer to another wire than the rule's spacing:
# at 2 um in the top's first ECO (trial R41) that was 168 nets, and its
# first pass reached 836 markers at 60% after 26 minutes, against 193 in
# R38, so the reach is 0 by default.
proc clear_trunk_neighbours {reach} {
  set trunk_nets [index_trunk_boxes {M6 M7} [to_dbu [expr {max($reach, 0.1)}]]]
  if {$trunk_nets == 0} {
    return
  }
  trunk_clear_rule
  set unrouted 0
  set near 0
  foreach net [[block] getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net isSpecial] || $rule ne "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    } elseif {$reach > 0 && [near_trunk $net [to_dbu $reach]]} {
      incr near
    } else {
      continue
    }
    assign_ndr -ndr eco_trunk_clear -net [$net getName]
  }
  utl::info FLW 174 "clearance rule on $unrouted nets to route and $near nets within $reach um of $trunk_nets trunk nets"
}

# Routing, fill, checks and the ECO's database, written before any
# extraction, which drops the router's patch wires. A check of the routes,
# where given, runs before the fill.
proc finish_eco {drc_report access_nets_file {route_check ""}} {
  global build_dir
  clear_trunk_neighbours [env_or ECO_TRUNK_REACH 0]
  route_eco $drc_report $access_nets_file
  if {$route_check ne ""} {
    {*}$route_check
  }
  filler_placement $::tech(fill_cells)
  global_connect
  check_placement -verbose
  check_supplies
  write_db $build_dir/final.odb
  write_def $build_dir/final.def
}
