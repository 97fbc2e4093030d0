source $::env(FLOW_DIR)/pnr_setup.tcl

read_db $::env(INPUT)
read_kit_liberty $::env(CORNER)

# constraints without the input drivers
# The top drives these pins with its own cells, so a driver here would be counted into every arc.
set ::writing_timing_views 1
set ::clock_tree_built 1

# test pins free
# The top reads one slice view a corner in both modes, so the slice's view keeps the arcs of
# scan_en and test_mode, and the top's case analysis of each mode picks what is timed.
if {[info exists ::env(TEST_PINS_FREE)]} {
  set ::scan_en_free 1
}
read_sdc $::env(SDC)
if {[info exists ::env(TEST_PINS_FREE)]} {
  unset_case_analysis [get_ports test_mode]
}
read_spef $::env(SPEF)
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name [file rootname [file tail $::env(LIB)]] -cell_name $::env(LEVEL) $::env(LIB)

if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
