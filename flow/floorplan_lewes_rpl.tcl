# ==========================================================================
# floorplan_lewes_rpl.tcl  Top outline, partitions, table column and pins
# ==========================================================================

source flow/common.tcl

read_physical_views
read_libraries
read_verilog $netlist
link_design lewes_rpl
set_dont_use $::tech(dont_use)

set site ""
foreach lib [[ord::get_db] getLibs] {
  if {$site eq ""} {
    set site [$lib findSite $site_name]
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# W_top = 4W + 24 + C + 2m and a height of W_top/4, from the partition's own
# size. The column holds an SRAM, its halo on both sides and the walker's
# table-side logic. The margin is 100 sites and 20 rows, so the core starts
# on the row grid.
set links [list]
foreach name {u_link0 u_link1 u_link2 u_link3} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "rpl_link"} {
    utl::error FLW 70 "partition $name is missing"
  }
  lappend links $inst
}
set link_master [[lindex $links 0] getMaster]
set link_width  [um [$link_master getWidth]]
set link_height [um [$link_master getHeight]]

set channel      12.0
set margin       5.4
set halo         2.16
set table_logic  8.0
set rule_table   [lindex [insts_of_master fakeram_256x64] 0]
set context_table [lindex [insts_of_master fakeram7_128x64] 0]
if {$rule_table eq "" || $context_table eq ""} {
  utl::error FLW 71 "the rule and context SRAMs are missing"
}
set table_width  [um [[$rule_table getMaster] getWidth]]
set column_width [expr {ceil(($table_width + 2 * $halo + $table_logic) / $site_width) * $site_width}]

set die_width  [expr {4 * $link_width + 2 * $channel + $column_width + 2 * $margin}]
set die_height [expr {round($die_width / 4 / $row_height) * $row_height}]
set core_x0    $margin
set core_y0    $margin
set core_x1    [expr {$die_width - $margin}]
set core_y1    [expr {$die_height - $margin}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::tech(make_tracks)

# The core snaps to whole sites
set core [[block] getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# --------------------------------------------------------------------------
# Strips
# --------------------------------------------------------------------------

# The fabric port buffers need rows between the partitions and the north
# core edge. A partition's origin must lie on the row grid and on the M4 and
# M5 track grid, which meet every 2.16 um, and the rows' cut takes the first
# 2.16 um above it. The north strip is the cut and two rows, rounded up to
# that step, and the south strip gives up the same height.
set track_step  0.048
set common_step 2.16
set north_strip [expr {ceil(($halo + 2 * $row_height) / $common_step - 1e-6) * $common_step}]
set north_rows  [expr {int(($north_strip - $halo) / $row_height + 1e-6)}]
set south_strip [expr {$core_y1 - $core_y0 - $link_height - $north_strip}]

utl::info FLW 72 [format "top %.3f x %.3f um, partition %.3f x %.3f um, column %.3f um" \
  $die_width $die_height $link_width $link_height $column_width]
utl::info FLW 69 [format "strips %.3f um south and %.3f um north, %d rows north of the cut" \
  $south_strip $north_strip $north_rows]
if {$north_rows < 2} {
  utl::error FLW 78 "the north strip holds $north_rows rows above the partitions' cut, not 2"
}
if {$south_strip < 20.0} {
  utl::error FLW 73 "the strip under the partitions is only $south_strip um high"
}

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------

# Partitions go on the M4 and M5 track grids, so their pins line up with
# the top's tracks, and each gap is rounded down to keep the channels
# within 12 um.
proc on_tracks {value} {
  global track_step
  return [expr {floor($value / $track_step + 1e-6) * $track_step}]
}

set link_y [on_tracks [expr {$core_y1 - $north_strip - $link_height}]]
set link_rows [expr {($link_y - $core_y0) / $row_height}]
if {abs($link_rows - round($link_rows)) > 1e-6} {
  utl::error FLW 79 [format "the partitions at y %.3f um are off the row grid" $link_y]
}
set link_x [list \
  [on_tracks [expr {$core_x0 + $track_step}]] \
  [on_tracks [expr {$core_x0 + $link_width + $channel}]] \
  [on_tracks [expr {$core_x0 + 2 * $link_width + $channel + $column_width}]] \
  [on_tracks [expr {$core_x0 + 3 * $link_width + 2 * $channel + $column_width}]]]
if {[lindex $link_x 3] + $link_width > $core_x1} {
  lset link_x 3 [on_tracks [expr {$core_x1 - $link_width}]]
}

foreach inst $links x $link_x {
  place_macro -macro_name [$inst getName] -location [list $x $link_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Table column
# --------------------------------------------------------------------------

# The rule and context SRAMs stand unrotated against the column's east side
# with their pins, all on their west edge, facing the table-side logic. The
# context SRAM is nearest the strip, since the walker reads it first.
set column_x0 [expr {[lindex $link_x 1] + $link_width}]
set column_x1 [lindex $link_x 2]
set table_x   [expr {floor(($column_x1 - $halo - $table_width) / $site_width) * $site_width}]
set context_y [expr {ceil(($link_y + $halo) / $row_height) * $row_height}]
set rule_y    [expr {$context_y + [um [[$context_table getMaster] getHeight]] + 2 * $halo}]
set rule_y    [expr {ceil($rule_y / $row_height) * $row_height}]

foreach {inst y} [list $context_table $context_y $rule_table $rule_y] {
  place_macro -macro_name [$inst getName] -location [list $table_x $y] -orientation R0
  $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Rows and taps
# --------------------------------------------------------------------------

cut_rows -halo_width_x $halo -halo_width_y $halo

# The channels between u_link0 and u_link1, and u_link2 and u_link3, stay
# plain: their row pieces are removed before the taps go in.
set plain {}
foreach {west east} {0 1 2 3} {
  lappend plain [list [expr {[lindex $link_x $west] + $link_width}] [lindex $link_x $east]]
}
foreach row [[block] getRows] {
  set box [$row getBBox]
  foreach span $plain {
    lassign $span x0 x1
    if {[um [$box xMin]] >= $x0 - $halo - 0.01 && [um [$box xMax]] <= $x1 + $halo + 0.01 &&
        [um [$box yMin]] >= $link_y - $halo - 0.01} {
      odb::dbRow_destroy $row
      break
    }
  }
}

tapcell -distance 25 \
  -tapcell_master $::tech(tap_cell) \
  -endcap_master  $::tech(tap_cell) \
  -halo_width_x   $halo \
  -halo_width_y   $halo

# --------------------------------------------------------------------------
# Register end of the strip
# --------------------------------------------------------------------------

# The register port's and register block's registers are held to the strip's
# west end, under u_link0 and beside the register pins. Their logic follows
# by connectivity, and other cells may share the region.
set register_x1 [expr {[lindex $link_x 0] + $link_width}]
set register_y1 [expr {$link_y - $halo}]
set region [odb::dbRegion_create [block] register_end]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [to_dbu $core_x0] [to_dbu $core_y0] [to_dbu $register_x1] [to_dbu $register_y1]

set members 0
foreach inst [[block] getInsts] {
  if {[regexp {^u_reg_(port|block)\.} [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
    $region addInst $inst
    incr members
  }
}
if {$members == 0} {
  utl::error FLW 76 "no register of u_reg_port or u_reg_block found for the strip's west end"
}
utl::info FLW 77 "$members registers held to the strip's west end"

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

set pin_depth 0.192

# A pin's location is its centre, half its depth inside the die edge
proc place_port {name side position} {
  global pin_depth die_width die_height pin_layer_h pin_layer_v
  set inset [expr {$pin_depth / 2}]
  switch $side {
    north { set location [list $position [expr {$die_height - $inset}]] }
    south { set location [list $position $inset] }
    west  { set location [list $inset $position] }
  }
  set layer [expr {$side eq "west" ? $pin_layer_h : $pin_layer_v}]
  set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set size  [expr {$side eq "west" ? [list $pin_depth $width] : [list $width $pin_depth]}]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
    -force_to_die_boundary -placed_status
}

# Fabric and adapter ports of link N sit straight above and below the
# partition's own pins of the same name.
foreach inst $links n {0 1 2 3} {
  lassign [$inst getOrigin] origin_x origin_y
  foreach mterm [$link_master getMTerms] {
    set pin [$mterm getName]
    if {![regexp {^(fab|adp)_(.*)$} $pin -> interface rest]} {
      continue
    }
    set box [$mterm getBBox]
    set x [um [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]]
    set port "${interface}${n}_$rest"
    if {[[block] findBTerm $port] eq "NULL"} {
      utl::error FLW 74 "no top port $port for partition pin $pin"
    }
    place_port $port [expr {$interface eq "fab" ? "north" : "south"}] $x
  }
}

# Clock and reset at the south-west corner, on the south edge
set corner_x [expr {$core_x0 + 0.5}]
place_port core_clk   south $corner_x
place_port core_rst_n south [expr {$corner_x + 1.0}]

# Register port low on the west edge beside its logic at the strip's west
# end, test ports above it at the height of the partitions' scan pins
proc spread_west {names from to} {
  global pin_layer_h
  set grid [[block] findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_h]]
  lassign [$grid getGridPatternY 0] origin lines pitch
  set origin [um $origin]
  set pitch [um $pitch]
  set step [expr {($to - $from) / [llength $names]}]
  set i 0
  foreach name $names {
    set y [expr {$from + ($i + 0.5) * $step}]
    place_port $name west [expr {$origin + round(($y - $origin) / $pitch) * $pitch}]
    incr i
  }
}

set register_ports [concat [ports_of reg_clk] [ports_of reg_rst_n] [ports_of reg_req] [ports_of reg_write] \
  [ports_of reg_addr*] [ports_of reg_wdata*] [ports_of reg_ack] [ports_of reg_rdata*] [ports_of reg_irq]]
spread_west $register_ports [expr {$core_y0 + 1.0}] [expr {$link_y - 1.0}]

set test_ports [concat [ports_of scan_mode] [ports_of scan_en] [ports_of scan_in*] [ports_of scan_out*]]
spread_west $test_ports [expr {$link_y + 1.0}] [expr {$link_y + 14.0}]

set unplaced {}
foreach bterm [[block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 75 "ports without a place: $unplaced"
}

save_checkpoint 1_floorplan
tee -file $report_dir/1_floorplan.area.rpt report_design_area
save_layout_image $report_dir/1_floorplan.png
