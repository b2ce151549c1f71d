# ==========================================================================
# handoff_lewes_rpl.tcl  Routed top views, one corner a session
# ==========================================================================

source flow/common.tcl

# One corner a session: with several loaded, every timing view gets the
# slow corner's clock-to-output, which hides hold misses at the next level.
set corner      [env_or CORNER ss]
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# The partitions are read as the Liberty view of the same corner
read_db $build_dir/final.odb
read_libraries $corner
read_spef $build_dir/final.spef

# --------------------------------------------------------------------------
# Constraints for the model
# --------------------------------------------------------------------------

# write_timing_model counts a port's driving cell into every arc, so the
# model comes from the functional SDC without set_driving_cell. It also keeps
# the output load in the clock-to-output arcs and then adds the table's load
# on top (8 ps at SS on R07), so set_load goes too. Case analysis is left out
# so that the model also carries the scan arcs.
set model_sdc $handoff_dir/lewes_rpl_model_$corner.sdc
set stream [open $sdc_file r]
set kept {}
foreach line [split [read $stream] \n] {
  if {![regexp {^\s*(set_driving_cell|set_load|set_case_analysis)\M} $line]} {
    lappend kept $line
  }
}
close $stream
set stream [open $model_sdc w]
puts $stream [join $kept \n]
close $stream

set ::clock_tree_built 1
read_constraints $model_sdc

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

set lib_file $handoff_dir/lewes_rpl_$corner.lib
write_timing_model -library_name lewes_rpl_$corner -cell_name lewes_rpl $lib_file

# --------------------------------------------------------------------------
# Clock-tree paths
# --------------------------------------------------------------------------

# write_timing_model picks the earliest and latest register by their whole
# latency, the partitions' own tree included, but writes only the part up to
# the partition pin (247 ps as the latest at SS on R07, against 470 ps). The
# arcs are rewritten with the whole latency of report_clock_latency, taken
# without derates as every other arc of the model.
unset_timing_derate
set latency [dict create]
foreach clock [all_clocks] {
  set ports [get_full_name [get_property $clock sources]]
  tee -variable report -quiet [list report_clock_latency -clock $clock -include_internal_latency -digits 5]
  set edge ""
  foreach line [split $report \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set edge [expr {$from eq $to ? $from : ""}]
    } elseif {$edge ne "" && [regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> min max]} {
      foreach port $ports {
        dict set latency $port/$edge/min $min
        dict set latency $port/$edge/max $max
      }
    }
  }
}

set stream [open $lib_file r]
set lines [split [read $stream] \n]
close $stream
set pin ""
set kind ""
set table ""
set rewritten 0
set patched {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
    set kind ""
  } elseif {[regexp {timing_type : (min|max)_clock_tree_path} $line -> kind]} {
  } elseif {$kind ne "" && [regexp {timing_sense : (\w+)} $line -> sense] && $sense ne "positive_unate"} {
    utl::error FLW 160 "$pin has a $sense clock-tree path, which is not rewritten"
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
  } elseif {$kind ne "" && [regexp {^(\s*values\(")[^"]*("\);.*)$} $line -> head tail]} {
    if {![dict exists $latency $pin/$table/$kind]} {
      utl::error FLW 161 "no $table $kind latency of $pin"
    }
    set line $head[dict get $latency $pin/$table/$kind]$tail
    incr rewritten
  }
  lappend patched $line
}
if {$rewritten == 0} {
  utl::error FLW 162 "$lib_file holds no clock-tree path"
}
set stream [open $lib_file w]
puts -nonewline $stream [join $patched \n]
close $stream
utl::info FLW 163 "$rewritten clock-tree path values rewritten in $lib_file"

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/lewes_rpl.lef
  write_verilog $handoff_dir/final.v
}
