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
# whose wires came off. A rule, where given, goes on each net without one.
proc take_off_listed_nets {names {rule ""}} {
  set count 0
  foreach name $names {
    set net [find_listed_net $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
    if {$rule ne "" && [$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr $rule -net [$net getName]
    }
  }
  return $count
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

# Routing, fill, checks and the ECO's database, written before any
# extraction, which drops the router's patch wires. A check of the routes,
# where given, runs before the fill.
proc finish_eco {drc_report access_nets_file {route_check ""}} {
  global build_dir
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
