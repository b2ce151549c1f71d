# ==========================================================================
# eco_lewes_rpl.tcl  Top's second ECO on the routed database
# ==========================================================================

source flow/common.tcl
source flow/corners.tcl

# The first ECO's database, with the routed stage's extraction. Nets that
# the first ECO added fall back to placement estimates.
load_corner_checkpoint final 1 $build_dir/8_route.spef

# --------------------------------------------------------------------------
# Slew misses on partition pins
# --------------------------------------------------------------------------

# repair_design leaves the nets that a partition pin drives. u_link3's scan
# outputs leave its east edge and run 156 um west to the scan stages, where
# the partition's port buffer gave 475 ps of slew at SS (R18's first
# sign-off run). Each such net gets a port driver at the partition pin. The
# mode ports' case is lifted, as in the first ECO, so that the scan nets are
# timed.
unset_case_analysis [get_ports -quiet {scan_en scan_mode}]
tee -variable slew_report -quiet {report_check_types -max_slew -violators}

set pin_nets [dict create]
foreach line [split $slew_report \n] {
  if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] ne "NULL"
        && [[[$iterm getInst] getMaster] isBlock]} {
      dict set pin_nets [$net getName] $iterm
    }
  }
}
read_constraints $sdc_file

# Checkpoint of each net's pins, to find the nets to route again
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}

set signatures [dict create]
set existing [dict create]
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}
foreach inst [[block] getInsts] {
  dict set existing [$inst getName] [$inst getPlacementStatus]
}

# Removing the fill leaves the estimator with invalid nets (EST-0104), so
# the estimate is refreshed and the extraction read again
remove_fillers
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/8_route.spef
}
global_route -start_incremental

set index 0
dict for {name iterm} $pin_nets {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  insert_buffer -buffer_cell $::tech(port_driver) -net $name -buffer_name pin_buffer_$index \
    -location [list [um $x] [um $y]]
  incr index
}
utl::info FLW 150 "[dict size $pin_nets] partition-pin nets over the slew limit buffered"

# Only the new buffers move in legalization
foreach inst [[block] getInsts] {
  if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  } elseif {![dict exists $existing [$inst getName]]} {
    dpl::set_padding_inst $inst 1 1
  }
}
detailed_placement
foreach inst [[block] getInsts] {
  if {[dict exists $existing [$inst getName]] && [dict get $existing [$inst getName]] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# --------------------------------------------------------------------------
# Rerouting
# --------------------------------------------------------------------------

# The incremental router of the first ECO takes the trunk's fixed wires at
# the default width: in R18 it ran a rerouted net along a 0.096 um trunk
# wire on M6 and shorted the two. The trunk is therefore routed again here,
# with its rule, around the first ECO's wires.
set rerouted 0
set trunk_nets 0
foreach net [[block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set rule [$net getNonDefaultRule]
  set trunk [expr {$rule ne "NULL" && [$rule getName] eq "clock_trunk"}]
  set changed [expr {![dict exists $signatures [$net getName]]
                     || [dict get $signatures [$net getName]] ne [net_signature $net]}]
  if {($trunk || $changed) && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted [expr {$trunk || $changed}]
  incr trunk_nets $trunk
}

# Nets that stopped an earlier attempt with DRT-1231
set access_nets_file $build_dir/9_eco_fix.access_nets
set access_nets {}
if {[file exists $access_nets_file]} {
  set stream [open $access_nets_file r]
  set access_nets [lsort -unique [split [string trim [read $stream]] \n]]
  close $stream
}
foreach name $access_nets {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 153 "net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 151 "$rerouted nets to route again, $trunk_nets of them on the trunk rule, [llength $access_nets] for pin access"

global_route -end_incremental -congestion_report_file $report_dir/9_eco_fix.congestion.rpt

# As in the first ECO, a pin that the router finds no access point for
# (DRT-1231) stops the stage, and the next attempt takes its net's wires off
set route_command [list detailed_route -output_drc $report_dir/9_eco_fix.drc.rpt -droute_end_iter 64 -verbose 1]
if {[catch {tee -variable route_log $route_command} message]} {
  if {$message ne "DRT-1231"
      || ![regexp {Pin (\S+)/(\S+) does not have access point} $route_log -> inst_name pin_name]} {
    utl::error FLW 154 "detailed routing stopped with $message"
  }
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    utl::error FLW 155 "pin $inst_name/$pin_name of DRT-1231 is not in the database"
  }
  set stream [open $access_nets_file a]
  puts $stream [[[$inst findITerm $pin_name] getNet] getName]
  close $stream
  utl::error FLW 152 "no access point on $inst_name/$pin_name; its net is listed in $access_nets_file for the next attempt"
}

filler_placement $::tech(fill_cells)
global_connect
check_placement -verbose
check_supplies

write_db $build_dir/final.odb
write_def $build_dir/final.def
