# ==========================================================================
# cell_dump.tcl  Instances of one database, with their cells and loads
# ==========================================================================
#
# Writes one line an instance: name, cell, area in um2, and the pins
# (instance/pin, or PORT:name) that its outputs drive, separated by spaces. The power breakdown reads a
# dump of each stage's checkpoint.

if {![info exists ::env(ODB)] || ![info exists ::env(OUT)]} {
  puts "Error: ODB and OUT must be set"
  exit 1
}
if {[catch {
  read_db $::env(ODB)
  set out [open $::env(OUT).tmp w]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set loads {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink isInputSignal]} {
          lappend loads "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
        }
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        lappend loads "PORT:[$bterm getName]"
      }
    }
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $out "[$inst getName]\t[$master getName]\t[format %.5f $area]\t[join $loads { }]"
  }
  close $out
  file rename -force $::env(OUT).tmp $::env(OUT)
} error]} {
  puts "Error: $error"
  exit 1
}
puts "DUMPED $::env(OUT)"
