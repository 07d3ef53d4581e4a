# INPUTS
# The routed database is only read. Its wires are dropped in this session for
# the global route below, and nothing is written back.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(IN_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# LIMITS
# A new clock pin 100 um from its leaf driver adds about 15 fF and 250 ohm of
# clock wire, a few picoseconds on a buf_8 leaf against the tree's 0.1 ns skew
# target, so 100 um is the reach for the clock leaf and the scan neighbour.
set density_limit [setting ECO_DENSITY_LIMIT 55.0]   ;# percent
set added_cells [setting ECO_ADDED_CELLS 400]
set ring_width [setting ECO_RING 30.0]               ;# um
set reach [setting ECO_REACH 100.0]                  ;# um
set fanout_limit 8
set clock_slew_limit 0.15                            ;# ns at the typical corner
set skew_target 0.1                                  ;# ns, the tree's own target
set guard_patterns {}
foreach register {atten_state env mag g_table group_select hyst attack decay} {
  lappend guard_patterns "u_backoff.$register*"
}
set ctrl_patterns {u_backoff.attack* u_backoff.decay* u_backoff.hyst*}

set failures {}
set lines {}
proc out {text} {
  lappend ::lines $text
  puts $text
}

# PROCEDURES
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc is_register {inst} {
  regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  regexp {gcp} [[$inst getMaster] getName]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {point other} {
  expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc format_box {box} {
  format "(%.2f %.2f) (%.2f %.2f)" {*}$box
}

proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "eco_room: no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc signal_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# GUARD REGION
# The region is the one that holds the guard registers' group.
set guard_regions {}
set ctrl_registers {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set name [plain_name $inst]
  if {[matches $name $guard_patterns] && [$inst getGroup] ne "NULL" && [[$inst getGroup] getRegion] ne "NULL"} {
    lappend guard_regions [[$inst getGroup] getRegion]
  }
  if {[matches $name $ctrl_patterns]} {
    lappend ctrl_registers $inst
  }
}
set guard_regions [lsort -unique $guard_regions]

out "GUARD REGION"
if {[llength $guard_regions] != 1} {
  out "  [llength $guard_regions] regions hold the guard registers"
  lappend failures "guard region: [llength $guard_regions] regions hold the guard registers, not 1"
  set guard_boxes {}
} else {
  set guard_region [lindex $guard_regions 0]
  set guard_boxes [lmap box [$guard_region getBoundaries] {box_um $box}]
  out "  region [$guard_region getName] ([$guard_region getRegionType]), [llength $guard_boxes] box(es)"
  foreach box $guard_boxes {
    out "  box [format_box $box] um"
  }
}

# Sites that a new cell can take: in rows, and outside cells, placement
# blockages and the exclusive regions of other groups.
set site_width [um [[lindex [$block getRows] 0] getSpacing]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_area [expr {$site_width * $row_height}]
set core [box_um [$block getCoreArea]]

set obstacles {}
foreach blockage [$block getBlockages] {
  lappend obstacles [box_um [$blockage getBBox]]
}
foreach region [$block getRegions] {
  if {[llength $guard_regions] == 1 && $region eq $guard_region} {
    continue
  }
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    foreach box [$region getBoundaries] {
      lappend obstacles [box_um $box]
    }
  }
}

proc merged_length {spans} {
  set total 0.0
  set end -1e30
  foreach span [lsort -real -index 0 $spans] {
    lassign $span lx ux
    if {$ux <= $end} {
      continue
    }
    set total [expr {$total + $ux - max($lx, $end)}]
    set end $ux
  }
  return $total
}

# Returns the row sites, the free sites and the cell area within a box.
proc site_count {box} {
  lassign $box box_lx box_ly box_ux box_uy
  set row_sites 0
  set free_sites 0
  set cell_area 0.0
  foreach row [$::block getRows] {
    lassign [box_um [$row getBBox]] lx ly ux uy
    set middle [expr {($ly + $uy) / 2.0}]
    if {$middle < $box_ly || $middle > $box_uy} {
      continue
    }
    set lx [expr {max($lx, $box_lx)}]
    set ux [expr {min($ux, $box_ux)}]
    if {$ux <= $lx} {
      continue
    }
    set cells {}
    set blocked {}
    foreach obstacle $::obstacles {
      lassign $obstacle o_lx o_ly o_ux o_uy
      if {$o_uy > $middle && $o_ly < $middle && $o_ux > $lx && $o_lx < $ux} {
        lappend blocked [list [expr {max($o_lx, $lx)}] [expr {min($o_ux, $ux)}]]
      }
    }
    foreach inst [dict get $::row_insts $row] {
      lassign [box_um [$inst getBBox]] i_lx i_ly i_ux i_uy
      if {$i_ux > $lx && $i_lx < $ux} {
        lappend cells [list [expr {max($i_lx, $lx)}] [expr {min($i_ux, $ux)}]]
      }
    }
    set sites [expr {int(round(($ux - $lx) / $::site_width))}]
    set row_blocked [expr {int(round([merged_length $blocked] / $::site_width))}]
    set taken [expr {int(round([merged_length [concat $blocked $cells]] / $::site_width))}]
    incr row_sites [expr {$sites - $row_blocked}]
    incr free_sites [expr {$sites - $taken}]
    set cell_area [expr {$cell_area + [merged_length $cells] * $::row_height}]
  }
  list $row_sites $free_sites $cell_area
}

# Cells by row, so that each box looks at its own rows only
set row_insts [dict create]
set row_of_y [dict create]
foreach row [$block getRows] {
  dict set row_insts $row {}
  dict lappend row_of_y [[$row getBBox] yMin] $row
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $row_of_y [$box yMin]]} {
    foreach row [dict get $row_of_y [$box yMin]] {
      dict lappend row_insts $row $inst
    }
  }
}

if {[llength $guard_boxes] > 0} {
  set row_sites 0
  set free_sites 0
  set cell_area 0.0
  set ring_free 0
  foreach box $guard_boxes {
    lassign [site_count $box] box_rows box_free box_area
    incr row_sites $box_rows
    incr free_sites $box_free
    set cell_area [expr {$cell_area + $box_area}]
    lassign $box lx ly ux uy
    set outer [list [expr {max($lx - $ring_width, [lindex $core 0])}] [expr {max($ly - $ring_width, [lindex $core 1])}] \
      [expr {min($ux + $ring_width, [lindex $core 2])}] [expr {min($uy + $ring_width, [lindex $core 3])}]]
    incr ring_free [expr {[lindex [site_count $outer] 1] - $box_free}]
  }

  # Spare cells count in the density. The ECO's cells are sized by the
  # average of the other cells, which are larger than the spares.
  set group_cells 0
  set group_area 0.0
  set spare_cells 0
  set spare_area 0.0
  foreach group [$guard_region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      if {[string match spare_* [$inst getName]]} {
        incr spare_cells
        set spare_area [expr {$spare_area + $area}]
      } else {
        incr group_cells
        set group_area [expr {$group_area + $area}]
      }
    }
  }
  set average_cell [expr {$group_cells > 0 ? $group_area / $group_cells : 0.0}]
  set row_area [expr {$row_sites * $site_area}]
  set density [expr {100.0 * $cell_area / $row_area}]
  set eco_density [expr {100.0 * ($cell_area + $added_cells * $average_cell) / $row_area}]

  out [format "  row sites %d, free sites %d (%.0f um2)" $row_sites $free_sites [expr {$free_sites * $site_area}]]
  out [format "  free sites in a %.0f um ring around it %d (%.0f um2), outside blockages and other fences" \
    $ring_width $ring_free [expr {$ring_free * $site_area}]]
  out [format "  group cells %d, %.0f um2, average %.2f um2, and %d spare cells, %.0f um2" \
    $group_cells $group_area $average_cell $spare_cells $spare_area]
  out [format "  density %.1f%% now, %.1f%% with %d more cells of average size (limit %.1f%%)" \
    $density $eco_density $added_cells $density_limit]
  set room [expr {int(floor(($density_limit / 100.0 * $row_area - $cell_area) / $average_cell))}]
  out [format "  room for %d cells of average size at %.1f%%" $room $density_limit]
  if {$eco_density > $density_limit} {
    set needed [expr {($cell_area + $added_cells * $average_cell) / ($density_limit / 100.0) - $row_area}]
    lassign [lindex $guard_boxes 0] lx ly ux uy
    out [format "  %.0f um2 more row area needed, %d rows at the width of the first box" $needed \
      [expr {int(ceil($needed / (($ux - $lx) * $row_height)))}]]
    lappend failures [format "guard region: density %.1f%% with %d more cells is over %.1f%%" $eco_density $added_cells $density_limit]
  }
}

# NEW FLOP SITE
# The new control bit is placed with the attack, decay and hysteresis registers.
out ""
out "NEW FLOP SITE"
if {[llength $ctrl_registers] == 0} {
  lappend failures "no register matches $ctrl_patterns"
  set site [list 0.0 0.0]
} else {
  set x_sum 0.0
  set y_sum 0.0
  foreach inst $ctrl_registers {
    lassign [center $inst] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set site [list [expr {$x_sum / [llength $ctrl_registers]}] [expr {$y_sum / [llength $ctrl_registers]}]]
  out [format "  middle of %d control registers (%s): (%.2f %.2f) um" [llength $ctrl_registers] $ctrl_patterns {*}$site]
}

# CLOCK LEAVES
# A leaf is a net that reaches register clock pins. Its path is walked up
# through tree buffers and clock gates to the clock port.
proc clock_path {net} {
  set gates {}
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "" $gates]
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      lappend gates $inst
      set input [$inst findITerm CLK]
    } else {
      set input [signal_input $inst]
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return [list "" $gates]
    }
    set net [$input getNet]
  }
  return [list "" $gates]
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves $net]} {
    continue
  }
  set driver [driver_of $net]
  set sinks [expr {[llength [$net getITerms]] - ($driver eq "" ? 0 : 1)}]
  lassign [clock_path $net] root gates
  dict set leaves $net [dict create driver $driver sinks $sinks root $root gates $gates]
}

proc leaf_line {net} {
  set leaf [dict get $::leaves $net]
  set driver [dict get $leaf driver]
  if {$driver eq ""} {
    return [format "  %-28s no driver" [$net getName]]
  }
  set inst [$driver getInst]
  set nearest_pin 1e30
  foreach iterm [$net getITerms] {
    set nearest_pin [expr {min($nearest_pin, [distance $::site [center [$iterm getInst]]])}]
  }
  format "  %-26s %-24s %-13s %d sinks, driver %.1f um and nearest pin %.1f um from the site" [$net getName] \
    [plain_name $inst] [[$inst getMaster] getName] [dict get $leaf sinks] [distance $::site [center $inst]] $nearest_pin
}

out ""
out "CLOCK LEAVES"
set ctrl_gates {}
set ctrl_leaves [dict create]
foreach inst $ctrl_registers {
  set net [[$inst findITerm CLK] getNet]
  dict incr ctrl_leaves $net
  set gates [dict get $leaves $net gates]
  if {[llength $gates] > 0} {
    lappend ctrl_gates [lindex $gates 0]
  }
}
set ctrl_gates [lsort -unique $ctrl_gates]

proc nearest_spare {candidates} {
  set best ""
  set best_distance 1e30
  foreach net $candidates {
    set leaf [dict get $::leaves $net]
    if {[dict get $leaf driver] eq "" || [dict get $leaf sinks] >= $::fanout_limit} {
      continue
    }
    set leaf_distance [distance $::site [center [[dict get $leaf driver] getInst]]]
    if {$leaf_distance < $best_distance} {
      set best $net
      set best_distance $leaf_distance
    }
  }
  list $best $best_distance
}

if {[llength $ctrl_gates] != 1} {
  out "  the control registers sit behind [llength $ctrl_gates] clock gates"
  lappend failures "clock: the control registers sit behind [llength $ctrl_gates] clock gates, not 1"
} else {
  set gate [lindex $ctrl_gates 0]
  set gated_net [[$gate findITerm GCLK] getNet]
  set gate_root [lindex [clock_path [[$gate findITerm CLK] getNet]] 0]
  out "  gated clock [$gated_net getName] from [plain_name $gate] ([[$gate getMaster] getName]) on $gate_root"
  set gated_leaves {}
  dict for {net leaf} $leaves {
    if {[lsearch -exact [dict get $leaf gates] $gate] >= 0} {
      lappend gated_leaves $net
    }
  }
  out "  leaves of the gated clock (limit $fanout_limit sinks):"
  foreach net [lsort $gated_leaves] {
    set held [expr {[dict exists $ctrl_leaves $net] ? [dict get $ctrl_leaves $net] : 0}]
    out "[leaf_line $net], $held control registers"
  }
}

# THE ECO'S LEAF
# The ECO hangs the new register on the leaf of the first control register by
# name, the register that eco/patch.py takes as its clock model, and may not
# resize a tree cell. That leaf must have a spare sink and a driver within
# reach, and must keep its slew and arrival with one more clock pin. ECO_PATCH_JSON, where given, is
# the patch, whose clock model must be that register.
set model ""
foreach inst $ctrl_registers {
  set key [lindex [split [plain_name $inst] "$"] 0]
  if {$model eq "" || [string compare $key $model_key] < 0} {
    set model $inst
    set model_key $key
  }
}
if {$model ne ""} {
  set leaf_net [[$model findITerm CLK] getNet]
  out "  the ECO's leaf, that of $model_key:"
  out "[leaf_line $leaf_net]"
  if {[setting ECO_PATCH_JSON ""] ne ""} {
    set handle [open $::env(ECO_PATCH_JSON)]
    set patch_text [read $handle]
    close $handle
    set patch_models [regexp -all -inline {"clock_like": *"([^"]+)"} $patch_text]
    if {[llength $patch_models] == 0} {
      lappend failures "clock: the patch names no clock model"
    }
    foreach {match patch_model} $patch_models {
      set patch_key [lindex [split $patch_model "$"] 0]
      out "  the patch takes the clock of $patch_key"
      if {$patch_key ne $model_key} {
        lappend failures "clock: the patch hangs its register on the leaf of $patch_key, not of $model_key"
      }
    }
  }
  set leaf [dict get $leaves $leaf_net]
  set leaf_driver [dict get $leaf driver]
  if {$leaf_driver eq ""} {
    lappend failures "clock: the ECO's leaf [$leaf_net getName] has no driver"
  } else {
    set leaf_distance [distance $site [center [$leaf_driver getInst]]]
    if {[dict get $leaf sinks] >= $fanout_limit} {
      lappend failures "clock: the ECO's leaf [$leaf_net getName] has [dict get $leaf sinks] sinks, no spare under $fanout_limit"
    }
    if {$leaf_distance > $reach} {
      lappend failures [format "clock: the ECO's leaf driver is %.1f um from the site, over %.0f um" $leaf_distance $reach]
    }

    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set model_pin [get_pins [$model getName]/CLK]
    set before_slew [get_property $model_pin slew_max_rise]
    set before_arrival [late_arrival $model_pin]
    set driver_inst [$leaf_driver getInst]
    lassign [$driver_inst getLocation] x y
    set offset [expr {int($reach * $dbu)}]

    # The metal-only ECO's register is one of the spare flops within reach of
    # the driver. Two must lie there, and the farthest stands on the leaf for
    # the estimate.
    set leaf_spares {}
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        lassign [$inst getLocation] sx sy
        set spare_distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$spare_distance <= $offset} {
          lappend leaf_spares [list $spare_distance $inst]
        }
      }
    }
    out [format "  spare flops within %.0f um of the driver: %d" $reach [llength $leaf_spares]]
    if {[llength $leaf_spares] < 2} {
      lappend failures [format "clock: %d spare flops within %.0f um of the ECO leaf's driver, 2 needed" [llength $leaf_spares] $reach]
    }
    if {[llength $leaf_spares] > 0} {
      lassign [lindex [lsort -real -index 0 $leaf_spares] end] probe_distance probe
      set probe_pin [$probe findITerm CLK]
      set probe_tie [$probe_pin getNet]
      if {$probe_tie ne "NULL"} {
        $probe_tie setDoNotTouch 0
      }
      $probe_pin disconnect
      $probe_pin connect $leaf_net
      estimate_parasitics -placement
      set probe_slew [get_property [get_pins [$probe getName]/CLK] slew_max_rise]
      set after_arrival [late_arrival $model_pin]
      out [format "  spare flop %s on the leaf, %.1f um from the driver" [$probe getName] [expr {$probe_distance / $dbu}]]
    } else {
      set probe_slew $before_slew
      set after_arrival $before_arrival
    }
    set shift [expr {$after_arrival - $before_arrival}]
    out [format "  typical corner, with that flop on the leaf: slew %.3f ns (%.3f before, limit %.2f), arrival %+.3f ns (limit %.2f)" \
      $probe_slew $before_slew $clock_slew_limit $shift $skew_target]
    if {$probe_slew > $clock_slew_limit} {
      lappend failures [format "clock: the ECO's leaf reaches %.3f ns of slew with the new sink, over %.2f ns" $probe_slew $clock_slew_limit]
    }
    if {abs($shift) > $skew_target} {
      lappend failures [format "clock: the new sink moves the leaf's arrival by %.3f ns, over %.2f ns" $shift $skew_target]
    }
  }
}

set core_leaves {}
dict for {net leaf} $leaves {
  if {[dict get $leaf root] eq "clk_core" && [llength [dict get $leaf gates]] == 0} {
    lappend core_leaves $net
  }
}
lassign [nearest_spare $core_leaves] best best_distance
if {$best eq ""} {
  out "  no ungated clk_core leaf has a spare sink"
} else {
  out "  nearest ungated clk_core leaf with a spare sink, for a load-enable flop:"
  out [leaf_line $best]
}

# SCAN CHAINS
# A chain runs from scan_in through the scan inputs (SCD) of its flops, past
# any hold buffers, to scan_out.
proc scan_next {net} {
  set found {}
  set pending [list $net]
  for {set depth 0} {$depth < 16 && [llength $pending] > 0} {incr depth} {
    set next {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found $inst
        } elseif {[is_repeater $inst] && [signal_input $inst] eq $iterm} {
          set output [driver_of_inst $inst]
          if {$output ne ""} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set pending $next
  }
  return $found
}

proc reaches_port {net port} {
  set pending [list $net]
  for {set depth 0} {$depth < 16 && [llength $pending] > 0} {incr depth} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [is_repeater $inst] && [signal_input $inst] eq $iterm} {
          set output [driver_of_inst $inst]
          if {$output ne ""} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set pending $next
  }
  return 0
}

set scan_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_ports [list $index $bterm]
  }
}
set chains {}
set chain_of [dict create]
foreach item [lsort -integer -index 0 $scan_ports] {
  lassign $item index bterm
  set flops {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set next [scan_next $net]
    if {[llength $next] != 1 || [dict exists $chain_of [lindex $next 0]]} {
      break
    }
    set flop [lindex $next 0]
    lappend flops $flop
    dict set chain_of $flop [list $index [llength $flops]]
    set net [[$flop findITerm Q] getNet]
  }
  set clock ""
  if {[llength $flops] > 0} {
    set clock [lindex [clock_path [[[lindex $flops 0] findITerm CLK] getNet]] 0]
  }
  dict set chains $index [dict create length [llength $flops] clock $clock]
  if {[llength $flops] == 0 || ![reaches_port $net "scan_out\[$index\]"]} {
    lappend failures "scan: the walk from scan_in\[$index\] ends after [llength $flops] flops, short of scan_out\[$index\]"
  }
}

out ""
out "SCAN CHAINS"
set site_clock [expr {[llength $ctrl_gates] == 1 ? $gate_root : "clk_core"}]
set same_clock {}
dict for {index chain} $chains {
  out [format "  chain %d  %-8s %4d flops" $index [dict get $chain clock] [dict get $chain length]]
  if {[dict get $chain clock] eq $site_clock} {
    lappend same_clock [list $index [dict get $chain length]]
  }
}
if {[llength $same_clock] > 0} {
  set shortest [lindex [lsort -integer -index 1 $same_clock] 0 1]
  set longest [lindex [lsort -integer -index 1 $same_clock] end 1]
  set shortest_chains {}
  foreach item $same_clock {
    if {[lindex $item 1] == $shortest} {
      lappend shortest_chains [lindex $item 0]
    }
  }
  out "  $site_clock chains: $shortest to $longest flops, shortest: [join $shortest_chains {, }]"
}

set nearby {}
dict for {flop place} $chain_of {
  lappend nearby [list [distance $site [center $flop]] $flop {*}$place]
}
set nearby [lsort -real -index 0 $nearby]
out "  scan flops nearest to the site:"
set nearest_chain ""
set shown 0
foreach item $nearby {
  lassign $item flop_distance flop index position
  if {$shown < 6} {
    out [format "    %-44s chain %d, flop %d of %d, %.1f um" [plain_name $flop] $index $position \
      [dict get $chains $index length] $flop_distance]
    incr shown
  }
  if {$nearest_chain eq "" && [dict get $chains $index clock] eq $site_clock} {
    set nearest_chain $index
    set nearest_distance $flop_distance
  }
}
if {$nearest_chain eq ""} {
  out "  no $site_clock scan flop found"
  lappend failures "scan: no $site_clock scan flop found"
} else {
  set lengths {}
  foreach item $same_clock {
    lassign $item index length
    lappend lengths [expr {$index == $nearest_chain ? $length + 1 : $length}]
  }
  set joined [expr {[dict get $chains $nearest_chain length] + 1}]
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  out [format "  nearest %s chain %d at %.1f um (reach %.0f um); joined, it has %d flops and the %s chains differ by %d" \
    $site_clock $nearest_chain $nearest_distance $reach $joined $site_clock $spread]
  if {$nearest_distance > $reach} {
    lappend failures [format "scan: the nearest %s scan flop is %.1f um away, over %.0f um" $site_clock $nearest_distance $reach]
  }
}

# GLOBAL ROUTE USAGE
# The router gives usage by gcell only after a global route, so the routed
# nets are routed again here with the routing stage's layers and adjustments,
# from their pins. A gcell's usage counts its blockages and the adjustment's
# share as used, so 100% is overflow.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.1
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -allow_congestion -verbose

# The corridor runs from the guard region to the registers behind the
# dfe_atten pins.
set port_registers {}
foreach bterm [$block getBTerms] {
  if {![string match dfe_atten* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      lappend port_registers $inst
      break
    }
    set input [expr {[is_repeater $inst] ? [signal_input $inst] : ""}]
    set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
  }
}

set grid [$block getGCellGrid]
set die_box [$block getDieArea]
proc gcell_middles {lines end} {
  set middles {}
  foreach low $lines high [concat [lrange $lines 1 end] $end] {
    lappend middles [um [expr {($low + $high) / 2.0}]]
  }
  return $middles
}
set x_middles [gcell_middles [$grid getGridX] [$die_box xMax]]
set y_middles [gcell_middles [$grid getGridY] [$die_box yMax]]

proc gcell_range {middles low high} {
  set indices {}
  set index 0
  foreach middle $middles {
    if {$middle >= $low && $middle <= $high} {
      lappend indices $index
    }
    incr index
  }
  return $indices
}

# Returns the number of layers with usage data.
proc usage_table {title boxes} {
  out "  $title"
  out [format "    %-7s %9s %9s %7s %9s %9s" layer capacity usage usage free overflow]
  set cells {}
  foreach box $boxes {
    lassign $box lx ly ux uy
    foreach i [gcell_range $::x_middles $lx $ux] {
      foreach j [gcell_range $::y_middles $ly $uy] {
        lappend cells [list $i $j]
      }
    }
  }
  set cells [lsort -unique $cells]
  set layers 0
  foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$::tech findLayer $name]
    set capacity 0.0
    set usage 0.0
    set overflow 0
    foreach cell $cells {
      lassign $cell i j
      set cell_capacity [$::grid getCapacity $layer $i $j]
      set cell_usage [$::grid getUsage $layer $i $j]
      set capacity [expr {$capacity + $cell_capacity}]
      set usage [expr {$usage + $cell_usage}]
      if {$cell_usage > $cell_capacity} {
        incr overflow
      }
    }
    if {$capacity > 0 && $usage > 0} {
      incr layers
    }
    out [format "    %-7s %9.0f %9.0f %6.1f%% %9.0f %9d" $name $capacity $usage \
      [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}] [expr {$capacity - $usage}] $overflow]
  }
  out "    [llength $cells] gcells, overflow counts gcells over capacity"
  return $layers
}

out ""
out "GLOBAL ROUTE USAGE (tracks, blockages and layer adjustments counted as used)"
set corridor {}
if {[llength $guard_boxes] > 0 && [llength $port_registers] > 0} {
  set corridor [lindex $guard_boxes 0]
  foreach box [concat $guard_boxes [lmap inst $port_registers {box_um [$inst getBBox]}]] {
    lassign $box lx ly ux uy
    set corridor [list [expr {min([lindex $corridor 0], $lx)}] [expr {min([lindex $corridor 1], $ly)}] \
      [expr {max([lindex $corridor 2], $ux)}] [expr {max([lindex $corridor 3], $uy)}]]
  }
}
out "  dfe_atten port registers: [join [lsort [lmap inst $port_registers {plain_name $inst}]] {, }]"
set die [box_um $die_box]
if {[usage_table "whole die" [list $die]] == 0} {
  lappend failures "route usage: the global route left no usage data"
}
if {[llength $guard_boxes] > 0} {
  if {[usage_table "guard region" $guard_boxes] == 0} {
    lappend failures "route usage: no usage data over the guard region"
  }
}
if {[llength $corridor] == 0} {
  lappend failures "route usage: no corridor from the guard region to the dfe_atten port registers"
} elseif {[usage_table "corridor [format_box $corridor] um" [list $corridor]] == 0} {
  lappend failures "route usage: no usage data over the corridor"
}

# RESULT
out ""
if {[llength $failures] == 0} {
  out "RESULT PASS"
} else {
  foreach failure $failures {
    out "FAIL $failure"
  }
  out "RESULT FAIL"
}
set report [open $report_dir/eco_room.txt w]
puts $report [join $lines "\n"]
close $report
if {[llength $failures] > 0} {
  error "eco_room: [llength $failures] check(s) failed: [join $failures {; }]"
}
