source [file join [file dirname [info script]] common.tcl]

# EXTRACTION AS SIGN-OFF
# The place-and-route tool's own extraction reads the gated clock nets'
# capacitance a little apart from OpenROAD's, which sign-off runs, and hold at
# the SRAM pins read 1.2 ps better for it in release 1.1. The ECO is judged on
# OpenROAD's extraction with sign-off's via resistances, in ohms per cut.
set folder $::env(BUILD_DIR)/route
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $folder/$top.def
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $folder/$top.spef

# TIMING
# The hold session times the first extraction itself, so only the last one is
# reported here.
if {![info exists ::env(ECO_REPORT)]} {
  exit
}
set ::clock_tree_built 1
define_corners slow fast
foreach lib $::env(SLOW_LAYOUT_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LAYOUT_LIBS) {
  read_liberty -corner fast $lib
}
read_constraints $::env(SDC_FILE)
read_spef -corner slow $folder/$top.spef
read_spef -corner fast $folder/$top.spef

set reports $folder/reports
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/hold_extracted.txt
report_checks -path_delay min -scenes fast -to [get_cells -hierarchical *u_ram] -group_path_count 10 -digits 3 \
  > $reports/hold_sram_extracted.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $reports/setup_extracted.txt
set summary [open $reports/extracted.txt w]
puts $summary "# written by flow/eco_extract.tcl"
foreach line [list \
  [format "extracted_setup_wns_slow_ps %.1f" [worst_slack -max -scene slow]] \
  [format "extracted_hold_wns_fast_ps %.1f" [worst_slack -min -scene fast]] \
  [format "extracted_hold_wns_slow_ps %.1f" [worst_slack -min -scene slow]]] {
  puts $line
  puts $summary $line
}
close $summary
