# INPUTS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

source [file join [file dirname [info script]] spare_mix.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc dbu {value} {
  expr {int(round($value * $::dbu))}
}

if {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${spare_prefix}*]] > 0} {
  error "spares: the database already holds instances named ${spare_prefix}*"
}

# FREE ROWS
# A cluster point must lie on a row, outside every placement blockage and
# macro halo. The SRAM corridors and the channels between banks have no rows
# or are blocked, so no spare lands there.
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [dbu 10.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc inside {x y box} {
  lassign $box lx ly ux uy
  expr {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy}
}

proc on_free_row {x y} {
  set on_row 0
  foreach box $::row_boxes {
    if {[inside $x $y $box]} {
      set on_row 1
      break
    }
  }
  if {!$on_row} {
    return 0
  }
  foreach box $::blocked {
    if {[inside $x $y $box]} {
      return 0
    }
  }
  return 1
}

# Region whose box holds a point, as {name type box}, or an empty list.
proc region_at {x y} {
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[inside $x $y $corners]} {
        return [list [$region getName] [$region getRegionType] $corners]
      }
    }
  }
  return {}
}

# CREATION
# Cells of a cluster are laid out in short rows around the cluster point, and
# the legalizer then finds each a site nearby. Every input of a spare, a flop's
# clock and reset too, is tied low through a tie cell of its own cluster, with
# at most spare_tie_fanout pins on one tie. Outputs stay open.
set row_height [[[$db findMaster sg13g2_inv_1] getSite] getHeight]
set created [dict create]
set intended [dict create]
set tie_count 0

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc add_cluster {zone index masters x y group} {
  set span [dbu 24.0]
  set cx [expr {$x - $span / 2}]
  set cy $y
  set cells {}
  set number 0
  foreach name $masters {
    set master [$::db findMaster $name]
    set kind [regsub {^sg13g2_} $name ""]
    set inst [odb::dbInst_create $::block $master [format "%s%s_%d_%d_%s" $::spare_prefix $zone $index $number $kind]]
    incr number
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    if {$group ne ""} {
      $group addInst $inst
    }
    dict set ::intended [$inst getName] [list [expr {$cx + [$master getWidth] / 2}] [expr {$cy + [$master getHeight] / 2}]]
    dict lappend ::created $zone $name
    lappend cells $inst
    incr cx [$master getWidth]
    if {$cx > $x + $span / 2} {
      set cx [expr {$x - $span / 2}]
      incr cy $::row_height
    }
  }

  # Ties
  set tie_master [$::db findMaster $::spare_tie]
  set tie ""
  set load 0
  set ties 0
  set ties_made {}
  set nets_made {}
  foreach inst $cells {
    set pins [input_pins $inst]
    if {$tie eq "" || $load + [llength $pins] > $::spare_tie_fanout} {
      set tie_name [format "%s%s_%d_tie%d" $::spare_prefix $zone $index $ties]
      set tie [odb::dbInst_create $::block $tie_master $tie_name]
      $tie setLocation $cx $cy
      $tie setPlacementStatus PLACED
      lappend ties_made $tie
      if {$group ne ""} {
        $group addInst $tie
      }
      dict set ::intended $tie_name [list [expr {$cx + [$tie_master getWidth] / 2}] [expr {$cy + $::row_height / 2}]]
      incr cx [$tie_master getWidth]
      set net [odb::dbNet_create $::block ${tie_name}_lo]
      lappend nets_made $net
      [$tie findITerm L_LO] connect $net
      set load 0
      incr ties
      incr ::tie_count
      dict lappend ::created $zone $::spare_tie
    }
    foreach iterm $pins {
      $iterm connect $net
    }
    incr load [llength $pins]
  }

  # Gates, ties and tie nets are kept from every repair once connected. A
  # flop can't be: the tree builder stops on a dont_touch flop.
  foreach inst [concat $cells $ties_made] {
    if {[[$inst getMaster] getName] ne $::spare_flop} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $nets_made {
    $net setDoNotTouch 1
  }
}

# Deals a count list {master count ...} out to n clusters, round-robin by type,
# so every cluster holds a share of each type.
proc deal {counts clusters} {
  set hands [lrepeat $clusters {}]
  set turn 0
  foreach {name count} $counts {
    for {set copy 0} {$copy < $count} {incr copy} {
      lset hands $turn [concat [lindex $hands $turn] $name]
      set turn [expr {($turn + 1) % $clusters}]
    }
  }
  return $hands
}

# GUARD BANK
# The bank lies over the loop registers that the step-of-two change reads and
# writes (state, group select and envelope), widened by spare_bank_margin on
# each side and as tall as the guard region. Spread over the whole region, as
# first built, most of the patch's gates landed 100 to 300 um from their
# loads and the loop kept 0.08 ns of slack. The floorplan sized the region for
# the bank, so the room for the placement ECO stays.
set guard [$block findRegion guard]
set guard_group [$block findGroup guard]
if {$guard eq "NULL" || $guard_group eq "NULL"} {
  error "spares: no guard region"
}
set guard_box [lindex [$guard getBoundaries] 0]
# The compact derivative has no bank (flow/spare_mix.tcl).
set guard_bank [expr {[llength $spare_bank] > 0}]
if {$guard_bank} {
  set loop_lx ""
  foreach inst [$block getInsts] {
    set key [string map {\\ ""} [$inst getName]]
    if {![regexp {^u_backoff\.(atten_state|group_select|env)\[} $key] || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$loop_lx eq ""} {
      lassign [list $x $x] loop_lx loop_ux
    }
    set loop_lx [expr {min($loop_lx, $x)}]
    set loop_ux [expr {max($loop_ux, $x)}]
  }
  if {$loop_lx eq ""} {
    error "spares: no loop register of the backoff unit"
  }
  set margin [dbu $spare_bank_margin]
  set bank_lx [expr {max([$guard_box xMin], $loop_lx - $margin)}]
  set bank_ux [expr {min([$guard_box xMax], $loop_ux + $margin)}]
  set bank_ly [$guard_box yMin]
  set width [expr {$bank_ux - $bank_lx}]
  set height [expr {[$guard_box yMax] - $bank_ly}]
  puts [format "spares: guard bank over x %.1f to %.1f um, loop registers at %.1f to %.1f um" \
    [um $bank_lx] [um $bank_ux] [um $loop_lx] [um $loop_ux]]
  lassign $spare_bank_clusters columns rows
  set hands [deal $spare_bank [expr {$columns * $rows}]]
  set index 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$bank_lx + int(($column + 0.5) * $width / $columns)}]
      set y [expr {$bank_ly + int(($row + 0.5) * $height / $rows)}]
      set y [expr {$bank_ly + (($y - $bank_ly) / $row_height) * $row_height}]
      add_cluster guard $index [lindex $hands $index] $x $y $guard_group
      incr index
    }
  }
} else {
  puts "spares: no guard bank"
}

# ECO LEAF FLOPS
# The new control register of the step-of-two change hangs on the leaf of the
# backoff unit's control registers. Spare flops sit at the middle of those
# registers, so the leaf's driver, which the tree builder puts near them, has
# them within its reach.
set control {}
foreach inst [$block getInsts] {
  set key [lindex [split [string map {\\ ""} [$inst getName]] "$"] 0]
  if {[regexp {^u_backoff\.(attack|decay|hyst)\[} $key] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    lappend control $inst
  }
}
if {[llength $control] == 0} {
  error "spares: no control register of the backoff unit"
}
set x_sum 0
set y_sum 0
foreach inst $control {
  lassign [$inst getLocation] x y
  incr x_sum $x
  incr y_sum $y
}
set x [expr {$x_sum / [llength $control]}]
set y [expr {[$guard_box yMin] + (($y_sum / [llength $control] - [$guard_box yMin]) / $row_height) * $row_height}]
add_cluster guard_leaf 0 [lrepeat $spare_leaf_flops $spare_flop] $x $y $guard_group
puts [format "spares: %d leaf flops at (%.1f %.1f), the middle of %d control registers" \
  $spare_leaf_flops [um $x] [um $y] [llength $control]]

# GENERAL CLUSTERS
# A grid point inside a bank fence puts its cluster in that fence, as members.
# Points in the guard region where it has its bank, in a port fence, or on no
# free row get no cluster. Without a bank the guard region is taken as a unit
# region.
set cluster_masters {}
foreach {name count} $spare_cluster {
  lappend cluster_masters {*}[lrepeat $count $name]
}
set pitch [dbu $spare_pitch]
set skipped [dict create]
set index 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set region [region_at $x $y]
    lassign $region region_name region_type region_box
    set group ""
    set zone core
    if {$region_name eq "guard" && $guard_bank} {
      dict incr skipped guard
      continue
    }
    if {$region_type eq "EXCLUSIVE" && $region_name ne "guard"} {
      if {![regexp {_bank[0-9]+$} $region_name]} {
        dict incr skipped port_fence
        continue
      }
      set group [$block findGroup $region_name]
      set zone $region_name
      # The fence is six rows high: the cluster goes on its middle row.
      lassign $region_box lx ly ux uy
      set y_point [expr {$ly + (($uy - $ly) / 2 / $row_height) * $row_height}]
    } else {
      if {![on_free_row $x $y]} {
        dict incr skipped no_row
        continue
      }
      # The legalizer keeps other cells out of a unit region, so a cluster
      # there joins the unit's group.
      if {$region_name ne ""} {
        set zone $region_name
        set group [$block findGroup $region_name]
      }
      set y_point [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    }
    add_cluster $zone $index $cluster_masters $x $y_point $group
    incr index
  }
}
# Fences that the grid missed get one cluster each, so every bank has spares.
foreach region [$block getRegions] {
  set name [$region getName]
  if {![regexp {_bank[0-9]+$} $name] || [dict exists $created $name]} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMin] + (([$box yMax] - [$box yMin]) / 2 / $row_height) * $row_height}]
  add_cluster $name $index $cluster_masters $x $y [$block findGroup $name]
  incr index
}
puts "spares: $index general clusters, grid points left out: $skipped"

# LEGALIZATION
global_connect
detailed_placement
check_placement -verbose

set worst_move 0
set worst_name ""
set zone_moves [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $intended $name]} {
    continue
  }
  lassign [dict get $intended $name] x y
  set box [$inst getBBox]
  set move [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
  regexp "^${spare_prefix}(.*)_\\d+_\\d+_" $name -> zone
  if {![dict exists $zone_moves $zone] || $move > [dict get $zone_moves $zone]} {
    dict set zone_moves $zone $move
  }
  if {$move > $worst_move} {
    set worst_move $move
    set worst_name $name
  }
}
dict for {zone move} $zone_moves {
  puts [format "spares: largest move in %-14s %6.1f um" $zone $move]
}
puts [format "spares: largest legalization move %.1f um (%s)" $worst_move $worst_name]
set move_limit 60.0                  ;# um, beyond which a zone has no room for its cluster

# REPORT
set report [open $report_dir/spares.rpt w]
set total 0
set total_area 0.0
puts $report [format "%-16s %-22s %6s %10s" zone master cells area_um2]
foreach zone [lsort [dict keys $created]] {
  set counts [dict create]
  foreach name [dict get $created $zone] {
    dict incr counts $name
  }
  foreach name [lsort [dict keys $counts]] {
    set master [$db findMaster $name]
    set count [dict get $counts $name]
    set area [expr {$count * [um [$master getWidth]] * [um [$master getHeight]]}]
    puts $report [format "%-16s %-22s %6d %10.1f" $zone $name $count $area]
    incr total $count
    set total_area [expr {$total_area + $area}]
  }
}
puts $report [format "%-16s %-22s %6d %10.1f" all all $total $total_area]
close $report

set by_master [dict create]
dict for {zone names} $created {
  foreach name $names {
    dict incr by_master $name
  }
}
puts "spares: [format %d $total] cells, [format %.0f $total_area] um2, $tie_count of them tie cells"
dict for {name count} $by_master {
  puts "spares:   $count $name"
}

# GUARD ROOM
# The floorplan reserved spare_bank_reserve in the guard region for the bank,
# or for the derivative's spares there.
set guard_area 0.0
set bank_area 0.0
foreach inst [$guard_group getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set guard_area [expr {$guard_area + $area}]
  if {[string match ${spare_prefix}* [$inst getName]]} {
    set bank_area [expr {$bank_area + $area}]
  }
}
puts [format "spares: guard bank %.0f um2 with its ties and leaf flops, %.0f um2 reserved" $bank_area $spare_bank_reserve]
if {$bank_area > $spare_bank_reserve} {
  error "spares: the guard bank needs [format %.0f $bank_area] um2, over the floorplan's reserve of $spare_bank_reserve um2"
}
set region_area [expr {[um [$guard_box dx]] * [um [$guard_box dy]]}]
puts [format "spares: guard region %.1f%% full with its spares" [expr {100.0 * $guard_area / $region_area}]]

# TIMING
estimate_parasitics -placement
puts [format "spares: WNS %.3f ns  TNS %.3f ns after the spares" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# OUTPUTS
write_db $::env(OUT_DB)
if {[info exists ::env(OUT_DEF)]} {
  write_def $::env(OUT_DEF)
}
if {$worst_move > $move_limit} {
  error "spares: $worst_name was moved [format %.1f $worst_move] um from its cluster, so its zone has no room"
}
