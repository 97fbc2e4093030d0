source $::env(FLOW_DIR)/pnr_setup.tcl
source $::env(FLOW_DIR)/pnr_corners.tcl
source $::env(FLOW_DIR)/constraints.tcl

read_db $::env(INPUT)
read_kit_corners

# constraints on placement parasitics, so that the port budgets follow the tree
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_flow_constraints

# layers
# M1 carries the cells' own pins only. The top layer is the level's last signal layer.
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-$::env(TOP_LAYER) 0.25

# global route
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS)/5_1_congestion.rpt -verbose
write_db [file rootname $::env(OUTPUT)]_routed.odb
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner ss -fields {fanout capacitance slew} -digits 1

# slew and capacitance, then setup and hold on the routed estimate
# Repair buffers the long nets over the slices at points inside them, and the legalizer's
# default reach (27 um) stopped short of a slice's edge (DPL-0036, top run 7). The reach in
# microns, x then y, covers half a slice's width and height.
set legal_reach {110 70}
repair_design
global_route -start_incremental
detailed_placement -max_displacement $legal_reach
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
# A level that sets GRT_SETUP_SIZING_ONLY repairs setup here by Vt swaps, sizing, pin swaps
# and buffer removal only. On top run 13's clock tree (3,207 endpoints), the full move set
# ran the legalizer inside the repair, was stopped after two hours (top run 13), and in a
# verbose trial reached 100 iterations in about ten minutes, its worst slack moving between
# -88 and -163 ps. Without buffering and cloning, the repair left -84.0 ps and 397
# endpoints, and the stage took 29 minutes on four threads (top run 14).
set setup_moves {}
if {[info exists ::env(GRT_SETUP_SIZING_ONLY)] && $::env(GRT_SETUP_SIZING_ONLY)} {
  set setup_moves {-skip_buffering -skip_gate_cloning}
}
repair_timing -setup -repair_tns 100 -max_utilization 78 {*}$setup_moves

# hold on placement parasitics
# On the global-route estimate the top's hold repair, 3,843 endpoints, legalized after every
# batch of about 200 buffers and had not finished after 80 minutes (top run 8), so hold is
# repaired on the placement estimate, as at the clock tree. The ECO stage repairs
# hold again on extracted parasitics where it is enabled.
global_route -start_incremental
estimate_parasitics -placement
repair_timing -hold -hold_margin 12 -max_buffer_percent 30 -max_utilization 78

# slew and capacitance again, since the repairs above load nets that were clean
# The nets behind test_mode are constant under case analysis, which repair skips, while
# sign-off still checks their slew (top run 1: 0.93 ns behind the core reset's bypass).
unset_case_analysis [get_ports test_mode]
repair_design
detailed_placement -max_displacement $legal_reach
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_congestion_timing.rpt

# hold again on the routed estimate, where the level sets HOLD_ROUTED_MARGIN_PS
# At the top, the boundary paths from the slices into the egress met hold by 16 ps on the
# placement estimate and missed it by 11 ps on the routed one (top run 11), and by 25 ps
# once extracted (top run 1). A margin of 40 ps on the placement estimate instead ran out of
# buffers on the shift paths (RSZ-0060).
if {[info exists ::env(HOLD_ROUTED_MARGIN_PS)]} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_ROUTED_MARGIN_PS) -max_buffer_percent 30 -max_utilization 78
  detailed_placement -max_displacement $legal_reach
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_congestion_hold.rpt
}
check_placement -verbose

# antennas
repair_antennas
check_antennas

# timing on the global route
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner ss -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 > $::env(PATHS)
report_checks -path_delay min -corner ff -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 >> $::env(PATHS)
report_design_area

write_db $::env(OUTPUT)
