# ==========================================================================
# calibrate_boundary.tcl  Slack at each partition input, flat or on the view
# ==========================================================================

# Run by flow/calibrate_boundary.py, one OpenSTA session a corner and form.
# FORM=flat reads the partition's netlist and parasitics in place of each
# copy, as the flat timing check does (Lewes-RPL Project Checks, section 6);
# FORM=view reads the partition's Liberty view (PARTITION_LIB). Each prints
# one line per partition copy and input:
#   SLACK <copy> <input> <setup slack> <hold slack>
# where a slack is the worst of the leaf pins that the input's net reaches
# inside the copy (flat) or of the view's own pin, and "none" where no
# constrained path passes.

foreach name {TECH_TCL CORNER FORM TOP_NETLIST TOP_SPEF SDC STUBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
source $::env(TECH_TCL)
set corner $::env(CORNER)
set form   $::env(FORM)

suppress_msg 1212
foreach lib [concat $::tech(libs_$corner) $::tech(macro_libs_rpl_link) $::tech(macro_libs_lewes_rpl)] {
  read_liberty $lib
}
# Fill, decap and tap cells have no Liberty, so they get empty modules
set stream [open $::env(STUBS) w]
foreach name [concat $::tech(tap_cell) $::tech(fill_cells)] {
  puts $stream "module $name ();\nendmodule"
}
close $stream
read_verilog $::env(STUBS)
if {$form eq "flat"} {
  read_verilog $::env(PARTITION_NETLIST)
} elseif {$form eq "view"} {
  read_liberty $::env(PARTITION_LIB)
} else {
  error "FORM must be flat or view, not $form"
}
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes lewes_rpl

read_spef $::env(TOP_SPEF)
set copies [get_cells -filter "ref_name == rpl_link" u_link*]
if {[llength $copies] == 0} {
  error "no partition copies found"
}
if {$form eq "flat"} {
  foreach cell $copies {
    read_spef -path [get_full_name $cell] $::env(PARTITION_SPEF)
  }
}

set clock_tree_built 1
read_sdc $::env(SDC)
# The partition's SRAM derates, which the top's constraints cannot name
if {$form eq "flat"} {
  set stream [open $::env(PARTITION_SDC) r]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
      eval $line
    }
  }
  close $stream
}

proc worst {values} {
  set result ""
  foreach value $values {
    if {$value ne "" && $value ne "INF" && $value ne "-INF" && ($result eq "" || $value < $result)} {
      set result $value
    }
  }
  return [expr {$result eq "" ? "none" : $result}]
}

# The partition's inputs, by the view's or the netlist's port names
set inputs {}
foreach port [get_pins -of_objects [lindex $copies 0] -filter "direction == input"] {
  lappend inputs [get_name $port]
}

foreach cell $copies {
  set copy [get_full_name $cell]
  foreach input $inputs {
    if {$form eq "view"} {
      set pins [get_pins $copy/$input]
    } else {
      set net [get_nets -quiet $copy/$input]
      set pins {}
      if {$net ne ""} {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
          if {![get_property $pin is_hierarchical]} {
            lappend pins $pin
          }
        }
      }
    }
    set setup {}
    set hold {}
    foreach pin $pins {
      lappend setup [get_property $pin slack_max]
      lappend hold [get_property $pin slack_min]
    }
    puts "SLACK $copy $input [worst $setup] [worst $hold]"
  }
}
