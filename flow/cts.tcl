source $::env(FLOW_DIR)/pnr_setup.tcl
source $::env(FLOW_DIR)/pnr_corners.tcl
source $::env(FLOW_DIR)/constraints.tcl

read_db $::env(INPUT)
read_kit_corners
set block [ord::get_db_block]

set ::scan_en_free 1
read_sdc $::env(SDC)
cut_scan_setup
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# macro clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well ahead of the
# registers that they talk to. They are hung on the nearest leaf of the register tree instead.
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] ne $clock_net} {
    utl::error FLW 301 "[$inst getName] has no clk pin on the clock net"
  }
  $pin disconnect
  lappend macro_pins $pin
}
utl::info FLW 302 "[llength $macro_pins] macro clock pins taken off the tree"

proc is_register {master_name} {
  return [regexp {^SDF|^DFF} $master_name]
}

set dbu [$block getDbUnitsPerMicron]

# a clock net, and a placed clock buffer from one clock net to another
proc clock_net_create {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}
proc clock_buffer_create {master name feed_net out_net x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# west and east register groups (CLOCK_SPLIT_X_UM, off unless the level sets it)
# The tree builder centres the register tree on its sinks, which at the top lie mostly in
# the egress (1,422 of 1,757 free-running registers). The 335 west of the spine then hung
# on long branches, clocked up to 144 ps after the median at the tree (top run 11). With a
# root buffer at the centroid of each side, the builder makes a tree for each (top run 13).
# Lockup latches stay on the clock net with the clock gates. Put into the groups, they lay
# within 3 um of their leaf buffers, but the level's delay chain was no longer placed and
# global route read -102.6 ps and -33.1 ns against -84.1 ps and -14.1 ns (top run 14,
# clock tree trials); CLOCK_LOCKUP_REACH_UM below moves them instead.
if {[info exists ::env(CLOCK_SPLIT_X_UM)]} {
  set split_x [expr {int($::env(CLOCK_SPLIT_X_UM) * $dbu)}]
  set sides {west {} east {}}
  foreach pin [$clock_net getITerms] {
    set inst [$pin getInst]
    if {![is_register [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend sides [expr {$x < $split_x ? "west" : "east"}] $pin
  }
  set root_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  dict for {side pins} $sides {
    if {[llength $pins] == 0} {
      utl::error FLW 312 "no free-running register on the $side side of x = $::env(CLOCK_SPLIT_X_UM) um"
    }
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[$pin getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $pins]
    set net [clock_net_create clknet_root_$side]
    clock_buffer_create $root_master clkroot_$side $clock_net $net \
      [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    utl::info FLW 313 [format "%s registers: %d, root buffer at (%.1f, %.1f) um" $side $count \
      [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
  }
  detailed_placement
}

# clock tree
# The tree builder moves each clock gate to the middle of its registers and clones it for
# far groups, unless the gate is fixed: it moved the fabric output gate away from fab_ready
# and cloned it (-143.6 ps after the tree, top runs 29 and 30). A gate held beside its port
# is fixed while the tree is built.
set held_gate NULL
if {[info exists ::env(PORT_CLOCK_GATE)]} {
  set held_gate [[ord::get_db_block] findInst [lindex [split $::env(PORT_CLOCK_GATE) :] 1]]
  $held_gate setPlacementStatus FIRM
}
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load
if {$held_gate ne "NULL"} {
  $held_gate setPlacementStatus PLACED
}

# gates and macros onto the register tree
# The tree builder puts clock gates and macros on a shallow tree of their own, so gated
# registers and macros were clocked up to 250 ps ahead of the free-running registers. Each
# clock gate is moved to the net of the register tree whose arrival, plus the measured delay
# of the gate and its own subtree, comes nearest the registers' median latency. Each macro
# gets a buffer of its own at its clock pin, fed the same way.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# nets reached from a clock net through buffers, with their registers and clock gates
proc tree_walk {root} {
  set nets {}
  set registers {}
  set gates {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[is_register $master]} {
        lappend registers $inst
      } elseif {[regexp {^ICG} $master] && [[$pin getMTerm] getName] eq "CLK"} {
        lappend gates $inst
      }
    }
  }
  return [list $nets $registers $gates]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc median_latency {registers} {
  return [median [lmap inst $registers {pin_arrival $inst CLK}]]
}

lassign [tree_walk $clock_net] root_nets root_registers gates
set target [median_latency $root_registers]

# a hardened block whose own tree is deeper than this level's is fed from the clock port,
# and this level's whole tree is moved behind a chain of buffers to meet its registers
set block_latency 0.0
if {[info exists ::env(BLOCK_LATENCY_PS)]} {
  set block_latency $::env(BLOCK_LATENCY_PS)
}
set port_feed 80.0
set deficit [expr {$port_feed + $block_latency - $target}]

# every load of a clock net moved behind a chain of buffers at its first load
proc delay_chain {clock_net stages prefix} {
  set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set loads [$clock_net getITerms]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set tree_net [clock_net_create clknet_${prefix}_tree]
  foreach load $loads {
    $load disconnect
    $load connect $tree_net
  }
  set feed_net $clock_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    if {$stage == $stages - 1} {
      set next $tree_net
    } else {
      set next [clock_net_create clknet_${prefix}_delay_$stage]
    }
    clock_buffer_create $delay_master clkbuf_${prefix}_delay_$stage $feed_net $next $x $y
    set feed_net $next
  }
}

if {$block_latency > 0 && $deficit > 20.0} {
  set stages [expr {int(ceil($deficit / 23.0))}]
  delay_chain $clock_net $stages level
  estimate_parasitics -placement
  set target [median_latency $root_registers]
  utl::info FLW 309 [format "level tree delayed by %d buffers for a block latency of %.1f ps" \
    $stages $block_latency]
  lassign [tree_walk $clock_net] root_nets root_registers gates
}

# pclk tree as late as the clk tree
# In shift both clocks come from the tester in phase, and the configuration copies on clk take
# data from pclk registers. With the clk tree behind the level's delay chain, pclk arrived
# 377 ps earlier and those paths missed hold by up to 313 ps (top run 1).
set pclk_port [$block findBTerm pclk]
if {$block_latency > 0 && $pclk_port ne "NULL"} {
  set pclk_net [$pclk_port getNet]
  lassign [tree_walk $pclk_net] pclk_nets pclk_registers pclk_gates
  set pclk_latency [median_latency $pclk_registers]
  set pclk_deficit [expr {$target - $pclk_latency}]
  if {$pclk_deficit > 20.0} {
    set stages [expr {int(round($pclk_deficit / 23.0))}]
    delay_chain $pclk_net $stages pclk
    estimate_parasitics -placement
    utl::info FLW 311 [format "pclk tree delayed by %d buffers, median latency %.1f to %.1f ps against %.1f ps" \
      $stages $pclk_latency [median_latency $pclk_registers] $target]
  }
}

utl::info FLW 305 [format "%d free-running registers, median clock latency %.1f ps, %d clock gates" \
  [llength $root_registers] $target [llength $gates]]
set latency_file [open $::env(REPORTS)/clock_latency.txt w]
puts $latency_file [format "%.1f" $target]
close $latency_file

# candidate feeds: nets of the register tree, driven by a buffer
set feeds {}
foreach net $root_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[regexp {^clkbuf_macro} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend feeds [list $net [pin_arrival $inst [[$driver getMTerm] getName]] $x $y]
}
foreach pin [$clock_net getBTerms] {
  lassign [$pin getFirstPinLocation] found x y
  lappend feeds [list $clock_net 0.0 $x $y]
}

# nearest feed within reach whose arrival best matches the wanted one
proc best_feed {feeds wanted x y reach} {
  set best ""
  set best_error 1e12
  foreach feed $feeds {
    lassign $feed net arrival feed_x feed_y
    set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    if {$distance > $reach} {
      continue
    }
    set error [expr {abs($arrival - $wanted) + 0.2 * $distance / 1000.0}]
    if {$error < $best_error} {
      set best $feed
      set best_error $error
    }
  }
  return $best
}

# two passes, the second with the gates' delays measured where the first put them
# The reach is half the die's perimeter, and at least 150 um. With 150 um at the top, the
# egress output gate at the die's right edge found no feed early enough, and its registers
# were clocked 165 ps after the median (top run 7).
set die [$block getDieArea]
set reach [expr {max(150 * $dbu, ([$die dx] + [$die dy]) / 2)}]
utl::info FLW 310 [format "clock gates look for a feed within %.0f um" [expr {double($reach) / $dbu}]]
foreach pass {1 2} {
  set moved 0
  foreach gate $gates {
    lassign [tree_walk [[$gate findITerm GCLK] getNet]] gated_nets gated_registers gated_gates
    if {[llength $gated_registers] == 0} {
      continue
    }
    set gated_median [median_latency $gated_registers]
    if {$pass > 1 && abs($gated_median - $target) < 15.0} {
      continue
    }
    set inside [expr {$gated_median - [pin_arrival $gate CLK]}]
    lassign [$gate getLocation] x y
    set feed [best_feed $feeds [expr {$target - $inside}] $x $y $reach]
    if {$feed eq ""} {
      utl::warn FLW 306 "[$gate getName] has no register tree net within reach"
      continue
    }
    set pin [$gate findITerm CLK]
    $pin disconnect
    $pin connect [lindex $feed 0]
    incr moved
  }
  utl::info FLW 307 "pass $pass: $moved clock gates moved onto the register tree"
  estimate_parasitics -placement
}

# lockup latches onto a nearby net of the register tree (CLOCK_LOCKUP_REACH_UM, off unless
# the level sets it)
# The tree builder can hang a lockup latch on a net whose driver is far away: at the top,
# 25 of 33 hung on first-level nets about 92 um from their drivers, and read up to 185 ps of
# clock-pin slew at TT after routing (top run 14). A latch whose driver lies beyond the
# reach is moved to the net, driven within the reach, whose arrival comes nearest the
# registers' median latency; the tree itself stays as built. With 40 um on top run 13's
# placement, 26 latches moved and the farthest lay 38.8 um from its new driver; the stage
# ended at -86.6 ps setup, -30.1 ns TNS and -9.3 ps hold (top run 13: -79.3 ps, -27.3 ns,
# -9.3 ps), with the level's delay chain kept (top run 14, clock tree trials). No level
# sets it yet: it has not been routed.
if {[info exists ::env(CLOCK_LOCKUP_REACH_UM)]} {
  set lockup_reach [expr {$::env(CLOCK_LOCKUP_REACH_UM) * $dbu}]
  set moved 0
  set left 0
  foreach inst [$block getInsts] {
    if {![string match DLL* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL" || [lsearch -exact $root_nets $net] < 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $lockup_reach} {
      continue
    }
    set feed [best_feed $feeds $target $x $y $lockup_reach]
    if {$feed eq ""} {
      incr left
      continue
    }
    $pin disconnect
    $pin connect [lindex $feed 0]
    incr moved
  }
  utl::info FLW 314 "$moved lockup latches moved onto a register tree net within\
 $::env(CLOCK_LOCKUP_REACH_UM) um, $left without one"
  estimate_parasitics -placement
}

# A hardened block's registers sit its own tree's latency behind its clock pin, so the
# block is fed that much earlier (BLOCK_LATENCY_PS, the median register latency that the
# block's own tree step reported).
set db [ord::get_db]
set macro_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set buffer_delay 25.0
# Memories may be clocked ahead of the registers (MACRO_CLOCK_LEAD_PS). At the top, the egress
# memories' clock wires came out longer on the routed layout than on the placement estimate,
# and their inputs missed the 50 ps hold by up to 47 ps (top run 1).
set memory_lead 0.0
if {[info exists ::env(MACRO_CLOCK_LEAD_PS)]} {
  set memory_lead $::env(MACRO_CLOCK_LEAD_PS)
}
proc macro_wanted {pin wanted} {
  global block_latency memory_lead
  if {[[[$pin getInst] getMaster] getName] eq "vwc_slice"} {
    return [expr {$wanted - $block_latency}]
  }
  return [expr {$wanted - $memory_lead}]
}
set index 0
foreach pin $macro_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set wanted [macro_wanted $pin [expr {$target - $buffer_delay}]]
  set feed [best_feed $feeds $wanted $pin_x $pin_y [expr {400 * $dbu}]]
  if {$feed eq ""} {
    utl::error FLW 303 "[[$pin getInst] getName] has no register tree net within reach"
  }
  set net [clock_net_create clknet_macro_$index]
  set buffer [clock_buffer_create $macro_buffer clkbuf_macro_$index [lindex $feed 0] $net \
    $pin_x $pin_y]
  $pin connect $net
  utl::info FLW 304 [format "%s clk on %s from %s, arrival there %.1f ps" \
    [[$pin getInst] getName] [$buffer getName] [[lindex $feed 0] getName] [lindex $feed 1]]
  incr index
}

# second pass for the macros, with the delay of their own buffer and wire measured
estimate_parasitics -placement
foreach pin $macro_pins {
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  set arrival [pin_arrival [$pin getInst] clk]
  set wanted [macro_wanted $pin [expr {$target - ($arrival - [pin_arrival $buffer A])}]]
  lassign [$buffer getLocation] x y
  set feed [best_feed $feeds $wanted $x $y [expr {400 * $dbu}]]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $feed 0]
}

# buffers of the gates' former tree that now drive nothing
set removed 1
set removed_total 0
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  incr removed_total $removed
}
utl::info FLW 308 "$removed_total idle clock buffers removed"
global_connect
estimate_parasitics -placement
repair_clock_nets

# propagated clocks from here on
# The constraints are read again, so that the port budgets follow the tree's latency.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC)
cut_scan_setup
report_clock_skew
report_clock_latency -include_internal_latency

# legalized tree, before repair
detailed_placement
write_db [file rootname $::env(OUTPUT)]_tree.odb

# setup and hold repair at both corners
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 75
# The slice's scan inputs take about 9,500 hold buffers, 30% of its cells, so the cap is 40%.
repair_timing -hold -hold_margin 15 -max_buffer_percent 40 -max_utilization 75
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at SS and FF with the tree
estimate_parasitics -placement
report_worst_slack -max
report_tns

report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner ss -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 > $::env(PATHS)
report_checks -path_delay min -corner ff -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 >> $::env(PATHS)
report_design_area

write_db $::env(OUTPUT)
