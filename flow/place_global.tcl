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

# port buffers
buffer_ports

# a port's clock gate held beside its pin (PORT_CLOCK_GATE=port:clock_gate)
# fab_ready has about 90 ps from its pin to the enable of the fabric output clock gate, and
# the placer put the one gate between them 70 um from the clock gate (top run 28: -76.0 ps
# at global route). The port buffer, the enable's gate and the clock gate are held in a row
# inside the pin while the rest is placed, and legalized with the rest afterwards.
set held {}
if {[info exists ::env(PORT_CLOCK_GATE)]} {
  lassign [split $::env(PORT_CLOCK_GATE) :] port_name gate_name
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port_name]
  set clock_gate [$block findInst $gate_name]
  if {$bterm eq "NULL" || $clock_gate eq "NULL"} {
    utl::error FLW 320 "PORT_CLOCK_GATE: no port $port_name or no instance $gate_name"
  }
  set port_buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set enable_gate [[[[$clock_gate findITerm ENA] getNet] getFirstOutput] getInst]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found} {
    utl::error FLW 322 "PORT_CLOCK_GATE: port $port_name has no placed pin"
  }
  set core [$block getCoreArea]
  set step [expr {3 * $dbu}]
  set x [expr {min($pin_x, [$core xMax]) - $step}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $step)}]
  foreach inst [list $port_buffer $enable_gate $clock_gate] {
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    utl::info FLW 321 "held beside $port_name: [$inst getName] ([[$inst getMaster] getName])"
    set x [expr {$x - $step}]
  }
}

# timing-driven global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1
foreach inst $held {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# slew, capacitance and fanout
repair_design
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(OUTPUT)
