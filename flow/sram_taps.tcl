# ============================================================================
# sram_taps.tcl : SRAM clock taps tuned on the routed database's extraction
# ============================================================================

# The tree stage (cts.tcl) chooses each SRAM's tap on estimated clock nets.
# In run final-777cd2c those estimates read the leads of ports 0, 2, 3, 4,
# 6 and 7 4 to 6 ps above extraction, which left ports 3, 4 and 6 at 27.6
# to 29.3 ps, and walk-cache way 0 had no tap inside the window at all
# (21.3 ps estimated, 24.3 ps extracted). The flow's own extraction read
# every SRAM's lead within 0.5 ps of sign-off's in that run. So the leads
# are judged here on the routed database's extraction, and an SRAM outside
# the tuning window is moved to the tap and driver size whose change of lead
# on the estimate brings its extracted lead nearest the target. Only the
# change is taken from the estimate, since its error is much the same before
# and after a move. The next extraction confirms the move.

# The lead is the mean over the registers that drive the SRAM's inputs of
# their clock arrival less the SRAM's, midway between early and late at FF,
# as the clock report of the final design takes it (Iriomote-MMU design
# plan, section 4: 30 to 40 ps, aimed at 35).
set sram_tap_target   35
set sram_tap_scene    fast

# An SRAM is tuned when its lead lies outside this window, 2 ps inside the
# plan's on each side for the routes that the other moves change
set sram_tap_window   {32 38}

# Taps are sought up to six levels above the registers' leaves, the nearest
# four nets of each level to the SRAM's clock pin, with each driver size, and
# each with a buffer in front of the driver, whose delay fills the steps
# between the levels of the tree (10 to 30 ps at FF)
set sram_tap_levels   {1 2 3 4 5 6}
set sram_tap_tries    4
set sram_tap_drivers  {BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
                       BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set sram_tap_fronts   {{} BUFx4f_ASAP7_75t_SL}

# A round chooses, routes again and extracts; the last confirms
set sram_tap_rounds   3

# ----------------------------------------------------------------------------
# Leads
# ----------------------------------------------------------------------------

# Rising clock arrival at an instance pin, midway between early and late
proc sram_tap_arrival {iterm} {
  global sram_tap_scene
  set pin [sta::db_to_sta_pin $iterm]
  with_output_to_variable text {report_arrival -scene $sram_tap_scene -digits 3 $pin}
  if {![regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Mean lead of an SRAM over the clock pins of its launching registers
proc sram_tap_lead {sram register_clocks} {
  set total 0.0
  foreach iterm $register_clocks {
    set total [expr {$total + [sram_tap_arrival $iterm]}]
  }
  expr {$total / [llength $register_clocks] - [sram_tap_arrival [$sram findITerm clk]]}
}

# Every SRAM with its clock driver and the clock pins of the registers that
# drive its data, address and control pins
proc sram_tap_list {} {
  set entries {}
  foreach sram [[ord::get_db_block] getInsts] {
    if {![[$sram getMaster] isBlock]} {
      continue
    }
    set clock_pin [$sram findITerm clk]
    set driver [driving_pin [$clock_pin getNet]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "[$sram getName] has no clock driver of its own"
    }
    set input_pins {}
    foreach pin [get_pins -of_objects [sta::db_to_sta_inst $sram] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "clk"} {
        lappend input_pins $pin
      }
    }
    set registers {}
    foreach pin [get_fanin -to $input_pins -startpoints_only] {
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        dict set registers [$inst findITerm CLK] 1
      }
    }
    if {![dict size $registers]} {
      error "no register drives the inputs of [$sram getName]"
    }
    lappend entries [list $sram [$driver getInst] [dict keys $registers]]
  }
  return $entries
}

# ----------------------------------------------------------------------------
# Candidates and choice
# ----------------------------------------------------------------------------

# Free running tree nets above the registers, the nearest of each level to
# the SRAM's clock pin, and the SRAM's own tap, as pairs of net and level.
# The root net, driven by the port, is never taken.
proc sram_tap_candidates {sram register_clocks current} {
  global sram_tap_levels sram_tap_tries
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set found {}
  foreach iterm $register_clocks {
    set net [$iterm getNet]
    for {set level 1} {$level <= [lindex $sram_tap_levels end]} {incr level} {
      set net [net_above $net]
      if {$net eq "" || $net eq "NULL"} {
        break
      }
      if {$level ni $sram_tap_levels || [dict exists $found $net] || [driving_pin $net] eq "" || ![ungated $net]} {
        continue
      }
      lassign [centre [[driving_pin $net] getInst]] x y
      dict set found $net [list $level [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
    }
  }
  set candidates [list $current [expr {[dict exists $found $current] ? [lindex [dict get $found $current] 0] : "-"}]]
  foreach level $sram_tap_levels {
    set of_level {}
    dict for {net entry} $found {
      if {[lindex $entry 0] == $level && $net ne $current} {
        lappend of_level [list $net {*}$entry]
      }
    }
    foreach entry [lrange [lsort -real -index 2 $of_level] 0 $sram_tap_tries-1] {
      lappend candidates [lindex $entry 0] $level
    }
  }
  return $candidates
}

# Estimates with the SRAM clock nets on their routing layer (the tree stage's
# estimate), the tree's nets on theirs
proc sram_tap_estimate {} {
  global sram_clock_layer
  set_wire_rc -signal -layer $sram_clock_layer
  estimate_parasitics -placement
  set_layout_rules
}

# The buffer in front of an SRAM's clock driver, named after it, or an
# empty string
proc sram_tap_front {driver} {
  regsub {^sram_clock_driver_} [$driver getName] sram_clock_front_ name
  set front [[ord::get_db_block] findInst $name]
  expr {$front eq "NULL" ? "" : $front}
}

# Whether the front buffer drives the driver
proc sram_tap_front_used {driver front} {
  expr {$front ne "" && [[$front findITerm Y] getNet] ne "NULL"
        && [[$front findITerm Y] getNet] eq [[$driver findITerm A] getNet]}
}

# Tap, driver size, driver place and front buffer size of an SRAM's clock
# driver
proc sram_tap_state {driver} {
  set front [sram_tap_front $driver]
  if {[sram_tap_front_used $driver $front]} {
    list [[$front findITerm A] getNet] [[$driver getMaster] getName] {*}[$driver getLocation] \
      [[$front getMaster] getName]
  } else {
    list [[$driver findITerm A] getNet] [[$driver getMaster] getName] {*}[$driver getLocation] {}
  }
}

# A front buffer stands beside its driver. During the trials it is made once
# and connected or left aside, since a new instance makes the timer rebuild
# its graph; sram_tap_drop_fronts removes those left aside. The inputs are
# taken off before a cell changes size, which keeps the timer's update small.
proc sram_tap_set {driver state} {
  lassign $state net master x y front_master
  set front [sram_tap_front $driver]
  foreach inst [list $driver $front] {
    if {$inst ne "" && [[$inst findITerm A] getNet] ne "NULL"} {
      [$inst findITerm A] disconnect
    }
  }
  if {[[$driver getMaster] getName] ne $master} {
    $driver swapMaster [[ord::get_db] findMaster $master]
  }
  $driver setLocation $x $y

  if {$front_master eq ""} {
    [$driver findITerm A] connect $net
    return
  }
  if {$front eq ""} {
    set block [ord::get_db_block]
    regsub {^sram_clock_driver_} [$driver getName] sram_clock_front_ name
    set front [odb::dbInst_create $block [[ord::get_db] findMaster $front_master] $name]
    [$front findITerm Y] connect [odb::dbNet_create $block ${name}_net]
    $front setPlacementStatus [$driver getPlacementStatus]
  } elseif {[[$front getMaster] getName] ne $front_master} {
    $front swapMaster [[ord::get_db] findMaster $front_master]
  }
  $front setLocation $x $y
  [$front findITerm A] connect $net
  [$driver findITerm A] connect [[$front findITerm Y] getNet]
}

# Removes the front buffers that drive nothing, with their nets
proc sram_tap_drop_fronts {drivers} {
  foreach driver $drivers {
    set front [sram_tap_front $driver]
    if {$front ne "" && ![sram_tap_front_used $driver $front]} {
      set net [[$front findITerm Y] getNet]
      odb::dbInst_destroy $front
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Chooses, for each SRAM whose extracted lead lies outside the tuning window,
# the state of its driver that the estimate puts nearest the target. The
# extracted parasitics must be loaded. Returns the extracted leads, the
# choices as {driver state} pairs, a report line for each SRAM and one for
# each trial; the design is left as it was, on estimated parasitics.
proc choose_sram_taps {} {
  global sram_tap_target sram_tap_window sram_tap_drivers sram_tap_fronts
  lassign $sram_tap_window low high
  set srams [sram_tap_list]
  set extracted {}
  foreach entry $srams {
    lassign $entry sram driver register_clocks
    dict set extracted $sram [sram_tap_lead $sram $register_clocks]
  }

  set choices {}
  set lines {}
  set trials {}
  sram_tap_estimate
  foreach entry $srams {
    lassign $entry sram driver register_clocks
    set lead [dict get $extracted $sram]
    set start [sram_tap_state $driver]
    set line [format "%-36s %7.1f ps  %-26s %-20s %s" [$sram getName] $lead [[lindex $start 0] getName] [lindex $start 1] \
                [expr {[lindex $start 4] eq "" ? "" : "behind [lindex $start 4]"}]]
    if {$lead >= $low && $lead <= $high} {
      lappend lines "$line  kept"
      continue
    }
    set estimate [sram_tap_lead $sram $register_clocks]
    set best [list $start $lead -]
    dict for {net level} [sram_tap_candidates $sram $register_clocks [lindex $start 0]] {
      if {$net eq [lindex $start 0]} {
        set place [lrange $start 2 3]
      } else {
        set place [centre [[driving_pin $net] getInst]]
      }
      # The lead grows with the driver's size, so the sizes stop once one
      # passes the target. A front buffer only takes lead away, so it is
      # tried where the net alone passes the target.
      set passed 0
      foreach front_master $sram_tap_fronts {
        if {$front_master ne "" && !$passed} {
          break
        }
        foreach master $sram_tap_drivers {
          set state [list $net $master {*}$place $front_master]
          sram_tap_set $driver $state
          sram_tap_estimate
          set predicted [expr {$lead + [sram_tap_lead $sram $register_clocks] - $estimate}]
          lappend trials [format "%-36s %-26s %5s %-20s %-20s %7.1f" [$sram getName] [$net getName] $level $master \
                            [expr {$front_master eq "" ? "-" : $front_master}] $predicted]
          if {abs($predicted - $sram_tap_target) < abs([lindex $best 1] - $sram_tap_target)} {
            set best [list $state $predicted $level]
          }
          if {$predicted > $sram_tap_target} {
            set passed 1
            break
          }
        }
      }
    }
    sram_tap_set $driver $start
    sram_tap_estimate
    lassign $best state predicted level
    if {$state eq $start} {
      lappend lines "$line  no better tap"
      continue
    }
    lappend choices $driver $state
    set front_master [lindex $state 4]
    lappend lines [format "%s  -> %-26s %-20s %s level %s, %.1f ps predicted (estimate %.1f ps before)" $line \
                     [[lindex $state 0] getName] [lindex $state 1] \
                     [expr {$front_master eq "" ? "" : "behind $front_master,"}] $level $predicted $estimate]
  }
  sram_tap_drop_fronts [lmap entry $srams {lindex $entry 1}]
  list $extracted $choices $lines $trials
}

# Applies the choices. The drivers stand unplaced at their chosen places
# until the caller legalizes them.
proc apply_sram_taps {choices} {
  foreach {driver state} $choices {
    $driver setPlacementStatus PLACED
    set front [sram_tap_front $driver]
    if {$front ne ""} {
      $front setPlacementStatus PLACED
    }
    sram_tap_set $driver $state
  }
  sram_tap_drop_fronts [dict keys $choices]
}
