source $::env(FLOW_DIR)/pnr_setup.tcl

read_db $::env(INPUT)
read_kit_liberty

# scan_en now reaches every flop, so it is left free for repair_design to buffer, and its
# paths are cut here: sign-off holds it at 0 in func and times it in shift.
set ::scan_en_free 1
read_sdc $::env(SDC)
set_false_path -from [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# legalize
detailed_placement
estimate_parasitics -placement

# setup repair
# Only the worst tenth of the failing endpoints is taken at this stage, to bound the run time.
repair_timing -setup -repair_tns 10 -max_utilization 70
detailed_placement
optimize_mirroring
check_placement -verbose

# setup at the slow corner, ideal clocks
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 > $::env(PATHS)
report_design_area

write_db $::env(OUTPUT)
