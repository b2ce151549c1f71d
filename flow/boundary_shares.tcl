# ==========================================================================
# boundary_shares.tcl  The partition's own derate share at each input
# ==========================================================================

# write_timing_model sets the SDC's derates aside, so the setup and hold
# arcs of the partition's Liberty view are its underated timing from the pin
# to the register. The top's derates reach those arcs only as timing checks,
# which they leave alone. A path from the top into a partition therefore
# lacks the partition's own 5% on the part inside it: the late data path
# from the pin and the early clock path to the capturing register for setup,
# and the reverse for hold. This session measures that share at each input,
# as the worst slack from the pin with the partition's derates less the
# worst slack without them, for setup and for hold, at one corner.
# flow/boundary_lib.py adds the shares to the model's arcs, and the top's
# flow stages time the partitions with that view (Lewes-RPL Project Checks,
# section 7).

source flow/common.tcl

set corner      [env_or CORNER ss]
set source_db   [env_or BOUNDARY_DB $build_dir/final.odb]
set source_spef [env_or BOUNDARY_SPEF $build_dir/final.spef]
set model_sdc   [env_or MODEL_SDC $build_dir/handoff/rpl_link_model.sdc]
set out_file    $::env(SHARES_OUT)

read_db $source_db
read_libraries $corner
if {$source_spef ne "none"} {
  read_spef $source_spef
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints $model_sdc

# Inputs that are clock sources have no data arcs
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
if {[llength $inputs] == 0} {
  utl::error FLW 180 "no data inputs found"
}

# Each input is launched at the clock's edge with no clock path, since the
# top's registers launch it through a tree that the partition's does not
# share, so the partition's whole capture latency takes its derate. The
# SDC's port budgets count from the mean register's clock arrival, which
# would add that register's derate and a reconvergence credit against the
# capture, and leave the scan enable without a delay of its own.
set_input_delay 0 -clock [get_clocks core_clk] $inputs

# Worst slack from a pin to any endpoint inside the partition. Paths that end
# at an output port are the model's combinational arcs, which are cell
# delays at the top and take the top's derate there.
proc inside_slack {port side} {
  set worst ""
  foreach end [find_timing_paths -from $port -path_delay $side -sort_by_slack -group_path_count 50 \
                 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[$pin is_top_level_port]} {
      continue
    }
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slacks {inputs} {
  set result [dict create]
  foreach port $inputs {
    dict set result [get_full_name $port] [list [inside_slack $port max] [inside_slack $port min]]
  }
  return $result
}

set derated [slacks $inputs]
unset_timing_derate
set underated [slacks $inputs]

# One line per input with an endpoint inside: setup share, hold share (ps)
set stream [open $out_file.tmp w]
puts $stream "port,setup_share_ps,hold_share_ps"
set count 0
set worst_setup 0.0
set worst_hold 0.0
dict for {name values} $derated {
  lassign $values setup_derated hold_derated
  lassign [dict get $underated $name] setup_plain hold_plain
  if {$setup_derated eq "" && $hold_derated eq ""} {
    continue
  }
  if {($setup_derated eq "") != ($setup_plain eq "") || ($hold_derated eq "") != ($hold_plain eq "")} {
    utl::error FLW 181 "$name has paths inside with derates and none without, or the reverse"
  }
  set setup_share [expr {$setup_derated eq "" ? 0.0 : $setup_plain - $setup_derated}]
  set hold_share  [expr {$hold_derated eq "" ? 0.0 : $hold_plain - $hold_derated}]
  puts $stream [format "%s,%.3f,%.3f" $name $setup_share $hold_share]
  set worst_setup [expr {max($worst_setup, $setup_share)}]
  set worst_hold  [expr {max($worst_hold, $hold_share)}]
  incr count
}
close $stream
file rename -force $out_file.tmp $out_file
utl::info FLW 182 [format "%s: %d inputs, largest share %.1f ps setup, %.1f ps hold" \
                     $corner $count $worst_setup $worst_hold]
