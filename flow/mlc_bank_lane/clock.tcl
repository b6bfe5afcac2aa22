# TREE SETTINGS
# The stage reads these after this hook. The Liberty fanout limit of 8 binds the tree too, so
# leaf clusters stay at 8 sinks, within 50 um (60 um left one register at 0.203 ns of clock slew at the
# slow corner in run 07). The trunk is buffered every 200 um, because at 100 um the run
# from the east clock pin across the partition added 0.6 ns of insertion delay.
set ::env(CTS_CLUSTER_SIZE) 8
set ::env(CTS_CLUSTER_DIAMETER) 50
set ::env(CTS_BUF_DISTANCE) 200

# SRAM CLOCK PINS
# The SRAMs must be clocked about 0.9 ns ahead of the registers at the slow corner, to cover
# A_DIN hold and to give the read stage time. Their clock pins leave the net here, so the tree
# is built for the registers alone, and sram_clock.tcl gives them their own branch afterwards.
set ::sram_clock_pins {}
set ::sram_clock_root ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set ::sram_clock_root [$net getName]
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
if {[llength $::sram_clock_pins] != 4} {
  error "expected four SRAM clock pins, found $::sram_clock_pins"
}
puts "SRAM clock pins off $::sram_clock_root until the tree is built: $::sram_clock_pins"
