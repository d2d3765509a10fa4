# ============================================================================
# hold_padding.tcl : one delay cell at each hold endpoint
# ============================================================================

# Delay cells
# The kit's hold buffers fall under the flow's bar on fractional drive. At a
# load pin, whose net is short, one of them gives the delay of a chain of up
# to four BUFx2, where hold repair strings BUFx2 and BUFx4 from the driver.
# They are freed only while the endpoints are padded. The gains are those
# measured at FF in front of a flip-flop's D pin.
set delay_cells {
  HB1xp67_ASAP7_75t_R  13
  HB2xp67_ASAP7_75t_R  21
  HB3xp67_ASAP7_75t_R  31
  HB4xp67_ASAP7_75t_R  42
}

# A pin whose cell gave too little gets the next larger one, or a second
# cell in front once the largest stands, up to this many times
set padding_passes 4

# Worst hold and setup slack at one pin, in ps
proc hold_slack {pin} {
  set path_end [lindex [find_timing_paths -path_delay min -to $pin] 0]
  expr {$path_end eq "" ? 1e6 : [sta::time_sta_ui [$path_end slack]]}
}

proc setup_slack {pin} {
  set path_end [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0]
  expr {$path_end eq "" ? 1e6 : [sta::time_sta_ui [$path_end slack]]}
}

proc insert_delay_cell {cell pin name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $name -net_name ${name}_net -location [list $x $y]
}

# Pads every endpoint under the hold margin, at any corner, with one delay
# cell at its pin, chosen from the gain that it needs. A step that would take
# setup at SS under its margin is taken back. Returns a line for each pin,
# and one for each port that is left to its own buffer.
proc pad_hold_endpoints {hold_margin setup_margin name} {
  global delay_cells padding_passes
  set cell_names [dict keys $delay_cells]
  unset_dont_use [get_lib_cells $cell_names]

  set endpoints {}
  set lines {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $hold_margin] {
    set pin [$path_end pin]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {[get_property $pin is_port]} {
      lappend lines [format "%-72s %7.1f ps  output port, left" [get_full_name $pin] $slack]
    } else {
      dict set endpoints [get_full_name $pin] $slack
    }
  }

  set cells {}
  dict for {pin_name slack} $endpoints {
    set cell [lindex $cell_names end]
    dict for {candidate gain} $delay_cells {
      if {$gain >= $hold_margin - $slack} {
        set cell $candidate
        break
      }
    }
    dict set cells $pin_name [list [insert_delay_cell $cell [get_pins $pin_name] $name] $cell]
  }

  for {set pass 1} {$pass <= $padding_passes} {incr pass} {
    set changed 0
    dict for {pin_name entry} $cells {
      lassign $entry inst cell
      set pin [get_pins $pin_name]
      if {[hold_slack $pin] >= $hold_margin} {
        continue
      }
      set larger [lindex $cell_names [expr {[lsearch $cell_names $cell] + 1}]]
      if {$larger ne ""} {
        replace_cell [$inst getName] $larger
        if {[setup_slack $pin] < $setup_margin} {
          replace_cell [$inst getName] $cell
          dict unset cells $pin_name
          lappend lines [format "%-72s %7.1f ps  setup stops %s" $pin_name [hold_slack $pin] $larger]
          continue
        }
        dict set cells $pin_name [list $inst $larger]
      } else {
        set input [get_pins [get_full_name [sta::db_to_sta_inst $inst]]/A]
        set front [insert_delay_cell [lindex $cell_names 0] $input $name]
        if {[setup_slack $pin] < $setup_margin} {
          remove_buffers [list $front]
          dict unset cells $pin_name
          lappend lines [format "%-72s %7.1f ps  setup stops a second cell" $pin_name [hold_slack $pin]]
          continue
        }
        dict set cells $pin_name [list $front [lindex $cell_names 0]]
      }
      incr changed
    }
    if {!$changed} {
      break
    }
  }

  dict for {pin_name entry} $cells {
    lappend lines [format "%-72s %7.1f -> %6.1f ps  %s" $pin_name [dict get $endpoints $pin_name] \
                     [hold_slack [get_pins $pin_name]] [lindex $entry 1]]
  }
  set_dont_use [get_lib_cells $cell_names]
  return $lines
}
