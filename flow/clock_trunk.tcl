# CLOCK TRUNKS
# The upper levels of both trees are set by the floorplan: a root beside each clock pin, hubs,
# taps over the unit regions and a feed in each bank fence, with fixed masters and places. The
# tree builder grows the levels below the taps and feeds. Every point comes from region boxes,
# so the trunk is the same on any placement, and a sink joins the tap of the zone it lies in.
set trunk_prefix clktrunk_

proc trunk_box {name} {
  set region [$::block findRegion $name]
  if {$region eq "NULL"} {
    error "clock_trunk: no region $name"
  }
  set box [lindex [$region getBoundaries] 0]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}
}

proc box_middle {box} {
  lassign $box lx ly ux uy
  list [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]
}

# The row under a point and the site nearest to it; a buffer takes the row's orientation.
proc trunk_site {x y} {
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set ly [$box yMin]
    if {[dbu $x] < [$box xMin] || [dbu $x] >= [$box xMax] || [dbu $y] < $ly || [dbu $y] >= [$box yMax]} {
      continue
    }
    set origin [lindex [$row getOrigin] 0]
    set site [[$row getSite] getWidth]
    set sx [expr {$origin + (([dbu $x] - $origin) / $site) * $site}]
    set best [list $sx $ly [$row getOrient]]
  }
  if {$best eq ""} {
    error [format "clock_trunk: no row at %.1f %.1f um" $x $y]
  }
  return $best
}

proc dbu {value} {
  expr {int(round($value * $::dbu))}
}

proc trunk_buffer {name master point group} {
  lassign $point x y
  set cell [[ord::get_db] findMaster $master]
  # A cell that joins a fence must lie wholly inside it.
  if {$group ne ""} {
    set box [lindex [[[$::block findGroup $group] getRegion] getBoundaries] 0]
    set x [expr {min($x, ([$box xMax] - [$cell getWidth]) / double($::dbu))}]
  }
  lassign [trunk_site $x $y] sx sy orient
  set inst [odb::dbInst_create $::block $cell $::trunk_prefix$name]
  $inst setOrient $orient
  $inst setLocation $sx $sy
  $inst setPlacementStatus FIRM
  if {$group ne ""} {
    [$::block findGroup $group] addInst $inst
  }
  return $inst
}

# A net named as its driver leaves the net without parasitics in a SPEF that maps both names.
proc trunk_net {name} {
  set net [odb::dbNet_create $::block clknet_trunk_$name]
  $net setSigType CLOCK
  return $net
}

# Hangs a buffer on a driver net and gives it an output net of its own.
proc trunk_stage {name master point group parent_net} {
  set inst [trunk_buffer $name $master $point $group]
  set net [trunk_net $name]
  [$inst findITerm A] connect $parent_net
  [$inst findITerm X] connect $net
  $inst setDoNotTouch 1
  dict set ::trunk_cells $name [list $inst $net]
  return $net
}

proc inside {point box} {
  lassign $point x y
  lassign $box lx ly ux uy
  expr {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy}
}

# ZONES
# Boxes that tile the core, each with its tap at the middle of the regions it serves.
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}] \
  core_lx core_ly core_ux core_uy
set west [trunk_box refbuf_lane0]
set east [trunk_box profile]
set lane1 [trunk_box lane1]
set lane2 [trunk_box lane2]
set lane3 [trunk_box lane3]
set lane4 [trunk_box lane4]
set guard [trunk_box guard]
set ssb [trunk_box ssb]
set bridge [trunk_box bridge_regs]
set band_ly [lindex $west 1]
set strip_uy [lindex $guard 3]
set band_uy [lindex $lane1 3]
set west_ux [lindex $lane1 0]
set east_lx [lindex $lane4 2]
set ssb_middle [expr {([lindex $ssb 0] + [lindex $ssb 2]) / 2.0}]
set band_middle [expr {($band_ly + $band_uy) / 2.0}]
set strip_middle [expr {($core_ly + $strip_uy) / 2.0}]

# name {zone box} {tap point} tap master, hub
set core_zones [list \
  west     [list $core_lx $strip_uy $west_ux $core_uy]               [box_middle $west] sg13g2_buf_16 west \
  lanes12  [list $west_ux $strip_uy [lindex $lane2 2] [lindex $bridge 1]] \
           [box_middle [list [lindex $lane1 0] $band_ly [lindex $lane2 2] $band_uy]] sg13g2_buf_16 west \
  lanes34  [list [lindex $lane3 0] $strip_uy $east_lx [lindex $bridge 1]] \
           [box_middle [list [lindex $lane3 0] $band_ly [lindex $lane4 2] $band_uy]] sg13g2_buf_16 east \
  profile  [list $east_lx $strip_uy $core_ux $core_uy]               [box_middle $east] sg13g2_buf_16 east \
  guard    [list $core_lx $core_ly [lindex $ssb 0] $strip_uy]        [box_middle $guard] sg13g2_buf_16 south \
  ssb_west [list [lindex $ssb 0] $core_ly $ssb_middle $strip_uy] \
           [box_middle [list [lindex $ssb 0] [lindex $ssb 1] $ssb_middle [lindex $ssb 3]]] sg13g2_buf_16 south \
  ssb_east [list $ssb_middle $core_ly $core_ux $strip_uy] \
           [box_middle [list $ssb_middle [lindex $ssb 1] [lindex $ssb 2] [lindex $ssb 3]]] sg13g2_buf_16 southeast \
  north    [list $west_ux [lindex $bridge 1] $east_lx $core_uy]      [box_middle $bridge] sg13g2_buf_8 root \
]

set hubs [list \
  west      [list $west_ux $band_middle] \
  east      [list $east_lx $band_middle] \
  south     [list [lindex $ssb 0] $strip_middle] \
  southeast [list $ssb_middle $strip_middle] \
]

# Columns: a feed at the outer end of each fence. Where the fences hang on the clock itself, a tap
# at the outer foot of the column, in the free rows under its lowest fence, drives only the feeds,
# and other cells over the column join the band's tap. Where they hang on a clock gate, the feeds
# take the gate's clock. The trunk climbs the outer corridor, because the inner one carries the
# banks' data to the logic, and a first trunk up its middle left one track of overflow there.
proc column_fences {unit} {
  set fences {}
  for {set bank 0} {[$::block findRegion ${unit}_bank$bank] ne "NULL"} {incr bank} {
    lappend fences ${unit}_bank$bank [trunk_box ${unit}_bank$bank]
  }
  return $fences
}
set columns [dict create]
set outer_inset 10.0                     ;# um inside a fence's outer end
foreach {unit zone hub} {refbuf refcol west profile profcol east} {
  set fences [column_fences $unit]
  if {[llength $fences] == 0} {
    error "clock_trunk: no bank fence of $unit"
  }
  set foot [lindex $fences 1]
  set lx [lindex $foot 0]
  set ux [lindex $foot 2]
  set band_top [expr {$unit eq "refbuf" ? [lindex $west 3] : [lindex $east 3]}]
  set outer [expr {$unit eq "refbuf" ? $lx + $outer_inset : $ux - $outer_inset}]
  dict set columns $zone [dict create unit $unit hub $hub fences $fences outer $outer \
    tap [list $outer [expr {($band_top + [lindex $foot 1]) / 2.0}]]]
}

# The group of the exclusive region that holds a point, if any, which a buffer there must join.
proc exclusive_group {point} {
  foreach region [$::block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    set box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}]
    if {[inside $point $box]} {
      return [$region getName]
    }
  }
  return ""
}

# CLK_CORE TRUNK
set trunk_cells [dict create]
set port_net [[$block findBTerm clk_core] getNet]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set core_sinks [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
# One root for each hub, side by side below the pin. A single root took 358 fF of trunk wire
# and its output via 1.56 times the RMS limit of one Via1 cut, and the router keeps the rule's
# two-cut vias off the cell pins, so no trunk net is to carry more than about 180 fF.
set root_pitch 15.0                      ;# um between the roots
set index 0
foreach {hub point} $hubs {
  set root_x [expr {$pin_x + ($index - ([llength $hubs] / 2 - 1) / 2.0 - 0.5) * $root_pitch}]
  set root_net($hub) [trunk_stage core_root_$hub sg13g2_buf_16 [list $root_x [lindex $bridge 1]] "" $port_net]
  set hub_net($hub) [trunk_stage core_hub_$hub sg13g2_buf_16 $point [exclusive_group $point] $root_net($hub)]
  incr index
}
set hub_net(root) $root_net(east)
set zone_nets [dict create]
foreach {zone box point master hub} $core_zones {
  dict set zone_nets $zone [list $box [trunk_stage core_tap_$zone $master $point [exclusive_group $point] $hub_net($hub)]]
}
set fence_nets [dict create]
set column_taps {}
set designed_gated {}
dict for {zone column} $columns {
  set unit [dict get $column unit]
  set source ""
  dict for {sram group} $bank_of_sram {
    if {[$group getName] eq "${unit}_bank0"} {
      set source [[$sram findITerm A_CLK] getNet]
    }
  }
  if {$source eq ""} {
    error "clock_trunk: no SRAM in ${unit}_bank0"
  }
  if {$source eq $port_net} {
    set parent [trunk_stage core_tap_$zone sg13g2_buf_16 [dict get $column tap] "" $hub_net([dict get $column hub])]
    lappend column_taps core_tap_$zone
  } else {
    # The gate hangs on the hub at the column's foot, so that its fences are no deeper than a tap.
    set parent $source
    lappend designed_gated $source
    set gate [[lindex [lmap iterm [$source getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    lassign [trunk_site {*}[dict get $column tap]] gate_x gate_y gate_orient
    $gate setOrient $gate_orient
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus FIRM
    set gate_clock [$gate findITerm CLK]
    $gate_clock disconnect
    $gate_clock connect $hub_net([dict get $column hub])
    set core_sinks [lsearch -all -inline -not -exact $core_sinks $gate_clock]
    # The gate drives one buffer beside it, which drives the feeds.
    set loads [lmap iterm [$source getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lassign [dict get $column tap] tap_x tap_y
    set parent [trunk_stage core_gate_$zone sg13g2_buf_16 [list $tap_x [expr {$tap_y + $row_height}]] "" $source]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $parent
    }
    set source $parent
  }
  foreach {fence box} [dict get $column fences] {
    set feed [trunk_stage core_feed_$fence sg13g2_buf_16 [list [dict get $column outer] [lindex [box_middle $box] 1]] \
      $fence $parent]
    dict set fence_nets $fence $feed
    # Fences behind a clock gate take their feeds from the gate's clock.
    if {$parent eq $source} {
      foreach iterm [$source getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && ![string match $trunk_prefix* [$load getName]] && [bank_of $load] ne ""
            && [[bank_of $load] getName] eq $fence} {
          $iterm disconnect
          $iterm connect $feed
        }
      }
    }
  }
  # The gate's other registers take a tap of their own at the middle of the unit's band region.
  if {$parent eq $source} {
    set band [expr {$unit eq "refbuf" ? $west : $east}]
    lassign [box_middle $band] band_x band_y
    set gated_tap [trunk_stage core_tap_${zone}_gated sg13g2_buf_16 [list $band_x [expr {$band_y + 2 * $row_height}]] "" $source]
    foreach iterm [$source getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && ![string match $trunk_prefix* [$load getName]]} {
        $iterm disconnect
        $iterm connect $gated_tap
      }
    }
  }
}

# Each sink joins the feed of its bank, or else the tap of the zone that holds it.
proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc join_sinks {sinks zone_nets fence_nets} {
  set counts [dict create]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set group [bank_of $inst]
    if {$group ne "" && [dict exists $fence_nets [$group getName]]} {
      set name [$group getName]
      set net [dict get $fence_nets $name]
    } else {
      set point [sink_point $iterm]
      set name ""
      dict for {zone entry} $zone_nets {
        if {[inside $point [lindex $entry 0]]} {
          set name $zone
          set net [lindex $entry 1]
          break
        }
      }
      if {$name eq ""} {
        error [format "clock_trunk: sink %s at %.1f %.1f um lies in no zone" [$inst getName] {*}$point]
      }
    }
    $iterm disconnect
    $iterm connect $net
    dict incr counts $name
  }
  return $counts
}
set core_counts [join_sinks $core_sinks $zone_nets $fence_nets]

# CLK_CFG TRUNK
# The register port's clock serves the bridge region and the port fences above it, between the
# first and last pin of the port: a root by the clock pin, two hubs and four taps over that span.
set port_net [[$block findBTerm clk_cfg] getNet]
set pin_box [[lindex [[$block findBTerm clk_cfg] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set cfg_sinks [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set span_lx $pin_x
set span_ux $pin_x
foreach bterm [$block getBTerms] {
  if {[string match cfg_* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set span_lx [expr {min($span_lx, $x)}]
    set span_ux [expr {max($span_ux, $x)}]
  }
}
set bridge_middle [expr {([lindex $bridge 1] + [lindex $bridge 3]) / 2.0}]
set cfg_root [trunk_stage cfg_root sg13g2_buf_8 [list $pin_x $bridge_middle] "" $port_net]
set slices 4
set slice [expr {($span_ux - $span_lx) / $slices}]
set cfg_zones [dict create]
foreach hub {0 1} {
  set hub_x [expr {$span_lx + (2 * $hub + 1) * $slice}]
  set cfg_hub [trunk_stage cfg_hub_$hub sg13g2_buf_8 [list $hub_x [expr {$bridge_middle - 2 * $row_height}]] "" $cfg_root]
  foreach index [list [expr {2 * $hub}] [expr {2 * $hub + 1}]] {
    set lx [expr {$index == 0 ? $core_lx : $span_lx + $index * $slice}]
    set ux [expr {$index == $slices - 1 ? $core_ux : $span_lx + ($index + 1) * $slice}]
    set point [list [expr {$span_lx + ($index + 0.5) * $slice}] $bridge_middle]
    dict set cfg_zones slice$index [list [list $lx $core_ly $ux $core_uy] \
      [trunk_stage cfg_tap_$index sg13g2_buf_4 $point "" $cfg_hub]]
  }
}
set cfg_counts [join_sinks $cfg_sinks $cfg_zones {}]

# The trunk's cells are firm, so legalization moves the cells under them.
detailed_placement
puts "clock_trunk: [dict size $trunk_cells] trunk cells, clk_core sinks by tap: $core_counts"
puts "clock_trunk: clk_cfg sinks by tap: $cfg_counts"
foreach name [lsort [dict keys $trunk_cells]] {
  lassign [dict get $trunk_cells $name] inst net
  lassign [$inst getLocation] x y
  puts [format "clock_trunk: %-24s %-14s %8.2f %8.2f %s" $name [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}

# Nets the builder grows trees on: every gated clock first, then every tap and feed, so that the
# trees under the taps see the gated branches' delays.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[regexp {gcp} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL" && $net ni $designed_gated} {
      lappend gated_nets [$net getName]
    }
  }
}
set tap_nets {}
dict for {name entry} $trunk_cells {
  if {[regexp {_(tap|feed)_} $name] && $name ni $column_taps} {
    lappend tap_nets [[lindex $entry 1] getName]
  }
}

# Mean rising arrival of the registers under each tap and feed, through tree buffers and gates.
proc trunk_arrivals {corner} {
  set result {}
  dict for {name entry} $::trunk_cells {
    if {![regexp {_(tap|feed)_} $name]} {
      continue
    }
    set clock [expr {[string match cfg_* $name] ? "clk_cfg" : "clk_core"}]
    set sum 0.0
    set count 0
    set nets [list [[[lindex $entry 0] findITerm X] getNet]]
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          set master [[$load getMaster] getName]
          if {[regexp {^sg13g2_buf_} $master]} {
            lappend next [[$load findITerm X] getNet]
          } elseif {[regexp {gcp} $master]} {
            lappend next [[$load findITerm GCLK] getNet]
          } elseif {[regexp {^sg13g2_s?df} $master]} {
            set sum [expr {$sum + [clock_rise_arrival [get_pins [$load getName]/[[$iterm getMTerm] getName]] $clock $corner]}]
            incr count
          }
        }
      }
      set nets $next
    }
    if {$count > 0} {
      lappend result $name $count [expr {$sum / $count}]
    }
  }
  return $result
}

proc tap_mean {name corner} {
  set saved $::trunk_cells
  set ::trunk_cells [dict create $name [dict get $saved $name]]
  set result [trunk_arrivals $corner]
  set ::trunk_cells $saved
  return [lindex $result 2]
}

# TAP PADDING
# The builder balances each tap's tree on its own, and a small zone comes out early. Each tap or
# feed whose registers arrive more than tolerance before the latest of its clock gets buffers
# between it and its tree, one at a time, while that brings it nearer.
proc pad_taps {clock corner tolerance most} {
  set pad_master sg13g2_buf_4
  set arrivals [dict create]
  foreach {name count arrival} [trunk_arrivals $corner] {
    if {[string match cfg_* $name] == ($clock eq "clk_cfg")} {
      dict set arrivals $name $arrival
    }
  }
  set target ""
  dict for {name arrival} $arrivals {
    if {[regexp {_tap_[a-z0-9_]+$} $name] && ![string match *_gated $name] && $name ni $::column_taps
        && ($target eq "" || $arrival > $target)} {
      set target $arrival
    }
  }
  set padded [dict create]
  foreach name [dict keys $arrivals] {
    if {$name in $::column_taps} {
      continue
    }
    set arrival [tap_mean $name $corner]
    lassign [dict get $::trunk_cells $name] tap
    set group [$tap getGroup]
    for {set count 0} {$count < $most && $target - $arrival > $tolerance} {incr count} {
      set net [[$tap findITerm X] getNet]
      lassign [$tap getLocation] x y
      $tap setDoNotTouch 0
      set buffer [insert_buffer -net [$net getName] -buffer_cell $pad_master \
        -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] -buffer_name clkpad_$name]
      $tap setDoNotTouch 1
      set inst [$::block findInst [get_full_name $buffer]]
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      estimate_parasitics -placement
      set after [tap_mean $name $corner]
      if {abs($target - $after) >= abs($target - $arrival) || $after > $target + $tolerance} {
        remove_buffers [list [$inst getName]]
        estimate_parasitics -placement
        break
      }
      set arrival $after
      dict incr padded $name
    }
  }
  puts [format "clock_trunk: %s taps padded towards %.3f ns at the %s corner: %s" $clock $target $corner $padded]
  return $padded
}

# TREE SIZES
# Below the taps the builder drives nearly every leaf and most branches with buf_16, which took the
# clock tree from 8.8 to 13.8 mW in the power estimate. Each buffer, leaves first, takes the
# smallest size whose output slew at the slow corner stays within slew_limit.
proc size_leaves {slew_limit {pattern clkbuf_leaf_*}} {
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set resized [dict create]
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index <= 0} {
      continue
    }
    set pin [get_pins [$inst getName]/X]
    foreach smaller [lrange $sizes 0 [expr {$index - 1}]] {
      $inst swapMaster [[ord::get_db] findMaster $smaller]
      if {[get_property $pin slew_max_rise] <= $slew_limit && [get_property $pin slew_max_fall] <= $slew_limit} {
        dict incr resized "$master to $smaller"
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
  puts "clock_trunk: $pattern resized within [format %.2f $slew_limit] ns of slew: $resized"
  return $resized
}

# GATE PADDING
# A clock gate that the builder hangs high in a tap's tree leaves its registers early, by up to
# 0.33 ns on one bank of spares. Each gate whose registers arrive more than tolerance before the
# clock's mean gets buffers ahead of its clock pin, one at a time, while that brings them nearer.
proc below_mean {net clock corner} {
  set sum 0.0
  set count 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^sg13g2_buf_} $master]} {
          lappend next [[$load findITerm X] getNet]
        } elseif {[regexp {^sg13g2_s?df} $master]} {
          set sum [expr {$sum + [clock_rise_arrival [get_pins [$load getName]/[[$iterm getMTerm] getName]] $clock $corner]}]
          incr count
        }
      }
    }
    set nets $next
  }
  expr {$count > 0 ? $sum / $count : ""}
}

proc pad_gates {clock corner tolerance most masters_left_out} {
  set mean [dict get [clock_register_offsets $clock $corner $masters_left_out] mean]
  set padded [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp {gcp} [[$inst getMaster] getName]] || [$inst findITerm GCLK] eq "NULL"} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set clock_pin [$inst findITerm CLK]
    if {$output eq "NULL" || [$clock_pin getNet] eq "NULL" || $output in $::designed_gated} {
      continue
    }
    # Gates of the other clock have no arrival of this one.
    if {[catch {below_mean $output $clock $corner} arrival] || $arrival eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    for {set count 0} {$count < $most && $mean - $arrival > $tolerance} {incr count} {
      set buffer [insert_buffer -load_pins [list [get_pins [$inst getName]/CLK]] -buffer_cell sg13g2_buf_4 \
        -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] -buffer_name clkpad_gate]
      estimate_parasitics -placement
      set after [below_mean $output $clock $corner]
      if {abs($mean - $after) >= abs($mean - $arrival)} {
        remove_buffers [list [get_full_name $buffer]]
        estimate_parasitics -placement
        break
      }
      set arrival $after
      dict incr padded [$inst getName]
    }
  }
  puts [format "clock_trunk: %s gates padded towards the mean %.3f ns at the %s corner: %s" $clock $mean $corner $padded]
  return $padded
}

# LEAF PADDING
# What is left early after the taps and gates are padded lies under single leaves: each leaf
# whose registers arrive more than tolerance before the clock's mean gets a buf_2 ahead of it.
proc pad_leaves {clock corner tolerance most masters_left_out} {
  set mean [dict get [clock_register_offsets $clock $corner $masters_left_out] mean]
  set padded 0
  foreach inst [$::block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    if {[catch {below_mean [[$inst findITerm X] getNet] $clock $corner} arrival] || $arrival eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    for {set count 0} {$count < $most && $mean - $arrival > $tolerance} {incr count} {
      set buffer [insert_buffer -load_pins [list [get_pins [$inst getName]/A]] -buffer_cell sg13g2_buf_2 \
        -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] -buffer_name clkpad_leaf]
      estimate_parasitics -placement
      set after [below_mean [[$inst findITerm X] getNet] $clock $corner]
      if {abs($mean - $after) >= abs($mean - $arrival)} {
        remove_buffers [list [get_full_name $buffer]]
        estimate_parasitics -placement
        break
      }
      set arrival $after
      incr padded
    }
  }
  puts [format "clock_trunk: %s %d leaf pads towards the mean %.3f ns at the %s corner" $clock $padded $mean $corner]
  return $padded
}

# FANOUT OF THE TAPS
# The builder hangs gated branches on a tap's own net, up to 14 loads on the guard tap, over the
# Liberty limit of eight. Such a net gets one level of buffers, each for at most eight loads
# taken in order along x, at the middle of its loads.
proc split_tap_loads {limit} {
  set split 0
  dict for {name entry} $::trunk_cells {
    set net [[[lindex $entry 0] findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= $limit} {
      continue
    }
    set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] 1]}]]
    set driver [lindex $entry 0]
    $driver setDoNotTouch 0
    set groups [expr {int(ceil([llength $sorted] / double($limit)))}]
    set size [expr {int(ceil([llength $sorted] / double($groups)))}]
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
      set group [lmap pair [lrange $sorted $first [expr {$first + $size - 1}]] {lindex $pair 0}]
      set x_sum 0
      set y_sum 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        incr x_sum $x
        incr y_sum $y
      }
      set pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_16 -buffer_name clkbuf_split \
        -location [list [expr {$x_sum / [llength $group] / double($::dbu)}] [expr {$y_sum / [llength $group] / double($::dbu)}]]
      incr split
    }
    $driver setDoNotTouch 1
  }
  puts "clock_trunk: $split buffers under trunk nets over $limit loads"
  return $split
}

# LATE LEAVES
# A leaf sized down for power can leave its registers late: each leaf whose registers arrive
# more than tolerance after the clock's mean is sized up one step at a time while that brings
# them nearer.
proc speed_leaves {clock corner tolerance masters_left_out} {
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set mean [dict get [clock_register_offsets $clock $corner $masters_left_out] mean]
  set resized 0
  foreach inst [$::block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {[catch {below_mean $output $clock $corner} arrival] || $arrival eq ""} {
      continue
    }
    while {$arrival - $mean > $tolerance} {
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $sizes $master]
      if {$index < 0 || $index == [llength $sizes] - 1} {
        break
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      set after [below_mean $output $clock $corner]
      if {abs($after - $mean) >= abs($arrival - $mean)} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        break
      }
      set arrival $after
      incr resized
    }
  }
  puts [format "clock_trunk: %s %d steps up on late tree buffers towards the mean %.3f ns at the %s corner" \
    $clock $resized $mean $corner]
  return $resized
}
