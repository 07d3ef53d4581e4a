# GATED BRANCH BALANCE
# The tree builder takes the branches behind the clock gates to be shorter than they come out.
# With buffers sized for their loads their registers arrived up to 0.29 ns after the clock's mean,
# and the registers of some table gates 0.2 ns before it. Each gate whose registers lie off the
# mean is moved, as a sink, to another net of the ungated tree whose arrival is nearer to what
# the gate needs. No cell is added, and a tree buffer left without loads is removed.

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# The clock gate whose output clocks a net, or "" where the net hangs on the ungated tree.
proc clock_gate_above {net} {
  while {$net ne "NULL"} {
    set driver [clock_net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {gcp} $master]} {
      return $driver
    }
    if {![regexp {^sg13g2_buf_} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc clock_rise_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock_balance: no rising arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean arrival of the clock's registers, and of the registers behind each gate, in a dict with
# the keys mean and gates (gate -> {sum count}).
proc clock_register_offsets {clock corner masters_left_out} {
  set sum 0.0
  set count 0
  set gates [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $masters_left_out} {
      continue
    }
    set arrival [clock_rise_arrival $pin $clock $corner]
    set sum [expr {$sum + $arrival}]
    incr count
    set gate [clock_gate_above [[sta::sta_to_db_pin $pin] getNet]]
    if {$gate ne ""} {
      dict update gates $gate entry {
        if {![info exists entry]} {
          set entry {0.0 0}
        }
        lassign $entry gate_sum gate_count
        set entry [list [expr {$gate_sum + $arrival}] [expr {$gate_count + 1}]]
      }
    }
  }
  if {$count == 0} {
    error "clock_balance: $clock has no registers"
  }
  return [dict create mean [expr {$sum / $count}] gates $gates]
}

# Removes tree buffers that drive nothing, from the given net upwards.
proc clock_remove_unloaded {net} {
  set removed 0
  while {$net ne "NULL" && [clock_net_loads $net] == 0} {
    set driver [clock_net_driver $net]
    if {$driver eq "" || ![regexp {^clkbuf_} [$driver getName]]} {
      break
    }
    set above [[$driver findITerm A] getNet]
    dict set ::clock_balance_removed [$driver getName] 1
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
  return $removed
}

# Moves each gate whose registers lie more than tolerance from the clock's mean to the tree net,
# within radius microns, that brings them closest to it. Returns the number of gates moved.
proc balance_gated_branches {clock corner tolerance radius masters_left_out} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set offsets [clock_register_offsets $clock $corner $masters_left_out]
  set mean [dict get $offsets mean]

  # Taps: ungated tree buffers of this clock outside the bank fences, with room for one more load.
  set taps {}
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_} [$inst getName]] || [bank_of $inst] ne ""} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [clock_net_loads $net] >= $::cluster_size || [clock_gate_above $net] ne ""} {
      continue
    }
    set pin [get_pins [$inst getName]/X]
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend taps [list [$inst getName] $net [expr {($early + $late) / 2.0}] $x $y]
  }

  set moved 0
  set removed 0
  set ::clock_balance_removed [dict create]
  dict for {gate entry} [dict get $offsets gates] {
    lassign $entry gate_sum gate_count
    set offset [expr {$gate_sum / $gate_count - $mean}]
    if {abs($offset) <= $tolerance} {
      continue
    }
    set clock_iterm [$gate findITerm CLK]
    set old_net [$clock_iterm getNet]
    set target [expr {[clock_rise_arrival [get_pins [$gate getName]/CLK] $clock $corner] - $offset}]
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set best_error [expr {abs($offset)}]
    foreach tap $taps {
      lassign $tap name net arrival x y
      if {[dict exists $::clock_balance_removed $name] || $net eq $old_net
          || [clock_net_loads $net] >= $::cluster_size} {
        continue
      }
      set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
      if {$distance > $radius} {
        continue
      }
      # About 0.2 ps a micron of wire to the gate's clock pin at the slow corner.
      set error [expr {abs($arrival + 0.0002 * $distance - $target)}]
      if {$error < $best_error - 0.02} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq ""} {
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $best
    incr removed [clock_remove_unloaded $old_net]
    incr moved
  }
  puts [format "clock_balance: %s %d gates moved to other taps, %d tree buffers removed" $clock $moved $removed]
  return $moved
}

proc report_gated_offsets {clock corner masters_left_out} {
  set offsets [clock_register_offsets $clock $corner $masters_left_out]
  set mean [dict get $offsets mean]
  set low 0.0
  set high 0.0
  dict for {gate entry} [dict get $offsets gates] {
    lassign $entry gate_sum gate_count
    set offset [expr {$gate_sum / $gate_count - $mean}]
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
  }
  puts [format "clock_balance: %s at %s, mean %.3f ns, gated groups from %+.3f to %+.3f ns" $clock $corner $mean $low $high]
}


# Register clock pins below a tree buffer, through the tree buffers under it.
proc clock_pins_below {inst} {
  set pins {}
  set nets [list [[$inst findITerm X] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[regexp {^clkbuf_} [$load getName]]} {
          lappend next [[$load findITerm X] getNet]
        } elseif {[regexp {^sg13g2_s?df} [[$load getMaster] getName]]} {
          lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    set nets $next
  }
  return $pins
}

# DRIVER SIZES BY ARRIVAL
# Each driver is sized, one step a round, until the registers below it arrive within tolerance
# of the clock's mean: up where they are late, down where they are early and the output slew
# stays within slew_limit. Returns the final masters in a dict.
proc size_drivers_to_mean {drivers clock corner tolerance slew_limit rounds masters_left_out} {
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set below [dict create]
  foreach driver $drivers {
    dict set below $driver [clock_pins_below $driver]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set mean [dict get [clock_register_offsets $clock $corner $masters_left_out] mean]
    set changed 0
    foreach driver $drivers {
      set pins [dict get $below $driver]
      if {[llength $pins] == 0} {
        continue
      }
      set sum 0.0
      foreach pin $pins {
        set sum [expr {$sum + [clock_rise_arrival $pin $clock $corner]}]
      }
      set offset [expr {$sum / [llength $pins] - $mean}]
      set index [lsearch -exact $sizes [[$driver getMaster] getName]]
      if {$offset > $tolerance && $index < [llength $sizes] - 1} {
        $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
        incr changed
      } elseif {$offset < -$tolerance && $index > 0} {
        set old [$driver getMaster]
        $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index - 1}]]]
        estimate_parasitics -placement
        if {[get_property [get_pins [$driver getName]/X] slew_max_rise] > $slew_limit} {
          $driver swapMaster $old
        } else {
          incr changed
        }
      }
    }
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
  }
  set masters [dict create]
  foreach driver $drivers {
    dict incr masters [[$driver getMaster] getName]
  }
  return $masters
}

# CHECKED GATE MOVES
# The compact outline's lanes lie farther from early taps, and gates moved on the wire estimate
# alone over 200 um or more sometimes came out later than before (0.49 ns after the mean, where
# the unmoved branches were within 0.24 ns). Here the gates go in order of their offset, each
# to a tap that no other gate took in this pass, and a move stands only if the gate's registers,
# timed again on the new wires, come at least 20 ps nearer to the clock's mean.
proc gate_register_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$load getMaster] getName]]} {
          lappend next [[$load findITerm X] getNet]
        } elseif {[regexp {^sg13g2_s?df} [[$load getMaster] getName]]} {
          lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    set nets $next
  }
  return $pins
}

proc gate_offset {gate clock corner mean} {
  set pins [gate_register_pins $gate]
  if {[llength $pins] == 0} {
    return 0.0
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_rise_arrival $pin $clock $corner]}]
  }
  expr {$sum / [llength $pins] - $mean}
}

proc balance_gated_branches_checked {clock corner tolerance radius masters_left_out} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set offsets [clock_register_offsets $clock $corner $masters_left_out]
  set mean [dict get $offsets mean]
  set taps {}
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_} [$inst getName]] || [bank_of $inst] ne ""} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [clock_net_loads $net] >= $::cluster_size || [clock_gate_above $net] ne ""} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 4 [get_pins [$inst getName]/X]}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend taps [list [$inst getName] $net [expr {($early + $late) / 2.0}] $x $y]
  }

  set order {}
  dict for {gate entry} [dict get $offsets gates] {
    lassign $entry gate_sum gate_count
    set offset [expr {$gate_sum / $gate_count - $mean}]
    if {abs($offset) > $tolerance} {
      lappend order [list $gate $offset]
    }
  }
  set order [lsort -real -decreasing -index 1 [lmap item $order {list [lindex $item 0] [expr {abs([lindex $item 1])}] [lindex $item 1]}]]

  set used [dict create]
  set old_nets {}
  set moved 0
  set refused 0
  foreach item $order {
    lassign $item gate size offset
    set clock_iterm [$gate findITerm CLK]
    set old_net [$clock_iterm getNet]
    set target [expr {[clock_rise_arrival [get_pins [$gate getName]/CLK] $clock $corner] - $offset}]
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set best_error $size
    foreach tap $taps {
      lassign $tap name net arrival x y
      if {[dict exists $used $name] || $net eq $old_net || [clock_net_loads $net] >= $::cluster_size} {
        continue
      }
      set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
      if {$distance > $radius} {
        continue
      }
      set error [expr {abs($arrival + 0.0002 * $distance - $target)}]
      if {$error < $best_error - 0.02} {
        set best $tap
        set best_error $error
      }
    }
    if {$best eq ""} {
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect [lindex $best 1]
    estimate_parasitics -placement
    set after [gate_offset $gate $clock $corner $mean]
    if {abs($after) < $size - 0.02} {
      dict set used [lindex $best 0] 1
      lappend old_nets [$old_net getName]
      incr moved
    } else {
      $clock_iterm disconnect
      $clock_iterm connect $old_net
      estimate_parasitics -placement
      incr refused
    }
  }
  # Two moved gates may have left the same tap, and a removal takes the nets above it too,
  # so each net is looked up again by name.
  set removed 0
  set ::clock_balance_removed [dict create]
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr removed [clock_remove_unloaded $net]
    }
  }
  puts [format "clock_balance: %s %d gates moved to other taps, %d moves undone, %d tree buffers removed" \
    $clock $moved $refused $removed]
  return $moved
}

# Tree buffers behind each gate whose registers still lie more than tolerance from the clock's
# mean, in the order of their depth. A gate that already hangs on the earliest tap near it can
# only be brought in by its own branch.
proc gated_tree_drivers {clock corner tolerance masters_left_out} {
  set offsets [clock_register_offsets $clock $corner $masters_left_out]
  set mean [dict get $offsets mean]
  set drivers {}
  dict for {gate entry} [dict get $offsets gates] {
    lassign $entry gate_sum gate_count
    if {abs($gate_sum / $gate_count - $mean) <= $tolerance} {
      continue
    }
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {[$iterm isInputSignal] && [regexp {^clkbuf_} [$load getName]]} {
            lappend drivers $load
            lappend next [[$load findITerm X] getNet]
          }
        }
      }
      set nets $next
    }
  }
  return $drivers
}

# LEAVES OFF THE MEAN
# The drivers of the ungated tree's register clock nets, among the clock's own tree buffers,
# where one of the registers lies more than tolerance from the clock's mean.
proc off_mean_leaf_drivers {clock corner tolerance masters_left_out} {
  set mean [dict get [clock_register_offsets $clock $corner $masters_left_out] mean]
  set drivers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $masters_left_out} {
      continue
    }
    if {abs([clock_rise_arrival $pin $clock $corner] - $mean) <= $tolerance} {
      continue
    }
    set driver [clock_net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver ne "" && [regexp {^clkbuf_} [$driver getName]] && [lsearch -exact $drivers $driver] < 0} {
      lappend drivers $driver
    }
  }
  return $drivers
}

proc leaf_offset {leaf clock corner mean} {
  set pins [clock_pins_below $leaf]
  if {[llength $pins] == 0} {
    return 0.0
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_rise_arrival $pin $clock $corner]}]
  }
  expr {$sum / [llength $pins] - $mean}
}

# CHECKED LEAF MOVES
# Each leaf buffer of the clock's ungated tree whose registers still lie more than tolerance
# from the mean is moved, as the gates are, to a tap of the ungated tree within radius microns,
# worst first. A leaf inside a bank fence may move, but no fenced buffer is a tap. A move stands
# only if the leaf's registers, timed again, come at least 20 ps nearer to the clock's mean.
proc balance_leaves_checked {clock corner tolerance radius masters_left_out} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean [dict get [clock_register_offsets $clock $corner $masters_left_out] mean]
  set taps {}
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_} [$inst getName]] || ![string match "*_$clock" [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [clock_gate_above $net] ne ""} {
      continue
    }
    if {[regexp {^clkbuf_leaf_} [$inst getName]]} {
      set offset [leaf_offset $inst $clock $corner $mean]
      if {abs($offset) > $tolerance} {
        lappend leaves [list $inst [expr {abs($offset)}] $offset]
      }
    }
    if {[clock_net_loads $net] >= $::cluster_size || [bank_of $inst] ne ""} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 4 [get_pins [$inst getName]/X]}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend taps [list [$inst getName] $net [expr {($early + $late) / 2.0}] $x $y]
  }
  set used [dict create]
  set old_nets {}
  set moved 0
  set refused 0
  foreach item [lsort -real -decreasing -index 1 $leaves] {
    lassign $item leaf size offset
    set input [$leaf findITerm A]
    set old_net [$input getNet]
    set target [expr {[clock_rise_arrival [get_pins [$leaf getName]/A] $clock $corner] - $offset}]
    lassign [$leaf getLocation] leaf_x leaf_y
    set best ""
    set best_error $size
    foreach tap $taps {
      lassign $tap name net arrival x y
      if {[dict exists $used $name] || $net eq $old_net || $name eq [$leaf getName]
          || [clock_net_loads $net] >= $::cluster_size} {
        continue
      }
      set distance [expr {double(abs($x - $leaf_x) + abs($y - $leaf_y)) / $dbu}]
      if {$distance > $radius} {
        continue
      }
      set error [expr {abs($arrival + 0.0002 * $distance - $target)}]
      if {$error < $best_error - 0.02} {
        set best $tap
        set best_error $error
      }
    }
    if {$best eq ""} {
      continue
    }
    $input disconnect
    $input connect [lindex $best 1]
    estimate_parasitics -placement
    set after [leaf_offset $leaf $clock $corner $mean]
    if {abs($after) < $size - 0.02} {
      dict set used [lindex $best 0] 1
      lappend old_nets [$old_net getName]
      incr moved
    } else {
      $input disconnect
      $input connect $old_net
      estimate_parasitics -placement
      incr refused
    }
  }
  set removed 0
  set ::clock_balance_removed [dict create]
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr removed [clock_remove_unloaded $net]
    }
  }
  puts [format "clock_balance: %s %d leaves moved to other taps, %d moves undone, %d tree buffers removed" \
    $clock $moved $refused $removed]
  return $moved
}
