# ==========================================================================
# scan_replace.tcl  Scan flop swap and clock-gate test enables
# ==========================================================================

source flow/common.tcl
source flow/scan_stitch.tcl

read_db $build_dir/2_pdn.odb

set db [ord::get_db]

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 30 "net $name is missing"
  }
  return $net
}

set scan_enable [find_net scan_en]

# --------------------------------------------------------------------------
# Flop swap
# --------------------------------------------------------------------------

# Each DFFHQNxN becomes SDFHxN in place. dbInst swapMaster refuses masters
# with more pins, so the flop is rebuilt under its own name with its nets.
set scan_master {}
foreach flop $::tech(flop_cells) {
  regexp {^DFFHQN(x\d+)_(.*)$} $flop -> drive suffix
  dict set scan_master $flop SDFH${drive}_$suffix
}

set swapped 0
set without_twin {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $scan_master $master_name]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend without_twin $inst
    }
    continue
  }
  set name [$inst getName]
  set region [$inst getRegion]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create [block] [$db findMaster [dict get $scan_master $master_name]] $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $flop
  }
  incr swapped
}

# A storage cell without a scan twin must lie on a scan segment that the RTL
# writes from a scan_in port (flow/scan_stitch.tcl); stitching then puts the
# segment at the head of that port's chain.
set on_segments {}
foreach bterm [[block] getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> k]} {
    set on_segments [concat $on_segments [lindex [rtl_scan_segment $k] 0]]
  }
}
foreach inst $without_twin {
  if {$inst ni $on_segments} {
    utl::error FLW 31 "[$inst getName] is a [[$inst getMaster] getName], which has no scan twin and lies on no scan path of the RTL"
  }
}
utl::info FLW 32 "$swapped flops swapped for scan flops, [llength $on_segments] flops without a scan twin on the RTL's scan paths"

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

# The clock_gate wrapper brings its test enable out to scan_en. A gate whose
# SE is tied or left open would stop its registers' clock during shift.
set gates 0
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    utl::error FLW 33 "clock gate [$inst getName] has its SE on [expr {[$test_enable getNet] eq "NULL" ? "nothing" : [[$test_enable getNet] getName]}], not scan_en"
  }
  incr gates
}
utl::info FLW 34 "$gates clock gates enabled by scan_en"

global_connect
save_checkpoint 3_scan
