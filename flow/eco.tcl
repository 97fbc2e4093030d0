# ECO, second session: repairs on the extracted routed layout, then incremental routing
# The routed database is timed at SS and FF on the parasitics that the first session
# extracted. The clock drivers that it listed are upsized, slew and capacitance are
# repaired with a margin, then setup and hold. Unchanged cells are locked while the new
# and resized ones are legalized, and only the nets whose pins changed are routed again.
source $::env(FLOW_DIR)/pnr_setup.tcl
source $::env(FLOW_DIR)/pnr_corners.tcl
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/names.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
read_kit_corners
rename_net_named_instances $block
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
# The parasitics come before the constraints: the constraints time the ports from the
# register whose clock arrives nearest the mean, and choose it when they are read. Read
# before the parasitics, they chose on pin loads alone. In top run 17 that chose
# u_egress.pair_word[273], 41 ps ahead of the mean at FF on the extraction (sign-off chose
# a register at the mean), and the next round read a hold miss of 39.4 ps from fab_ready
# into the fabric output registers that only the early reference made.
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)
read_flow_constraints

proc report_state {label} {
  utl::info FLW 710 "timing $label"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance
}
report_state "before the ECO"

# placement and connections before the edits
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
  }
  return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set nets_before [$net getName] [net_signature $net]
}

global_route -start_incremental

# clock drivers and lockup latches from the first session
set db [ord::get_db]
set list [open $::env(ECO_CLOCK)]
set upsized 0
set moved 0
foreach line [split [read $list] "\n"] {
  # names keep their escapes, so the line is split as text, not read as a list
  if {[regexp {^lockup (\S+) (\S+)$} $line all name net_name]} {
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      utl::error FLW 726 "lockup $name or clock net $net_name not found"
    }
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $net
    incr moved
    continue
  }
  if {![regexp {^(\S+) (\S+)$} $line all name master]} {
    continue
  }
  set inst [$block findInst $name]
  set new [$db findMaster $master]
  if {$inst eq "NULL" || $new eq "NULL"} {
    utl::error FLW 711 "clock driver $name or master $master not found"
  }
  $inst swapMaster $new
  incr upsized
}
close $list
utl::info FLW 712 "$upsized clock drivers upsized, $moved lockup latches moved"

# useful skew at one clock pin (ECO_CLOCK_DELAY, pin:buffers:cell, set by a level)
# Buffers are chained in front of the pin where its registers capture from ports that are
# timed from the mean latency while the tree clocks them early. Their new nets are clock nets.
# A later round adds only the buffers that an earlier one did not place.
if {[info exists ::env(ECO_CLOCK_DELAY)]} {
  lassign [split $::env(ECO_CLOCK_DELAY) :] pin_name stages master
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1 || [llength [get_lib_cells -quiet */$master]] == 0} {
    utl::error FLW 727 "clock delay: pin $pin_name or cell $master not found"
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set placed [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco_skew_*]]
  for {set stage [expr {$placed + 1}]} {$stage <= $stages} {incr stage} {
    insert_buffer -buffer_cell $master -load_pins $pin -location $location \
      -buffer_name eco_skew_$stage -net_name eco_skew_$stage
  }
  foreach net [$block getNets] {
    if {[string match eco_skew_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  utl::info FLW 728 "[expr {max(0, $stages - $placed)}] buffers of $master added in front of $pin_name, $stages in all"
}

# names as a report prints them
# A register named with a bus index keeps the brackets escaped in the database, and
# matches in STA with them escaped; a macro's bus pin matches as printed.
proc escape_brackets {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc pin_by_name {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [escape_brackets $name]]
  }
  return $pin
}

# clock buffer clones (ECO_CLOCK_CLONE, set by a level: driver:load,load,...:cell, and more
# of them separated by '+')
# A tree buffer that feeds some of its loads over a long wire gives those loads a slow edge
# and a late arrival. A clone of the buffer, placed among the far loads and fed from the net
# that feeds the buffer, takes them over: the wire to them then carries one load instead of
# several. A load is named by its instance, a buffer or a register; its pin on the driver's
# net moves. A later round leaves a clone that an earlier one placed. The names are those of
# one tree: where the driver or a load is missing, or the loads hang elsewhere, the clone is
# left out with a warning, since another tree needs its own list.
proc clock_input {inst net} {
  set named NULL
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[$iterm getNet] eq $net} {
      return $iterm
    }
    if {[[$iterm getMTerm] getName] in {A CLK}} {
      set named $iterm
    }
  }
  return $named
}
if {[info exists ::env(ECO_CLOCK_CLONE)]} {
  set dbu [$block getDbUnitsPerMicron]
  set cloned 0
  foreach spec [split $::env(ECO_CLOCK_CLONE) +] {
    lassign [split [string trim $spec] :] driver_name load_names master
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
      utl::error FLW 729 "clock clone: cell $master not found"
    }
    set driver [$block findInst $driver_name]
    if {$driver eq "NULL"} {
      utl::warn FLW 730 "clock clone: driver $driver_name not found, clone left out"
      continue
    }
    set parent [[$driver findITerm A] getNet]
    set own_net [[$driver findITerm Y] getNet]
    set inputs {}
    set xs 0.0
    set ys 0.0
    foreach load_name [split $load_names ,] {
      set load [$block findInst $load_name]
      if {$load eq "NULL"} {
        set load [$block findInst [escape_brackets $load_name]]
      }
      if {$load eq "NULL" || [set input [clock_input $load $own_net]] eq "NULL"} {
        break
      }
      lappend inputs $input
      lassign [$load getLocation] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    if {[llength $inputs] != [llength [split $load_names ,]]} {
      utl::warn FLW 730 "clock clone: a load of $driver_name or its clock pin not found, clone left out"
      continue
    }
    set feeding [lsort -unique [lmap input $inputs {[$input getNet] getName}]]
    set own [$own_net getName]
    if {$feeding ne [list $own]} {
      # an earlier round moved them, or the tree is not the one that the level names
      set drivers [lsort -unique [lmap input $inputs {[[[$input getNet] getFirstOutput] getInst] getName}]]
      if {[llength $drivers] == 1 && [string match eco_clone_* [lindex $drivers 0]]} {
        utl::info FLW 731 "clock clone: the loads of $driver_name already hang on [lindex $drivers 0]"
        continue
      }
      utl::warn FLW 732 "clock clone: the loads named for $driver_name hang on $feeding, not on $own; clone left out"
      continue
    }
    set n [llength $inputs]
    set location [list [expr {$xs / $n / $dbu}] [expr {$ys / $n / $dbu}]]
    set pins {}
    foreach input $inputs {
      set name "[[$input getInst] getName]/[[$input getMTerm] getName]"
      set pin [pin_by_name $name]
      if {[llength $pin] != 1} {
        utl::error FLW 735 "clock clone: pin $name not found once"
      }
      lappend pins $pin
    }
    insert_buffer -buffer_cell $master -load_pins $pins -location $location \
      -buffer_name eco_clone_[incr cloned] -net_name eco_clone_$cloned
    # insert_buffer may append a number to the names: the new buffer is the loads' driver
    set clone [[[lindex $inputs 0] getNet] getFirstOutput]
    set clone_inst [$clone getInst]
    if {![string match eco_clone_* [$clone_inst getName]]} {
      utl::error FLW 733 "clock clone: the buffer in front of $load_names is [$clone_inst getName]"
    }
    [$clone getNet] setSigType CLOCK
    set input [$clone_inst findITerm A]
    $input disconnect
    $input connect $parent
    utl::info FLW 734 "clock clone: [$clone_inst getName] ($master) at $location, fed from [$parent getName], takes $n loads of $driver_name"
  }
}

# clock pin moves (ECO_CLOCK_MOVE, set by a level: register:buffer, and more of them
# separated by '+')
# A register whose leaf is clocked later than a leaf beside it, and that launches a path
# short of setup with hold to spare, moves its clock pin to the output net of the named
# tree buffer. A later round finds it moved. The names are those of one tree: where the
# register or the buffer is missing, or the buffer lies over 30 um from the register (in
# another tree the name may stand for a far leaf), the move is left out with a warning.
if {[info exists ::env(ECO_CLOCK_MOVE)]} {
  foreach spec [split $::env(ECO_CLOCK_MOVE) +] {
    lassign [split [string trim $spec] :] register_name buffer_name
    set register [$block findInst $register_name]
    if {$register eq "NULL"} {
      set register [$block findInst [escape_brackets $register_name]]
    }
    set buffer [$block findInst $buffer_name]
    if {$register eq "NULL" || $buffer eq "NULL" || [$register findITerm CLK] eq "NULL"} {
      utl::warn FLW 740 "clock move: register $register_name, its clock pin or buffer $buffer_name not found, move left out"
      continue
    }
    set pin [$register findITerm CLK]
    set target [[$buffer findITerm Y] getNet]
    set from [$pin getNet]
    if {$from eq $target} {
      utl::info FLW 741 "clock move: $register_name already hangs on [$target getName]"
      continue
    }
    lassign [$register getLocation] rx ry
    lassign [$buffer getLocation] bx by
    set reach [expr {(abs($rx - $bx) + abs($ry - $by)) / double([$block getDbUnitsPerMicron])}]
    if {$reach > 30.0} {
      utl::warn FLW 745 "clock move: $buffer_name lies [format %.1f $reach] um from $register_name, over 30, move left out"
      continue
    }
    $pin disconnect
    $pin connect $target
    utl::info FLW 742 "clock move: $register_name from [$from getName] to [$target getName]"
  }
}

# buffers taken out
# The buffer's loads move to its input net. Only a buffer with one input and one output,
# driving no port, is taken out; the proc says whether it was.
proc take_out_buffer {inst} {
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL" || $output eq "NULL" ||
      [$input getNet] eq "NULL" || [$output getNet] eq "NULL" ||
      [llength [[$output getNet] getBTerms]] > 0} {
    utl::warn FLW 746 "[$inst getName] is not a buffer between two inner nets, left in place"
    return 0
  }
  set in_net [$input getNet]
  set out_net [$output getNet]
  foreach iterm [$out_net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    $iterm disconnect
    $iterm connect $in_net
  }
  $input disconnect
  $output disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return 1
}

# Hold keeps a margin for the difference between extractions, 10 ps unless the level sets
# ECO_HOLD_MARGIN_PS. At the top, the first ECO round left the shift links into
# u_ingress.skid_beat at +10 ps on its own extraction, and sign-off read -6.9 ps at FF on
# the same paths (top run 12, top sign-off run 3). A margin of 20 ps there found 6,578
# endpoints under it, placed 6,847 buffers, and the detailed route stopped twice on pins
# without access points among them (top run 14's ECO, stopped).
set hold_margin 10
if {[info exists ::env(ECO_HOLD_MARGIN_PS)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN_PS)
}

# named buffers taken out (ECO_REMOVE_BUFFERS, set by a level: instances separated by ',')
# A hold buffer that an earlier round put on a trunk delays every load behind it, also
# those that a setup path runs to and whose hold does not need it. The hold repair below
# puts back what hold needs with its margin. The names are those of one layout: a missing
# one is left out with a warning.
if {[info exists ::env(ECO_REMOVE_BUFFERS)]} {
  set removed 0
  foreach name [split $::env(ECO_REMOVE_BUFFERS) ,] {
    set inst [$block findInst [string trim $name]]
    if {$inst eq "NULL"} {
      utl::warn FLW 743 "buffer $name not found, left in place or already taken out"
      continue
    }
    incr removed [take_out_buffer $inst]
  }
  utl::info FLW 744 "$removed named buffers taken out"
}

# hold buffers that hold does not need (ECO_UNHOLD, set by a level to 1)
# A hold buffer (the repair names them hold*) on a path that misses setup comes out where
# hold through it, at the fastest corner loaded, exceeds the buffer's own delay there by
# the hold margin and 2 ps. They are judged one at a time, each after the last one out;
# the nets joined by a removal have no parasitics in this session, which makes their
# delays smaller and the next judgement stricter. Top run 20 left six such buffers on
# fab_ready's paths, up to 47 ps each at SS, three with 16 to 24 ps of hold to spare.
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}
if {[info exists ::env(ECO_UNHOLD)] && $::env(ECO_UNHOLD)} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {[regexp {^(hold[0-9]+)/Y$} $name all buffer]} {
        dict set candidates $buffer 1
      }
    }
  }
  set removed 0
  foreach buffer [dict keys $candidates] {
    set inst [$block findInst $buffer]
    if {$inst eq "NULL"} {
      continue
    }
    set slack [worst_slack -through [get_pins $buffer/A] -path_delay min]
    set delay [expr {[get_property [get_pins $buffer/Y] arrival_min_rise] -
                     [get_property [get_pins $buffer/A] arrival_min_rise]}]
    if {$slack eq "" || $slack - $delay < $hold_margin + 2} {
      continue
    }
    if {[take_out_buffer $inst]} {
      utl::info FLW 747 "hold buffer $buffer out: [format %.1f $slack] ps of hold through it, [format %.1f $delay] ps of its own"
      incr removed
    }
  }
  utl::info FLW 748 "$removed hold buffers on setup misses taken out, of [dict size $candidates] on them"
}

# useful skew by leaf choice (ECO_SKEW_LEAVES, set by a level: the most registers to move)
# A register that captures a setup miss moves its clock pin to a leaf buffer of the same
# tree (the same gate or root above it through buffers) within 30 um, clocked later at the
# slowest corner by the miss and 3 ps, where the paths that it launches keep 20 ps of setup
# and hold into it (D and SI) keeps the hold margin at the fastest corner. The leaf later
# by the least that serves is taken, and a leaf takes two such registers at most. Where no
# leaf serves, a BUFx2 goes in front of the clock pin and stays if it meets the same
# conditions. Port registers are left alone, since their spread is the port skew that
# sign-off judges.
# On top run 20, 17 of the 19 u_egress.pair_word registers under setup at SS had such a
# leaf, 4 to 10 ps later.
proc clock_root {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}
if {[info exists ::env(ECO_SKEW_LEAVES)]} {
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst findITerm Y] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set clocks 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        incr clocks
      }
    }
    if {$clocks > 0} {
      lassign [$inst getLocation] x y
      lappend leaves [list $inst $net [clock_root $net] $x $y]
    }
  }
  set ports_in [all_inputs -no_clocks]
  set ports_out [all_outputs]
  set ends {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend ends [list [get_full_name [get_cells -of_objects $pin]] [get_property $path slack]]
    }
  }
  set taken {}
  set moved 0
  set delayed [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco_lskew_*]]
  foreach end $ends {
    if {$moved >= $::env(ECO_SKEW_LEAVES)} {
      break
    }
    lassign $end name slack
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [escape_brackets $name]]
    }
    if {$inst eq "NULL" || [set clock [$inst findITerm CLK]] eq "NULL"} {
      continue
    }
    set clock_pin [pin_by_name $name/CLK]
    set inputs {}
    foreach input_name {D SI} {
      set pin [pin_by_name $name/$input_name]
      if {[llength $pin] == 1} {
        lappend inputs $pin
      }
    }
    if {[worst_slack -from $ports_in -to $inputs -path_delay max] ne "" ||
        [worst_slack -from $clock_pin -to $ports_out -path_delay max] ne ""} {
      continue
    }
    set own [$clock getNet]
    set own_driver [$own getFirstOutput]
    if {$own_driver eq "NULL"} {
      continue
    }
    set own_y [pin_by_name "[[$own_driver getInst] getName]/Y"]
    set root [clock_root $own]
    set launch [worst_slack -from $clock_pin -path_delay max]
    set hold [worst_slack -to $inputs -path_delay min]
    if {$launch eq "" || $hold eq ""} {
      continue
    }
    lassign [$inst getLocation] rx ry
    set need [expr {-$slack + 3.0}]
    set best {}
    foreach leaf $leaves {
      lassign $leaf buffer net leaf_root x y
      if {$net eq $own || $leaf_root ne $root ||
          (abs($x - $rx) + abs($y - $ry)) > 30 * $dbu ||
          ([dict exists $taken [$buffer getName]] && [dict get $taken [$buffer getName]] >= 2)} {
        continue
      }
      set y_pin [pin_by_name "[$buffer getName]/Y"]
      set later [expr {[get_property $y_pin arrival_max_rise] - [get_property $own_y arrival_max_rise]}]
      set earlier_fast [expr {[get_property $y_pin arrival_min_rise] - [get_property $own_y arrival_min_rise]}]
      if {$later < $need || $launch - $later < 20.0 || $hold - $earlier_fast < $hold_margin} {
        continue
      }
      if {$best eq "" || $later < [lindex $best 1]} {
        set best [list $buffer $later $net]
      }
    }
    if {$best ne ""} {
      lassign $best buffer later net
      $clock disconnect
      $clock connect $net
      dict incr taken [$buffer getName]
      incr moved
      utl::info FLW 749 "skew: $name ([format %.1f $slack] ps) from [$own getName] to [$net getName], [format %.1f $later] ps later"
      continue
    }
    # no leaf serves: a small buffer in front of the clock pin, kept where it meets the
    # same conditions on this session's timing
    set location [list [expr {double($rx) / $dbu}] [expr {double($ry) / $dbu}]]
    set before_max [get_property $clock_pin arrival_max_rise]
    set before_min [get_property $clock_pin arrival_min_rise]
    incr delayed
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $clock_pin -location $location \
      -buffer_name eco_lskew_$delayed -net_name eco_lskew_$delayed
    set new_driver [[$clock getNet] getFirstOutput]
    [$clock getNet] setSigType CLOCK
    set later [expr {[get_property $clock_pin arrival_max_rise] - $before_max}]
    set earlier_fast [expr {[get_property $clock_pin arrival_min_rise] - $before_min}]
    if {$later < $need || $launch - $later < 20.0 || $hold - $earlier_fast < $hold_margin} {
      take_out_buffer [$new_driver getInst]
      continue
    }
    incr moved
    utl::info FLW 751 "skew: $name ([format %.1f $slack] ps) behind [[$new_driver getInst] getName], [format %.1f $later] ps later"
  }
  utl::info FLW 750 "skew: $moved of [llength $ends] registers under setup clocked later"
}

# gates pulled to their loads (ECO_PULL_GATES, set by a level to 1)
# A gate on a path that misses setup whose output runs over 40 um to a single load moves
# beside that load, where each of its other inputs keeps 20 ps of setup after 0.4 ps for
# each micrometre that its wire grows (about what a long M2 to M4 wire costs at SS here),
# and so does each other load of the net that feeds its critical input, for the distance
# moved (top run 21: without that rule, a pull put 4.5 fF more on place15158's net and
# its other load, _83116_, lost 7 ps). The gate then drives a short wire and its driver
# upstream, mostly a buffer, the long one.
# The legalization below finds it a site. On top run 20, OA211x2 gates beside
# u_egress.skid_beat drove the fabric output registers 50 to 60 um away and took about
# 60 ps each on fab_ready's worst paths.
# whether the paths through a pin keep 20 ps of setup after a wire that grows by the given
# micrometres, at 0.4 ps each
proc keeps_setup {pin grows} {
  set slack [worst_slack -through $pin -path_delay max]
  return [expr {$slack eq "" || $slack - 0.4 * $grows >= 20.0}]
}
if {[info exists ::env(ECO_PULL_GATES)] && $::env(ECO_PULL_GATES)} {
  set dbu [$block getDbUnitsPerMicron]
  # the paths' pins are read out first: a path found before other timing queries is no
  # longer valid after them
  set arcs {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
    set names [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
    for {set i 1} {$i < [llength $names]} {incr i} {
      lappend arcs [list [lindex $names [expr {$i - 1}]] [lindex $names $i]]
    }
  }
  set pulled {}
  foreach arc $arcs {
    lassign $arc previous_name pin_name
    set pin [pin_by_name $pin_name]
    set previous [pin_by_name $previous_name]
    if {[llength $pin] != 1 || [llength $previous] != 1 ||
        [get_property $pin direction] ne "output" || [get_property $previous direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[dict exists $pulled $cell_name] || [regexp {^(BUF|INV|SDF|DFF|DLL|ICG|TIE)} $master] ||
        [$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] [sta::sta_to_db_pin $pin]]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    lassign [$inst getLocation] gx gy
    lassign [[[lindex $loads 0] getInst] getLocation] lx ly
    set reach [expr {(abs($gx - $lx) + abs($gy - $ly)) / double($dbu)}]
    if {$reach <= 40.0} {
      continue
    }
    set fits 1
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_full_name $input] eq [get_full_name $previous]} {
        continue
      }
      set input_net [[sta::sta_to_db_pin $input] getNet]
      if {$input_net eq "NULL" || [$input_net getFirstOutput] eq "NULL"} {
        continue
      }
      set source [[$input_net getFirstOutput] getInst]
      lassign [$source getLocation] sx sy
      set grows [expr {((abs($sx - $lx) + abs($sy - $ly)) - (abs($sx - $gx) + abs($sy - $gy))) / double($dbu)}]
      if {![keeps_setup $input [expr {max(0.0, $grows)}]]} {
        set fits 0
        break
      }
    }
    # the net that feeds the critical input reaches the moved gate over a longer wire, and
    # its other loads see that wire too: each keeps 20 ps after the same allowance
    set feed [[sta::sta_to_db_pin $previous] getNet]
    if {$fits && $feed ne "NULL"} {
      foreach iterm [$feed getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} {
          continue
        }
        set other [pin_by_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[llength $other] != 1} {
          continue
        }
        if {![keeps_setup $other $reach]} {
          set fits 0
          break
        }
      }
    }
    if {!$fits} {
      continue
    }
    $inst setLocation $lx $ly
    dict set pulled $cell_name 1
    utl::info FLW 752 "pull: $cell_name ($master) [format %.1f $reach] um to its load [[[lindex $loads 0] getInst] getName]"
  }
  utl::info FLW 753 "pull: [dict size $pulled] gates moved beside their loads"
}

# slew and capacitance with a margin for the difference between extractions, then timing
# Setup keeps a margin too: the first ECO of slice run 3 met setup by 0.46 ps on its own
# extraction, and sign-off's extraction read -2.7 ps on the same path.
# Setup is repaired by Vt swaps and sizing only. Rebuffering, cloning and buffer
# removal build their trees from the global routes, and after one ECO round those of the
# rerouted nets are not whole: the slice's second round stopped with RSZ-0074 on net3348.
# Pins are not swapped either. After a swap the extracted net has no wire to its new pin,
# so the repair times that pin at the driver's slew: on slice trial 4's second round one
# swap on u_merge.lookup_done[2]'s path read 39 ps faster at _32249_ (AOI211x1, C to B)
# and the round reported +10.41 ps, while the routed result read -17.67 ps at sign-off.
# Without swaps the same round resized 15 cells and sign-off read +10.19 ps (runs, slice
# routing and final layout).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 80 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
# Hold keeps its margin (hold_margin above).
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -max_utilization 80

# Hold between pclk and clk in scan shift
# The shift constraints clock pclk and clk from the tester in phase, so the paths that
# cross between them have a hold check in shift mode, which the functional constraints cut
# (top sign-off run 2: -106.8 ps at FF into the configuration copies). The cuts are lifted
# for one more hold pass. Both clocks rise at time zero, the edge pair that shift mode
# checks: on top run 11's layout, a session with the cuts lifted read the worst of these
# paths at -106.77 ps at FF. In top run 12 this pass placed 761 buffers, and top sign-off
# run 3 found no such path under hold. It left presetn into its synchronizer on clk
# (-80.2 ps at FF): the functional constraints give presetn no input delay, so that
# session did not time it, and lifting its hold cut alone changed nothing on top run 12's
# layout. The shift constraints time presetn from the mean pclk arrival with a minimum
# input delay of 0, so this pass gives it the same, with its hold cut lifted. A level
# with one clock has nothing to lift.
if {[llength [get_clocks -quiet pclk]] == 1} {
  unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
  unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]
  set presetn [get_ports -quiet presetn]
  if {[llength $presetn] == 1} {
    unset_path_exceptions -hold -from $presetn
    set_input_delay {*}[at_mean_arrival pclk] -min 0 $presetn
  }
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -max_utilization 80
}
# The same incomplete trees can stop repair_design after the hold buffers (RSZ-0074 on
# net2033 in the slice's second round). Its changes up to there stand, and the slew mend
# below reads the extraction, not those trees.
if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
  utl::warn FLW 723 "repair_design after hold repair stopped: $message"
}

# Slew left over by repair_design
# repair_design judges a net on its own wire estimate, and this session has none: it read
# the slice's scan-flop QN nets at 0.357 ns against 0.32 on the extraction, counted them as
# repaired and changed nothing (slice run 3). The pins over 90% of the limit on the
# extraction are listed here, and each one's driver is swapped to the next drive strength
# of its own cell family, scan flops included, until none is left or no size is larger.
proc larger_drive {master} {
  if {![regexp {^(.*x)([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master all stem size flavour]} {
    return ""
  }
  set db [ord::get_db]
  for {set next [expr {$size + 1}]} {$next <= $size + 3} {incr next} {
    if {[$db findMaster $stem$next$flavour] ne "NULL"} {
      return $stem$next$flavour
    }
  }
  return ""
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line all pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The kit's Liberty sets a maximum transition of 320 ps on every pin; a lower limit on the
# design lists the pins near it as well. It stays set for the rest of this session, so the
# last report below counts against it.
proc mend_slew {block fraction} {
  set target [expr {320.0 * $fraction}]
  set_max_transition $target [current_design]
  set swapped 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set pins [slew_violators]
    utl::info FLW 718 "slew mend pass $pass: [llength $pins] pins over [expr {round($target)}] ps"
    if {[llength $pins] == 0} {
      break
    }
    set drivers {}
    foreach pin_name $pins {
      # The report prints escaped instance names unescaped (pin_by_name).
      # A port's own slew comes from the driving cell that the SDC gives it: nothing to size.
      if {[llength [get_ports -quiet $pin_name]] == 1} {
        utl::warn FLW 725 "slew mend: port $pin_name is over the target and is left"
        continue
      }
      set pin [pin_by_name $pin_name]
      if {[llength $pin] != 1} {
        utl::error FLW 724 "slew mend: pin $pin_name not found once"
      }
      set net [get_nets -of_objects $pin]
      foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        dict set drivers [$inst getName] $inst
      }
    }
    set changed 0
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      set to [larger_drive $master]
      if {$to eq ""} {
        utl::warn FLW 720 "slew mend: $name ($master) has no larger size"
        continue
      }
      utl::info FLW 721 "slew mend: $name $master -> $to"
      $inst swapMaster [[ord::get_db] findMaster $to]
      incr changed
    }
    incr swapped $changed
    if {$changed == 0} {
      break
    }
  }
  return $swapped
}
utl::info FLW 722 "[mend_slew $block 0.9] drivers upsized for slew"

# legalize the new and resized cells around the locked rest
# A site of padding on each side of a changed cell keeps its pins off the pins of the cell
# beside it, which the router must still reach.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend changed $inst
  }
}
utl::info FLW 714 "[llength $changed] new or resized cells to legalize"
if {[llength $changed] > 0} {
  set_placement_padding -instances [get_cells [lmap inst $changed {$inst getName}]] -left 1 -right 1
}
# The reach of the global-route stage's legalization: at the top, 4,996 new or resized
# cells among locked ones found no place within the default reach (DPL-0036).
detailed_placement -max_displacement {110 70}
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# wires of the nets whose pins changed or moved, or in the first round of a level that
# sets ECO_ROUTE_ALL, of every net
# At the top, the detailed route around 1,351 new and resized cells among the old wires
# stopped once on a pin without access point and then kept 566 violations from its fifth
# to its 64th iteration, on M1 and M2 around the ingress and the egress output registers
# (top run 15, first ECO). The detailed route from the global routes had converged there.
set first_round [expr {![info exists ::env(ECO_ROUND)] || $::env(ECO_ROUND) == 1}]
set route_all [expr {$first_round && [info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)}]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {!$route_all && [dict exists $nets_before $name] &&
      [dict get $nets_before $name] eq [net_signature $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 713 "$rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_3_eco_congestion.rpt

# The router can stop on a pin that it finds no access point for (DRT-1231), also on a net
# that the ECO did not touch. The wires of that pin's net and of the nets of the cells
# around it are then removed as well, and the route runs again.
proc clear_around {block pin_name} {
  set dbu [$block getDbUnitsPerMicron]
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 715 "instance of pin $pin_name not found"
  }
  set box [$inst getBBox]
  set margin $dbu
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set cleared 0
  foreach other [$block getInsts] {
    set b [$other getBBox]
    if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# The error's text is only in the log, so the router's output is also kept in a string.
# A route of every net ends after 30 iterations, as the detailed-route stage does.
set end_iteration [expr {$route_all ? 30 : 64}]
set tries 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS)/5_3_eco_drc.rpt -droute_end_iter $end_iteration -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  incr tries
  if {$tries > 6 || ![regexp {Pin (\S+) does not have access point} $output all pin_name]} {
    utl::error FLW 716 "detailed route stopped: $message"
  }
  set cleared [clear_around $block $pin_name]
  utl::warn FLW 717 "no access point at $pin_name: $cleared wires around it removed, routing again"
}
check_antennas

# timing with the new cells on estimated wires
report_state "after the ECO, new wires estimated"
write_db $::env(OUTPUT)
