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
# the tuning window at either corner is moved to the branch net and driver
# size whose change of lead on the estimate brings its extracted leads
# nearest the target. Only the change is taken from the estimate, since its
# error is much the same before and after a move. The next extraction
# confirms the move.

# The lead is the mean over the registers that drive the SRAM's inputs of
# their clock arrival less the SRAM's, midway between early and late, as
# the clock report of the final design takes it (Iriomote-MMU design plan,
# section 4: 30 to 40 ps at FF, aimed at 35, and at SS the same window
# scaled by the tree's ratio of SS to FF insertion). Here the ratio is that
# of the SRAM's own registers, which differs from the whole tree's by less
# than a hundredth.
set sram_tap_target   35

# An SRAM is tuned when its lead at FF, or at SS over the ratio, lies
# outside this window, 2 ps inside the plan's on each side for the routes
# that the other moves change
set sram_tap_window   {32 38}

# Taps are sought on the tree's branch nets whose drivers stand within 80 um
# of the SRAM's clock pin and switch 10 to 70 ps before the SRAM is due, the
# nearest three of each depth, with each driver size, and each with a buffer
# in front of the driver, whose delay fills the steps between the levels of
# the tree (10 to 30 ps at FF)
set sram_tap_reach    80
set sram_tap_tries    3
set sram_tap_path     {10 70}
set sram_tap_drivers  {BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
                       BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set sram_tap_fronts   {{} BUFx4f_ASAP7_75t_SL}

# A round chooses, routes again and extracts; the last confirms
set sram_tap_rounds   3

# ----------------------------------------------------------------------------
# Leads
# ----------------------------------------------------------------------------

# Rising clock arrival at an instance pin, midway between early and late
proc sram_tap_arrival {scene iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Mean lead of an SRAM over the clock pins of its launching registers at FF
# and at SS, the ratio of the registers' mean arrivals at SS and FF, and
# their mean arrival at FF
proc sram_tap_leads {sram register_clocks} {
  set result {}
  foreach scene {fast slow} {
    set total 0.0
    foreach iterm $register_clocks {
      set total [expr {$total + [sram_tap_arrival $scene $iterm]}]
    }
    set mean($scene) [expr {$total / [llength $register_clocks]}]
    lappend result [expr {$mean($scene) - [sram_tap_arrival $scene [$sram findITerm clk]]}]
  }
  lappend result [expr {$mean(slow) / $mean(fast)}] $mean(fast)
}

# Distance of the leads from the target, the SS lead taken back to FF by the
# ratio, the larger of the two
proc sram_tap_error {lead_fast lead_slow ratio} {
  global sram_tap_target
  expr {max(abs($lead_fast - $sram_tap_target), abs($lead_slow / $ratio - $sram_tap_target))}
}

proc sram_tap_inside {lead_fast lead_slow ratio} {
  global sram_tap_window
  lassign $sram_tap_window low high
  set scaled [expr {$lead_slow / $ratio}]
  expr {$lead_fast >= $low && $lead_fast <= $high && $scaled >= $low && $scaled <= $high}
}

# Every SRAM with its clock driver and the clock pins of the registers that
# drive its data, address and control pins
proc sram_tap_list {} {
  set entries {}
  foreach sram [[ord::get_db_block] getInsts] {
    if {![[$sram getMaster] isBlock]} {
      continue
    }
    set driver [driving_pin [[$sram findITerm clk] getNet]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "[$sram getName] has no clock driver of its own"
    }
    set registers [sram_input_registers [sta::db_to_sta_inst $sram]]
    if {![llength $registers]} {
      error "no register drives the inputs of [$sram getName]"
    }
    lappend entries [list $sram [$driver getInst] [lmap register $registers {$register findITerm CLK}]]
  }
  return $entries
}

# ----------------------------------------------------------------------------
# Candidates and choice
# ----------------------------------------------------------------------------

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

# Chooses, for each SRAM whose extracted leads lie outside the tuning
# window, the state of its driver that the estimate puts nearest the target
# at both corners. The extracted parasitics must be loaded. Returns the
# extracted leads, the choices as {driver state} pairs, a report line for
# each SRAM and one for each trial; the design is left as it was, on
# estimated parasitics.
proc choose_sram_taps {} {
  global sram_tap_target sram_tap_drivers sram_tap_fronts sram_tap_reach sram_tap_tries sram_tap_path
  lassign $sram_tap_path path_least path_most
  set srams [sram_tap_list]
  set extracted {}
  foreach entry $srams {
    lassign $entry sram driver register_clocks
    dict set extracted $sram [sram_tap_leads $sram $register_clocks]
  }
  set branch_nets [tree_branch_nets clk_core]
  set branch_depth [dict create {*}$branch_nets]

  set choices {}
  set lines {}
  set trials {}
  sram_tap_estimate
  foreach entry $srams {
    lassign $entry sram driver register_clocks
    lassign [dict get $extracted $sram] lead_fast lead_slow ratio
    set start [sram_tap_state $driver]
    set start_net [lindex $start 0]
    set line [format "%-36s %6.1f %6.1f ps  %-26s %-20s %s" [$sram getName] $lead_fast $lead_slow [$start_net getName] \
                [lindex $start 1] [expr {[lindex $start 4] eq "" ? "" : "behind [lindex $start 4]"}]]
    set allowed [dict exists $branch_depth $start_net]
    if {$allowed && [sram_tap_inside $lead_fast $lead_slow $ratio]} {
      lappend lines "$line  kept"
      continue
    }

    # A tap off the branch nets is left whatever its leads
    lassign [sram_tap_leads $sram $register_clocks] estimate_fast estimate_slow - mean_fast
    if {$allowed} {
      set best [list $start $lead_fast $lead_slow [dict get $branch_depth $start_net]]
      set best_error [sram_tap_error $lead_fast $lead_slow $ratio]
    } else {
      set best ""
      set best_error 1e9
    }
    set due [expr {$mean_fast - $sram_tap_target}]
    set candidates [sram_tap_candidates $sram $branch_nets $sram_tap_reach $sram_tap_tries {sram_tap_arrival fast} \
                      [expr {$due - $path_most}] [expr {$due - $path_least}]]
    if {$allowed && $start_net ni $candidates} {
      set candidates [linsert $candidates 0 $start_net [dict get $branch_depth $start_net]]
    }
    foreach {net depth} $candidates {
      if {$net eq $start_net} {
        set place [lrange $start 2 3]
      } else {
        set place [centre [[driving_pin $net] getInst]]
      }
      # The leads grow with the driver's size, so the sizes stop once one
      # passes the target at both corners. A front buffer only takes lead
      # away, so it is tried where the net alone passes the target.
      set passed 0
      foreach front_master $sram_tap_fronts {
        if {$front_master ne "" && !$passed} {
          break
        }
        foreach master $sram_tap_drivers {
          set state [list $net $master {*}$place $front_master]
          sram_tap_set $driver $state
          sram_tap_estimate
          lassign [sram_tap_leads $sram $register_clocks] trial_fast trial_slow
          set predicted_fast [expr {$lead_fast + $trial_fast - $estimate_fast}]
          set predicted_slow [expr {$lead_slow + $trial_slow - $estimate_slow}]
          set error [sram_tap_error $predicted_fast $predicted_slow $ratio]
          lappend trials [format "%-36s %-26s %5s %-20s %-20s %7.1f %7.1f" [$sram getName] [$net getName] $depth $master \
                            [expr {$front_master eq "" ? "-" : $front_master}] $predicted_fast $predicted_slow]
          if {$error < $best_error} {
            set best [list $state $predicted_fast $predicted_slow $depth]
            set best_error $error
          }
          if {min($predicted_fast, $predicted_slow / $ratio) > $sram_tap_target} {
            set passed 1
            break
          }
        }
      }
    }
    sram_tap_set $driver $start
    sram_tap_estimate
    if {$best eq ""} {
      error "no branch net within $sram_tap_reach um of [$sram getName] clocks it $path_least to $path_most ps before it is due"
    }
    lassign $best state predicted_fast predicted_slow depth
    if {$state eq $start} {
      lappend lines "$line  no better tap"
      continue
    }
    lappend choices $driver $state
    set front_master [lindex $state 4]
    lappend lines [format "%s  -> %-26s %-20s %s depth %s, %.1f and %.1f ps predicted (estimate %.1f and %.1f ps before)" \
                     $line [[lindex $state 0] getName] [lindex $state 1] \
                     [expr {$front_master eq "" ? "" : "behind $front_master,"}] $depth $predicted_fast $predicted_slow \
                     $estimate_fast $estimate_slow]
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
