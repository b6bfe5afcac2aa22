source [file join [file dirname [info script]] capture.tcl]

# RTL TIE-OFFS
# The RTL ties scan_out low until the chains exist, so those tie cells go before stitching.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
}

# CHAINS
# Four chains of the core clock, stitched by placement.
set_dft_config -max_chains 4 -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
report_dft_config
execute_dft_plan
