# ECO, first session: clock-pin slew at the typical corner on the extracted routed layout
# Sign-off bounds the slew at every clock pin at TT (60 ps in func). This session loads
# the typical corner alone, since STA reports a pin's worst slew over all loaded corners,
# and writes the parasitics and a list of clock drivers to upsize for the second session.
source $::env(FLOW_DIR)/pnr_setup.tcl
source $::env(FLOW_DIR)/pnr_corners.tcl
source $::env(FLOW_DIR)/names.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
define_corners tt
read_corner_liberty TT tt
rename_net_named_instances $block
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
extract_routed $::env(SPEF)

# the flow's target, below sign-off's 60 ps for the difference between extractions
set target 50.0

# a larger clock driver in the same flavour, about twice the drive where the kit has one,
# since the next size (BUFx12 to BUFx16f) cuts the driver's resistance by a quarter only
proc larger {master} {
  set steps {BUFx2 BUFx4 BUFx4 BUFx8 BUFx8 BUFx16f BUFx12 BUFx24 BUFx16f BUFx24
    ICGx1 ICGx2 ICGx2 ICGx4 ICGx3 ICGx5 ICGx4 ICGx5}
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master all base flavour]} {
    return ""
  }
  foreach {from to} $steps {
    if {$from eq $base} {
      return ${to}_$flavour
    }
  }
  return ""
}

proc pin_slew {name} {
  set pin [get_pins $name]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# lockup latches far from their clock driver
# The tree builder can hang a lockup latch on a first-level net of the register tree: on
# top run 14, 25 of 33 hung about 92 um from their drivers and read up to 185 ps of
# clock-pin slew at TT. A latch over the target whose driver lies beyond the reach is moved
# onto a register net of its own clock, gated or not, that is driven within the reach, has
# every pin at least 5 ps under the target and takes no more than two latches, choosing the
# one whose registers' arrival comes nearest the clock's median. Where no net qualifies
# within 40 um, 60 um is tried. The second session makes the move and routes both nets
# again. A latch passes data only in scan shift, where scan_en holds every clock gate open.
set lockup_reaches {40.0 60.0}
set lockups_per_net 2
set dbu [$block getDbUnitsPerMicron]

proc is_register {master_name} {
  return [regexp {^(SDF|DFF)} $master_name]
}

# the clock input of a buffer or clock gate that the tree passes through
proc tree_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^BUF} $master]} {
    return A
  }
  if {[regexp {^ICG} $master]} {
    return CLK
  }
  return ""
}

proc is_clock_buffer {inst} {
  return [expr {[tree_input $inst] ne ""}]
}

# the net at the head of a net's chain of buffers and clock gates
proc tree_root {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      return $net
    }
    set input [[[$driver getInst] findITerm [tree_input [$driver getInst]]] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

# nets below a root through buffers and clock gates, each with its registers' mean arrival
# and worst clock-pin slew
proc register_feeds {root} {
  set feeds {}
  set arrivals {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net_arrivals {}
    set net_slew 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[is_clock_buffer $inst]} {
        if {[[$iterm getMTerm] getName] eq [tree_input $inst]} {
          set net_slew [expr {max($net_slew, [pin_slew $pin_name])}]
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL"} {
            lappend pending $output
          }
        }
        continue
      }
      set net_slew [expr {max($net_slew, [pin_slew $pin_name])}]
      if {[is_register [[$inst getMaster] getName]]} {
        lappend net_arrivals [get_property [get_pins $pin_name] arrival_max_rise]
      }
    }
    set driver [$net getFirstOutput]
    if {[llength $net_arrivals] == 0 || $driver eq "NULL"} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$net_arrivals] / [llength $net_arrivals]}]
    lappend arrivals {*}$net_arrivals
    lassign [[$driver getInst] getLocation] x y
    lappend feeds [list $net $mean $net_slew $x $y]
  }
  set sorted [lsort -real $arrivals]
  return [list $feeds [lindex $sorted [expr {[llength $sorted] / 2}]]]
}

set lockup_moves {}
set lockups_on {}
set feeds_of {}
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL" || [pin_slew "[$inst getName]/CLK"] <= $target} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
  if {$distance <= [lindex $lockup_reaches 0]} {
    continue
  }
  set root [tree_root $net]
  if {![dict exists $feeds_of $root]} {
    dict set feeds_of $root [register_feeds $root]
  }
  lassign [dict get $feeds_of $root] feeds median
  set best ""
  foreach reach $lockup_reaches {
    set best_error 1e12
    foreach feed $feeds {
      lassign $feed feed_net arrival slew feed_x feed_y
      set feed_distance [expr {double(abs($feed_x - $x) + abs($feed_y - $y)) / $dbu}]
      set feed_name [$feed_net getName]
      if {$feed_net eq $net || $feed_distance > $reach || $slew > $target - 5.0 ||
          ([dict exists $lockups_on $feed_name] && [dict get $lockups_on $feed_name] >= $lockups_per_net)} {
        continue
      }
      set error [expr {abs($arrival - $median) + 0.2 * $feed_distance}]
      if {$error < $best_error} {
        set best $feed
        set best_error $error
        set best_distance $feed_distance
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    utl::warn FLW 703 [format "lockup %s, %.0f um from its driver, has no register net within %.0f um" \
      [$inst getName] $distance [lindex $lockup_reaches end]]
    continue
  }
  lassign $best feed_net arrival
  dict set lockup_moves [$inst getName] [$feed_net getName]
  dict incr lockups_on [$feed_net getName]
  utl::info FLW 704 [format "lockup %s: %.0f um from its driver, onto %s at %.0f um (registers at %.1f ps, median %.1f)" \
    [$inst getName] $distance [$feed_net getName] $best_distance $arrival $median]
}

set over 0
set worst 0.0
set drivers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|ICG|DLL)} $master]} {
    continue
  }
  set pin_name CLK
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set slew [pin_slew "[$inst getName]/$pin_name"]
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $target} {
    continue
  }
  incr over
  if {[dict exists $lockup_moves [$inst getName]]} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  set name [$driver_inst getName]
  if {![dict exists $drivers $name] || $slew > [lindex [dict get $drivers $name] 1]} {
    dict set drivers $name [list [[$driver_inst getMaster] getName] $slew [$inst getName]]
  }
}
utl::info FLW 701 [format "%d clock pins over %.0f ps at TT, worst %.1f ps, behind %d drivers" \
  $over $target $worst [dict size $drivers]]

set list [open $::env(ECO_CLOCK) w]
dict for {name entry} $drivers {
  lassign $entry master slew sink
  set to [larger $master]
  utl::info FLW 702 [format "%s %s -> %s, %.1f ps at %s" $name $master \
    [expr {$to eq "" ? "(largest)" : $to}] $slew $sink]
  if {$to ne ""} {
    puts $list "$name $to"
  }
}
dict for {name net_name} $lockup_moves {
  puts $list "lockup $name $net_name"
}
close $list
