# ==========================================================================
# eco_lewes_rpl.tcl  Top's second ECO on the routed database
# ==========================================================================

source flow/common.tcl
source flow/corners.tcl
source flow/eco_route.tcl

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

# The clock sources, whose nets the tree builder leaves without a buffer
# from the port to its root
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set pin_nets [dict create]
set clock_port_pins [dict create]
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
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in $clock_ports} {
      dict set clock_port_pins $pin_name $bterm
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

# The tree builder puts the root of reg_clk's tree at the centre of its
# registers, 326 um east of the port, and the port's net reaches it with no
# buffer. Its slew then follows the layer that routing takes: within the
# limit on M6 (R32), 0.389 ns at SS on M4 (R35, clkbuf_0_reg_clk/A). Each
# load pin of a clock port's net over the slew limit gets a clock buffer
# halfway between the port and the pin, which then drives that pin alone,
# so that each half of the wire carries half the length.
set index 0
dict for {pin_name bterm} $clock_port_pins {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set port_box [$bterm getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {([$port_box xMin] + [$port_box xMax] + [$pin_box xMin] + [$pin_box xMax]) / 4}]
  set y [expr {([$port_box yMin] + [$port_box yMax] + [$pin_box yMin] + [$pin_box yMax]) / 4}]
  insert_buffer -buffer_cell $::tech(cts_root_buffer) -net [[$bterm getNet] getName] \
    -load_pins [get_pins $pin_name] -buffer_name clock_port_repeater_$index \
    -location [list [um $x] [um $y]]
  incr index
}
utl::info FLW 171 "[dict size $clock_port_pins] clock-port loads over the slew limit given a repeater"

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
# the default width: in R18 it ran a rerouted net on the next M6 track along
# a 0.096 um trunk wire, and the two touched. Routing the trunk again, as a
# first version of this stage did, moved the west branch 23 to 32 ps later
# and broke hold at u_link0 and u_link1 (R18). The trunk therefore keeps its
# wires, and every other net with a wire on M6 or M7 closer to a trunk wire
# than the wide wire's spacing (0.072 um, from the layer's spacing table) is
# routed again, as are the nets whose pins this stage changed.
set trunk_layers {M6 M7}
set wide_spacing [to_dbu 0.072]

set trunk_nets [index_trunk_boxes $trunk_layers $wide_spacing]
if {$trunk_nets == 0} {
  utl::error FLW 156 "no trunk-rule wires found on $trunk_layers"
}

# The nets to route again get the clearance rule (flow/eco_route.tcl)
trunk_clear_rule

set rerouted 0
set near 0
foreach net [[block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    continue
  }
  set changed [expr {![dict exists $signatures [$net getName]]
                     || [dict get $signatures [$net getName]] ne [net_signature $net]}]
  set close [expr {!$changed && [near_trunk $net $wide_spacing]}]
  if {$changed || $close} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$rule eq "NULL"} {
      assign_ndr -ndr eco_trunk_clear -net [$net getName]
    } elseif {![string match "*eco_trunk_clear" [$rule getName]]} {
      assign_ndr -ndr [merged_rule $rule eco_trunk_clear] -net [$net getName]
    }
    incr rerouted
    incr near $close
  }
}
utl::info FLW 157 "$trunk_nets trunk-rule nets kept on $trunk_layers; $near other nets closer than the wide spacing"

# Nets that stopped an earlier attempt with DRT-1231
set access_nets_file $build_dir/9_eco_fix.access_nets
set access_nets [read_access_nets $access_nets_file]
incr rerouted [take_off_listed_nets $access_nets eco_trunk_clear]
utl::info FLW 151 "$rerouted nets to route again, $near of them beside the trunk, [llength $access_nets] for pin access"

global_route -end_incremental -congestion_report_file $report_dir/9_eco_fix.congestion.rpt

# The router's repair passes take up and route again nets that this stage
# did not list. In R35 they began from 86 markers with no net listed, and
# left _3452_ 0.064 um from a trunk wire on M6, which sign-off's spacing
# check failed. After routing every net is measured against the trunk once
# more. Any net still too close is written to the list of the next attempt,
# which routes it under the clearance rule, and the stage stops with
# FLW-0172 before it writes its database (make's rule runs up to four
# sessions).
proc check_trunk_clearance {access_nets_file} {
  set close {}
  foreach net [[block] getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net isSpecial] || ($rule ne "NULL" && [$rule getName] eq "clock_trunk")} {
      continue
    }
    if {[near_trunk $net $::wide_spacing]} {
      lappend close [$net getName]
    }
  }
  if {[llength $close] == 0} {
    utl::info FLW 173 "no net closer to a trunk wire than the wide spacing after routing"
    return
  }
  set stream [open $access_nets_file a]
  foreach name $close {
    puts $stream $name
  }
  close $stream
  utl::error FLW 172 "[llength $close] nets closer to a trunk wire than the wide spacing after routing ([join [lrange $close 0 4] {, }]); listed in $access_nets_file for the next attempt"
}

# Routing, fill and the database, as in the first ECO (flow/eco_route.tcl)
finish_eco $report_dir/9_eco_fix.drc.rpt $access_nets_file [list check_trunk_clearance $access_nets_file]
