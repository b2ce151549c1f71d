# ==========================================================================
# floorplan_rpl_link.tcl  Partition outline, banks, rows, taps and pins
# ==========================================================================

source flow/common.tcl

read_physical_views
read_libraries
read_verilog $netlist
link_design rpl_link
set_dont_use $::tech(dont_use)

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The outline is fixed at RTL freeze: 54% of the frozen netlist's cell area at
# 1.2:1, in whole sites and row pairs, so that the top's floorplan does not
# move with each new partition netlist
set core_width  144.828
set core_height 120.960
set margin      1.08

set site ""
foreach lib [[ord::get_db] getLibs] {
  if {$site eq ""} {
    set site [$lib findSite $site_name]
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

set design_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set design_area [expr {$design_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::tech(make_tracks)

utl::info FLW 10 [format "design area %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $design_area $core_width $core_height [expr {100.0 * $design_area / ($core_width * $core_height)}]]

# --------------------------------------------------------------------------
# Replay buffer banks and metadata store
# --------------------------------------------------------------------------

# Every kit SRAM has its pins on its west edge. The west stack is mirrored
# (MY) so that both stacks face the spine.
set banks [insts_of_master fakeram7_64x256]
set metas [insts_of_master fakeram7_256x32]
if {[llength $banks] != 4 || [llength $metas] != 1} {
  utl::error FLW 11 "expected 4 fakeram7_64x256 and 1 fakeram7_256x32, found [llength $banks] and [llength $metas]"
}

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

set bank_master  [[lindex $banks 0] getMaster]
set bank_width   [um [$bank_master getWidth]]
set bank_height  [um [$bank_master getHeight]]
# Two rows between the banks of a stack, because a wire to the lowest pin of
# the upper bank otherwise comes within M4 spacing of the lower bank's outline
set stack_gap    [expr {2 * $row_height}]
set stack_height [expr {2 * $bank_height + $stack_gap}]
set stack_y0     [expr {$core_y0 + floor(($core_height - $stack_height) / 2 / $row_height) * $row_height}]

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

place_sram [lindex $banks 0] $core_x0 [expr {$stack_y0 + $bank_height + $stack_gap}] MY
place_sram [lindex $banks 1] $core_x0 $stack_y0 MY
place_sram [lindex $banks 2] [expr {$core_x1 - $bank_width}] [expr {$stack_y0 + $bank_height + $stack_gap}] R0
place_sram [lindex $banks 3] [expr {$core_x1 - $bank_width}] $stack_y0 R0

# Metadata store east of the spine's centre line, pins facing west into it
set meta        [lindex $metas 0]
set meta_height [um [[$meta getMaster] getHeight]]
set meta_x      [expr {round(($core_x0 + $core_x1) / 2 / $site_width) * $site_width}]
set meta_y      [expr {$core_y0 + floor(($core_height - $meta_height) / 2 / $row_height) * $row_height}]
place_sram $meta $meta_x $meta_y R0

# --------------------------------------------------------------------------
# Rows and taps
# --------------------------------------------------------------------------

# A halo of eight rows keeps cells off the SRAM edges, so that the router
# reaches every M4 pin. Taps every 25 um keep each cell within the kit's
# 30 um of a tap, also in the short rows beside the metadata store.
set halo 2.16

tapcell -distance 25 \
  -tapcell_master $::tech(tap_cell) \
  -endcap_master  $::tech(tap_cell) \
  -halo_width_x   $halo \
  -halo_width_y   $halo

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

set pin_depth 0.192

# Pins on tracks, spread evenly between two fractions of the edge
proc spread_pins {names side from to} {
  global die_width die_height pin_layer_h pin_layer_v pin_depth
  set count [llength $names]
  if {$count == 0} {
    utl::error FLW 12 "no ports for the $side edge between $from and $to"
  }
  if {$side in {north south}} {
    set layer $pin_layer_v
    set length $die_width
  } else {
    set layer $pin_layer_h
    set length $die_height
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid   [[block] findTrackGrid $tech_layer]
  if {$side in {north south}} {
    lassign [$grid getGridPatternX 0] origin lines step
  } else {
    lassign [$grid getGridPatternY 0] origin lines step
  }
  set pitch  [um $step]
  set offset [um $origin]
  set width  [um [$tech_layer getWidth]]
  set start  [expr {$from * $length}]
  set step   [expr {($to - $from) * $length / $count}]
  if {$step < 2 * $pitch} {
    utl::error FLW 13 "$count pins do not fit on the $side edge between $from and $to"
  }
  set i 0
  foreach name $names {
    set position [expr {$start + ($i + 0.5) * $step}]
    set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    set inset [expr {$pin_depth / 2}]
    switch $side {
      north { set location [list $position [expr {$die_height - $inset}]] }
      south { set location [list $position $inset] }
      west  { set location [list $inset $position] }
      east  { set location [list [expr {$die_width - $inset}] $position] }
    }
    set size [expr {$side in {north south} ? [list $width $pin_depth] : [list $pin_depth $width]}]
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
    incr i
  }
}

proc bits {pattern first last} {
  return [lrange [ports_of $pattern] $first $last]
}

# Fabric port: control at the centre, payload halves either side
spread_pins [bits fab_flit* 0 127] north 0.08 0.46
spread_pins [concat [ports_of fab_valid] [ports_of fab_ready] [ports_of fab_protocol*] [ports_of fab_vc*]] \
  north 0.46 0.54
spread_pins [bits fab_flit* 128 255] north 0.54 0.92

# South edge, west to east: configuration and status, transmit payload,
# transmit control, clock and reset, sideband, walker, transmit payload
spread_pins [concat [ports_of cfg_*] [ports_of sts_*] [ports_of link_id*]] south 0.04 0.12
spread_pins [bits adp_tx_flit* 0 127] south 0.12 0.42
spread_pins [concat [ports_of adp_tx_valid] [ports_of adp_tx_ready] [ports_of adp_tx_seq*] \
  [ports_of adp_tx_replay]] south 0.42 0.47
spread_pins [concat [ports_of core_rst_n] [ports_of scan_mode] [ports_of scan_en]] south 0.47 0.495
spread_pins [ports_of core_clk] south 0.495 0.505
spread_pins [ports_of adp_sb_*] south 0.505 0.56
spread_pins [ports_of walk_*] south 0.56 0.66
spread_pins [bits adp_tx_flit* 128 255] south 0.66 0.96

# Scan chains thread west to east through the partitions at the top, so chain
# k enters and leaves at one height, below the bank stacks
set scan_from [expr {($core_y0 + 1.0) / $die_height}]
set scan_to   [expr {($stack_y0 - $halo - 1.0) / $die_height}]
spread_pins [ports_of scan_in*]  west $scan_from $scan_to
spread_pins [ports_of scan_out*] east $scan_from $scan_to

set unplaced {}
foreach bterm [[block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 14 "ports without a place: $unplaced"
}

save_checkpoint 1_floorplan
tee -file $report_dir/1_floorplan.area.rpt {report_design_area}
save_layout_image $report_dir/1_floorplan.png
