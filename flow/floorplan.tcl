# INPUTS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# The technology LEF is the flow platform's copy, which sign-off reads for this
# kit. Its via rules differ in name from the kit's own, and the DEF must
# name rules that sign-off can resolve.
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $::env(NETLIST)
link_design mandevilla_lqm

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# SETTINGS
set utilization 0.52
set margin_x 10.08                   ;# whole sites
set margin_y 11.34                   ;# whole rows
set row_height 3.78
set site_width 0.48
# The wires of the upper banks pass the lowest bank beside its column, where
# the SRAMs block Metal1 to Metal3 and most of Metal4. Each column therefore
# stands in from its core edge and keeps a wide halo on both sides. With the
# die margin that leaves a corridor of 45 um on the outer side of each bank
# and 55 um on the inner side, where most of the nets turn toward the logic.
# With 45 um inside, and 3 um before the pins, the global route overflowed by
# one to four tracks at the foot of a column once the guard region was made
# larger for the ECO. A deeper strip before the pins and two more rows
# between the fences and the logic below take the nets that turn there.
set sram_inset 35.0                  ;# east or west core edge to the column
set sram_halo 55.0                   ;# east and west of each SRAM
set sram_pin_halo 6.0                ;# north and south, in front of the pins
set channel 60.0
set bank_fence_rows 6
set guard_density 0.465              ;# room for the ECO: at most 55% with 400 more cells
set band_density 0.60
set unit_density 0.60
set min_region_width 50.0
set corridor_rows 6
set pin_layer Metal4
set lane_density $band_density
set profile_density $band_density
set foot_rows 0                      ;# free rows between the lowest fence and its bank
set profile_corridor_extra 0.0       ;# um added to the profile column's inner corridor
set profile_inset $sram_inset        ;# east core edge to the profile column

# COMPACT DERIVATIVE
# The derivative's outline is sized at 60% utilization, not 52%, and is 68 um
# less tall, so the logic outside the SRAM columns has 19% less room. The
# settings below were found through fourteen trials to global route (run
# r27), where the feet of the columns were the one place that overflowed.
# - Channels of 50 um with fences of five rows give back 23 um of height
#   (19 um with the free foot row below). A fence ends about 0.6 full with
#   the cells that the stages adopt, as the base's six rows end 0.5 full,
#   and 25 um are left for the bank's wires.
# - The global route's guides showed the profile column's corridors full
#   beside the lowest bank (90 Metal2 and 177 Metal4 crossings for about 88
#   and 175 tracks at 70 and 35 um). The inner corridors are 65 um at the
#   reference column and 115 um at the profile column, and the profile
#   column stands 45 um in from the east edge. Its inner edge then lies
#   clear of a TopMetal1 strap, whose via stacks in the rows below the column
#   cost a track on the gcells where the corridor's nets turn under it.
# - The lowest fences stand one row lower, with that row kept free for the
#   nets that turn under the bank.
# - Regions near the feet are filled to 0.58 (reference band, lanes) or 0.60
#   (profile), and the guard to 0.52, since its table overflowed by a track
#   at 0.55 and 0.58. The SSB unit takes the east side under the profile
#   band at 0.66, clear of the middle span, so the lanes reach down to the
#   guard's corridor.
source [file join [file dirname [info script]] outline.tcl]
if {$outline eq "compact"} {
  set utilization 0.60
  set channel 50.0
  set bank_fence_rows 5
  set sram_halo 65.0
  set profile_corridor_extra 50.0
  set profile_inset 45.0
  set foot_rows 1
  set guard_density 0.52
  set band_density 0.58
  set profile_density 0.60
  set ssb_density 0.66
  set lane_density 0.58
}

# Flops become scan flops after the floorplan, so the outline is sized with
# the scan versions already in place.
set scan_equivalent {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# HELPERS
proc plain_name {inst} {
  string map {\\ "" / .} [$inst getName]
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc dbu {value} {
  expr {int(round($value * $::dbu))}
}

proc snap {value pitch {origin 0.0}} {
  expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

proc snap_down {value pitch {origin 0.0}} {
  expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

proc snap_up {value pitch {origin 0.0}} {
  expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}
}

proc is_register {master_name} {
  regexp {^sg13g2_s?df} $master_name
}

proc cell_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# OUTLINE
set std_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [cell_area $master]}]
    continue
  }
  if {[dict exists $scan_equivalent [$master getName]]} {
    set master [$db findMaster [dict get $scan_equivalent [$master getName]]]
  }
  set std_area [expr {$std_area + [cell_area $master]}]
}

# The outline was sized from the netlist of the RTL freeze (run r02) and is
# fixed since. A later netlist, from changed synthesis settings or from a
# change to the RTL after the freeze, would give a core a site wider or
# narrower, so the frozen core is kept and the utilization it gives is held
# within one point of the target instead, as the floorplan check holds it.
set rows 263
set sites 4141
# The derivative's outline is fixed by its locked die goal (1,773,600 um2): the
# base's rule at 0.60 on the site grid, rounded down to stay below the goal.
if {$outline eq "compact"} {
  set rows 245
  set sites 3852
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set frozen_utilization [expr {($std_area + $sram_area) / ($core_width * $core_height)}]
if {abs($frozen_utilization - $utilization) > 0.01} {
  error [format "floorplan: the frozen core gives %.2f%% utilization, more than a point off %.0f%%" \
    [expr {100.0 * $frozen_utilization}] [expr {100.0 * $utilization}]]
}

set x0 $margin_x
set y0 $margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set die_width [expr {$x1 + $margin_x}]
set die_height [expr {$y1 + $margin_y}]

puts [format "floorplan: std cells with scan %.0f um2, SRAMs %.0f um2" $std_area $sram_area]
puts [format "floorplan: core %.2f x %.2f um (%d rows), utilization %.2f%%" \
  $core_width $core_height $rows [expr {100.0 * ($std_area + $sram_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $x0 $y0 $x1 $y1]

# TRACKS
# Cell pins sit on a 0.48 um grid across and 0.42 um along the rows, which
# the default tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# SRAM COLUMNS
proc find_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

set columns [dict create \
  refbuf  [dict create side west master RM_IHPSG13_1P_256x32_c2_bm_bist] \
  profile [dict create side east master RM_IHPSG13_1P_256x48_c2_bm_bist]]

foreach unit {refbuf profile} {
  set side [dict get $columns $unit side]
  set top $y1
  for {set bank 2} {$bank >= 0} {incr bank -1} {
    set inst [find_inst "u_${unit}.g_bank\\\[$bank\\\].u_bank.u_mem"]
    set master [$inst getMaster]
    if {[$master getName] ne [dict get $columns $unit master]} {
      error "floorplan: [plain_name $inst] is a [$master getName]"
    }
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    set lx [expr {$side eq "west" ? $x0 + $sram_inset : $x1 - $profile_inset - $width}]
    set ly [expr {$top - $height}]
    $inst setOrient R0
    $inst setLocation [dbu $lx] [dbu $ly]
    $inst setPlacementStatus FIRM
    dict set columns $unit bank$bank [list $lx $ly [expr {$lx + $width}] $top]
    set top [expr {$ly - $channel}]
  }
  dict set columns $unit lx [lindex [dict get $columns $unit bank0] 0]
  dict set columns $unit ux [lindex [dict get $columns $unit bank0] 2]
}

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_pin_halo

# BANK FENCES AND CHANNELS
# Each bank keeps its read data register in a fence just below its pins. The
# rest of a channel is blocked, so the placer cannot fill it and its mouth
# stays free for the bank's wires. The fence ends at least sram_pin_halo
# below its bank. With 2 um the top bank's fence came within 2.2 um of the
# SRAM, and the n-well of the cells below the middle of the SRAM broke rule
# NW.b1 there.
proc add_region {name type box insts} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType $type
  lassign $box lx ly ux uy
  odb::dbBox_create $region [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "floorplan: region %-14s %4d cells  %.1f %.1f %.1f %.1f" $name [llength $insts] $lx $ly $ux $uy]
}

proc cut_row_span {lx ly ux uy} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dbu $uy] || [$box yMax] <= [dbu $ly] || [$box xMin] >= [dbu $ux] || [$box xMax] <= [dbu $lx]} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    set west_sites [expr {([dbu $lx] - [$box xMin]) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $::block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $spacing
    }
    set east_x [expr {[$box xMin] + int(ceil(double([dbu $ux] - [$box xMin]) / $spacing)) * $spacing}]
    set east_sites [expr {([$box xMax] - $east_x) / $spacing}]
    if {$east_sites > 0} {
      odb::dbRow_create $::block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL $east_sites $spacing
    }
  }
}

set bank_fence_height [expr {$bank_fence_rows * $row_height}]
set logic_top $y1
foreach unit {refbuf profile} {
  set lx [dict get $columns $unit lx]
  set ux [dict get $columns $unit ux]
  set blocked_lx [expr {max($x0, $lx - $sram_halo - ($unit eq "profile" ? $profile_corridor_extra : 0.0))}]
  set blocked_ux [expr {min($x1, $ux + $sram_halo)}]
  for {set bank 0} {$bank <= 2} {incr bank} {
    set bank_ly [lindex [dict get $columns $unit bank$bank] 1]
    set fence_uy [snap_down [expr {$bank_ly - $sram_pin_halo}] $row_height $y0]
    if {$bank == 0} {
      set fence_uy [expr {$fence_uy - $foot_rows * $row_height}]
    }
    set fence_ly [expr {$fence_uy - $bank_fence_height}]
    set members {}
    foreach inst [$block getInsts] {
      if {[string match "u_${unit}.g_bank\\\[$bank\\\].u_bank.*" [plain_name $inst]] && ![[$inst getMaster] isBlock]} {
        lappend members $inst
      }
    }
    add_region ${unit}_bank$bank EXCLUSIVE [list $lx $fence_ly $ux $fence_uy] $members
    if {$bank > 0} {
      set below_uy [lindex [dict get $columns $unit bank[expr {$bank - 1}]] 3]
      create_blockage -region [list $blocked_lx $below_uy $blocked_ux $fence_ly]
      create_blockage -region [list $blocked_lx $fence_uy $blocked_ux $bank_ly]
      if {$blocked_lx < $lx} {
        create_blockage -region [list $blocked_lx $fence_ly $lx $fence_uy]
      }
      if {$ux < $blocked_ux} {
        create_blockage -region [list $ux $fence_ly $blocked_ux $fence_uy]
      }
    } else {
      set logic_top [expr {min($logic_top, $fence_ly)}]
      set corridor_ly $fence_ly
      if {$foot_rows > 0} {
        create_blockage -region [list $lx $fence_uy $ux $bank_ly]
      }
    }
  }

  # The corridors beside the column hold no rows from the foot of the lowest
  # fence up. The grid then puts no rails there, and no via stacks under its
  # straps to take the corridor's vertical tracks.
  cut_row_span $blocked_lx $corridor_ly $lx $y1
  cut_row_span $ux $corridor_ly $blocked_ux $y1
}

# PINS
proc expand_ports {spec} {
  set names {}
  foreach item $spec {
    lassign $item name width
    if {$width eq ""} {
      lappend names $name
      continue
    }
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names "$name\[$bit\]"
    }
  }
  return $names
}

set south_ports [expand_ports {
  {dfe_tap_i 16} {dfe_tap_q 16} dfe_tap_valid
  {dfe_fwd_i 16} {dfe_fwd_q 16}
  dfe_dec_valid
  {dfe_don_i 16} {dfe_don_q 16}
  {dfe_sss_i 16} {dfe_sss_q 16} dfe_sss_valid dfe_sss_first
  {dfe_atten 6}
}]
set north_ports [expand_ports {
  clk_cfg rst_cfg_n cfg_req cfg_we {cfg_addr 8} {cfg_wdata 32} cfg_ack {cfg_rdata 32}
  clk_core rst_core_n scan_mode scan_en {scan_in 8} {scan_out 8}
}]

set design_ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set planned_ports [lsort [concat $south_ports $north_ports]]
if {$design_ports ne $planned_ports} {
  error "floorplan: ports differ from the pin plan"
}

proc place_edge {ports lx ux y} {
  set pitch [expr {($ux - $lx) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set x [snap [expr {$lx + ($index + 0.5) * $pitch}] 0.48]
    place_pin -pin_name $port -layer $::pin_layer -location [list $x $y] -force_to_die_boundary
    dict set ::pin_x $port $x
    incr index
  }
}

set pin_x [dict create]
place_edge $south_ports $x0 $x1 0
set middle_lx [expr {[dict get $columns refbuf ux] + $sram_halo}]
set middle_ux [expr {[dict get $columns profile lx] - $sram_halo - $profile_corridor_extra}]
place_edge $north_ports $middle_lx $middle_ux $die_height

# NETLIST HELPERS
proc signal_inputs {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B SET_B}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Registers at a port, looking through port buffers and inverters, which
# are returned as well.
proc port_cells {bterm} {
  set registers {}
  set buffers {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[is_register [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
            lappend registers $inst
          } elseif {[is_buffer $inst] && [$iterm isInputSignal]} {
            lappend buffers $inst
            lappend next [output_net $inst]
          }
        }
      } else {
        set driver [driver_of $net]
        if {$driver eq ""} {
          continue
        }
        set inst [$driver getInst]
        if {[is_register [[$inst getMaster] getName]]} {
          lappend registers $inst
        } elseif {[is_buffer $inst]} {
          lappend buffers $inst
          lappend next [[lindex [signal_inputs $inst] 0] getNet]
        }
      }
    }
    set nets $next
  }
  list [lsort -unique $registers] [lsort -unique $buffers]
}

proc scan_area {inst} {
  set master [$inst getMaster]
  if {[dict exists $::scan_equivalent [$master getName]]} {
    set master [$::db findMaster [dict get $::scan_equivalent [$master getName]]]
  }
  cell_area $master
}

# PORT REGISTERS
# Port registers are fenced a few pins at a time in a strip along their edge,
# which keeps each one within 50 um of its pin. A chunk has at least
# chunk_size pins, so that the widest scan flop fits in its fence.
proc port_chunks {ports chunk_size} {
  set segments {}
  set segment {}
  foreach port $ports {
    lassign [port_cells [$::block findBTerm $port]] registers buffers
    set cells {}
    foreach inst [concat $registers $buffers] {
      if {[$inst getGroup] eq "NULL" && ![info exists ::claimed($inst)]} {
        lappend cells $inst
        set ::claimed($inst) $port
      }
    }
    if {[llength $registers] > 0} {
      lappend segment [list $port $cells]
    } elseif {[llength $segment] > 0} {
      lappend segments $segment
      set segment {}
    }
  }
  if {[llength $segment] > 0} {
    lappend segments $segment
  }

  set chunks {}
  foreach segment $segments {
    set count [expr {max(1, [llength $segment] / $chunk_size)}]
    set start 0
    for {set index 1} {$index <= $count} {incr index} {
      set end [expr {$index * [llength $segment] / $count}]
      lappend chunks [lrange $segment $start [expr {$end - 1}]]
      set start $end
    }
  }
  return $chunks
}

proc chunk_depth {chunks pitch} {
  set depth [expr {2 * $::row_height}]
  foreach chunk $chunks {
    set area 0.0
    foreach item $chunk {
      foreach inst [lindex $item 1] {
        set area [expr {$area + [scan_area $inst]}]
      }
    }
    set width [expr {[llength $chunk] * $pitch}]
    set depth [expr {max($depth, [snap_up [expr {$area / $::unit_density / $width}] $::row_height])}]
  }
  return $depth
}

proc fence_chunks {chunks pitch ly uy} {
  foreach chunk $chunks {
    set first [lindex $chunk 0 0]
    set last [lindex $chunk end 0]
    set lx [expr {[dict get $::pin_x $first] - $pitch / 2.0}]
    set ux [expr {[dict get $::pin_x $last] + $pitch / 2.0}]
    set widen [expr {max(0.0, ($::port_fence_width - ($ux - $lx)) / 2.0)}]
    set lx [snap_down [expr {$lx - $widen}] $::site_width $::x0]
    set ux [snap_up [expr {$ux + $widen}] $::site_width $::x0]
    set registers {}
    foreach item $chunk {
      lappend registers {*}[lindex $item 1]
    }
    add_region "port_[string map {[ _ ] ""} $first]" EXCLUSIVE [list $lx $ly $ux $uy] $registers
  }
}

set south_pitch [expr {$core_width / [llength $south_ports]}]
set north_pitch [expr {($middle_ux - $middle_lx) / [llength $north_ports]}]
set port_fence_width [expr {[um [[$db findMaster sg13g2_sdfrbp_2] getWidth]] + 2 * $site_width}]
set south_chunks [port_chunks $south_ports [expr {int(ceil($port_fence_width / $south_pitch))}]]
set north_chunks [port_chunks $north_ports [expr {int(ceil($port_fence_width / $north_pitch))}]]
set south_depth [chunk_depth $south_chunks $south_pitch]
set north_depth [chunk_depth $north_chunks $north_pitch]
fence_chunks $south_chunks $south_pitch $y0 [expr {$y0 + $south_depth}]
fence_chunks $north_chunks $north_pitch [expr {$y1 - $north_depth}] $y1

# UNIT GROUPS
# Registers keep their unit in their names, but most gates lose it in
# synthesis. A gate joins a unit when every register it feeds is in that unit.
set lanes $::env(LANES)
set lane_names {}
foreach inst [$block getInsts] {
  if {[regexp {^u_corr\.g_lane\[(\d+)\]} [plain_name $inst] -> lane]} {
    dict set lane_names $lane 1
  }
}
if {[dict size $lane_names] != $lanes} {
  error "floorplan: LANES is $lanes but the netlist has [dict size $lane_names] lanes"
}

# The guard group holds the loop's own registers: state, envelope, magnitude,
# threshold table and their settings. The floor register, the breakpoint table
# behind it and the register read-out of the backoff unit stay free, so the
# floor can sit between the profile unit and the loop.
set guard_patterns {}
foreach register {atten_state env mag g_table group_select hyst attack decay} {
  lappend guard_patterns "u_backoff.$register*"
}
set unit_patterns [dict create \
  guard        $guard_patterns \
  ssb          {u_ssb.*} \
  bridge_regs  {u_bridge.* u_regs.*} \
  refbuf_lane0 [list u_refbuf.* {u_corr.g_lane\[0\].*}] \
  profile      {u_profile.*}]
for {set lane 1} {$lane < $lanes} {incr lane} {
  dict set unit_patterns lane$lane [list "u_corr.g_lane\\\[$lane\\\].*"]
}

# Registers seed the units by name
array set owner {}
set seeds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_register [$master getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set name [plain_name $inst]
  set unit ""
  dict for {candidate patterns} $unit_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set unit $candidate
      }
    }
  }
  # The derivative's profile band fills its rows up to the corridor under the
  # lowest profile fence, so the sweep result registers, which feed only the
  # register read-out, stay free of it.
  if {$outline eq "compact" && [string match {u_profile.result_*} $name]} {
    set unit ""
  }
  if {$unit ne ""} {
    dict lappend seeds $unit $inst
    set owner($inst) $unit
  }
}

# A clock gate joins the unit of the registers it clocks, and its enable logic
# follows it.
foreach inst [$block getInsts] {
  if {![regexp {gcp} [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set units {}
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    foreach iterm [$gated getITerms] {
      set load [$iterm getInst]
      if {[info exists owner($load)]} {
        lappend units $owner($load)
      } elseif {$load ne $inst} {
        lappend units ""
      }
    }
  }
  set units [lsort -unique $units]
  if {[llength $units] == 1 && $units ne ""} {
    dict lappend seeds $units $inst
    set owner($inst) $units
  }
}

foreach pattern $guard_patterns {
  set found 0
  foreach inst [dict get $seeds guard] {
    incr found [string match $pattern [plain_name $inst]]
  }
  if {$found == 0} {
    error "floorplan: no guard register matches $pattern"
  }
}

dict for {unit registers} $seeds {
  array unset seen
  set stack {}
  foreach inst $registers {
    lappend stack {*}[signal_inputs $inst]
  }
  while {[llength $stack] > 0} {
    set iterm [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[info exists seen($inst)] || [$master isBlock] || [is_register [$master getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set seen($inst) 1
    if {![info exists owner($inst)]} {
      set owner($inst) $unit
    } elseif {$owner($inst) ne $unit} {
      set owner($inst) shared
    }
    lappend stack {*}[signal_inputs $inst]
  }
}

set members [dict create]
set unit_area [dict create]
foreach inst [array names owner] {
  set unit $owner($inst)
  if {$unit eq "shared"} {
    continue
  }
  dict lappend members $unit $inst
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + [scan_area $inst]}]
}

set grouped_area 0.0
dict for {unit area} $unit_area {
  set grouped_area [expr {$grouped_area + $area}]
  puts [format "floorplan: unit %-14s %8.0f um2" $unit $area]
}
puts [format "floorplan: cells outside the unit regions %.0f um2" [expr {$std_area - $grouped_area}]]

# UNIT REGIONS
# The reference buffer with lane 0 sits under the west column and the profile
# unit under the east one, with free rows between them and the banks. Lanes 1
# and up share the span between the columns and may rise above the columns'
# lower edge there. The guard and the SSB unit take the strip below, by their
# pins, and the bridge and register decode sit under the north pins. The
# legalizer keeps other cells out of every region, so each region is filled
# to a set density and the space between regions is left to the other cells
# and to buffers.
set corridor [expr {$corridor_rows * $row_height}]
set west_ux [expr {[dict get $columns refbuf ux] + $sram_halo}]
set east_lx [expr {[dict get $columns profile lx] - $sram_halo - $profile_corridor_extra}]

proc region_height {unit width density} {
  snap_up [expr {[dict get $::unit_area $unit] / $density / $width}] $::row_height
}

if {$outline eq "base"} {
  set west_height [region_height refbuf_lane0 [expr {$west_ux - $x0}] $band_density]
  set east_height [region_height profile [expr {$x1 - $east_lx}] $band_density]
  set band_ly [expr {$logic_top - $corridor - max($west_height, $east_height)}]
  add_region refbuf_lane0 INCLUSIVE [list $x0 $band_ly $west_ux [expr {$band_ly + $west_height}]] \
    [dict get $members refbuf_lane0]
  add_region profile INCLUSIVE [list $east_lx $band_ly $x1 [expr {$band_ly + $east_height}]] [dict get $members profile]

  set lane_area 0.0
  for {set lane 1} {$lane < $lanes} {incr lane} {
    set lane_area [expr {$lane_area + [dict get $unit_area lane$lane]}]
  }
  set lane_uy [expr {$band_ly + [snap_up [expr {$lane_area / $band_density / ($east_lx - $west_ux)}] $row_height]}]
  set lx $west_ux
  for {set lane 1} {$lane < $lanes} {incr lane} {
    set ux [snap [expr {$lx + [dict get $unit_area lane$lane] / $lane_area * ($east_lx - $west_ux)}] $site_width $x0]
    if {$lane == $lanes - 1} {
      set ux $east_lx
    }
    add_region lane$lane INCLUSIVE [list $lx $band_ly $ux $lane_uy] [dict get $members lane$lane]
    set lx $ux
  }

  set strip_ly [expr {$y0 + $south_depth + $corridor}]
  set strip_uy [expr {$band_ly - $corridor}]
  set strip_height [expr {$strip_uy - $strip_ly}]
  # The guard region also holds the spare bank of the pending step-of-two change,
  # which the spare stage adds after placement. Its area, tie cells included, is
  # reserved here at the same density, so the room for the placement ECO stays.
  # The spare stage fails if the bank outgrows the reserve.
  source [file join [file dirname [info script]] spare_mix.tcl]
  set bank_area $spare_bank_reserve
  puts [format "floorplan: guard spare bank %.0f um2 reserved" $bank_area]
  set guard_area [expr {([dict get $unit_area guard] + $bank_area) / $guard_density}]
  set guard_width [expr {[dict get $pin_x dfe_tap_valid] + $south_pitch / 2.0 - $x0}]
  set guard_height [snap_up [expr {$guard_area / $guard_width}] $row_height]
  if {$guard_height > $strip_height} {
    set guard_height [snap_down $strip_height $row_height]
    set guard_width [snap_up [expr {$guard_area / $guard_height}] $site_width]
  }
  set guard_box [list $x0 $strip_ly [expr {$x0 + $guard_width}] [expr {$strip_ly + $guard_height}]]
  add_region guard EXCLUSIVE $guard_box [dict get $members guard]
  puts [format "floorplan: guard region density %.1f%%" \
    [expr {100.0 * [dict get $unit_area guard] / ($guard_width * $guard_height)}]]

  set sss_lx [dict get $pin_x {dfe_sss_i[0]}]
  set sss_ux [dict get $pin_x dfe_sss_first]
  set free_lx [expr {[lindex $guard_box 2] + $min_region_width}]
  set ssb_width [snap_up [expr {[dict get $unit_area ssb] / $unit_density / $strip_height}] $site_width]
  if {$ssb_width > $x1 - $free_lx} {
    error "floorplan: the SSB unit needs $ssb_width um of the strip, and [expr {$x1 - $free_lx}] um are free"
  }
  set ssb_lx [snap [expr {($sss_lx + $sss_ux - $ssb_width) / 2.0}] $site_width $x0]
  set ssb_lx [expr {max($free_lx, min($ssb_lx, $x1 - $ssb_width))}]
  add_region ssb INCLUSIVE [list $ssb_lx $strip_ly [expr {$ssb_lx + $ssb_width}] $strip_uy] [dict get $members ssb]
} else {
  # The reference band sits under the west column up to the corridor below its
  # lowest fence, and the guard takes the strip below it by the tap pins.
  set west_height [region_height refbuf_lane0 [expr {$west_ux - $x0}] $band_density]
  set west_ly [expr {$logic_top - $corridor - $west_height}]
  add_region refbuf_lane0 INCLUSIVE [list $x0 $west_ly $west_ux [expr {$west_ly + $west_height}]] \
    [dict get $members refbuf_lane0]

  set strip_ly [expr {$y0 + $south_depth + $corridor}]
  source [file join [file dirname [info script]] spare_mix.tcl]
  set bank_area $spare_bank_reserve
  puts [format "floorplan: guard spares %.0f um2 reserved" $bank_area]
  set guard_area [expr {([dict get $unit_area guard] + $bank_area) / $guard_density}]
  set guard_height [snap_down [expr {$west_ly - $corridor - $strip_ly}] $row_height]
  set guard_width [snap_up [expr {$guard_area / $guard_height}] $site_width]
  set guard_box [list $x0 $strip_ly [expr {$x0 + $guard_width}] [expr {$strip_ly + $guard_height}]]
  add_region guard EXCLUSIVE $guard_box [dict get $members guard]
  puts [format "floorplan: guard region density %.1f%%" \
    [expr {100.0 * [dict get $unit_area guard] / ($guard_width * $guard_height)}]]

  # The SSB unit takes the east side under the profile column, which covers
  # its pins, and the profile band sits on it. Both stay out of the middle
  # span, so the lanes can reach down to the guard's corridor.
  set ssb_lx $east_lx
  set ssb_height [region_height ssb [expr {$x1 - $ssb_lx}] $ssb_density]
  set sss_lx [dict get $pin_x {dfe_sss_i[0]}]
  set sss_ux [dict get $pin_x dfe_sss_first]
  if {$sss_lx < $ssb_lx || $sss_ux > $x1} {
    error "floorplan: the SSB region does not cover the SSS pins"
  }
  set ssb_uy [expr {$strip_ly + $ssb_height}]
  if {[lindex $guard_box 2] + $min_region_width > $ssb_lx} {
    error "floorplan: the guard region reaches the SSB region"
  }
  add_region ssb INCLUSIVE [list $ssb_lx $strip_ly $x1 $ssb_uy] [dict get $members ssb]

  set east_height [region_height profile [expr {$x1 - $east_lx}] $profile_density]
  set east_ly [expr {$ssb_uy + $corridor}]
  if {$east_ly + $east_height + $corridor > $logic_top} {
    error "floorplan: the profile band reaches the lowest profile fence"
  }
  add_region profile INCLUSIVE [list $east_lx $east_ly $x1 [expr {$east_ly + $east_height}]] [dict get $members profile]

  # The lanes fill the middle span from above whichever south region reaches
  # into it.
  set band_ly $west_ly
  if {[lindex $guard_box 2] > $west_ux} {
    set band_ly [expr {max($band_ly, [lindex $guard_box 3] + $corridor)}]
  }
  if {$ssb_lx < $east_lx} {
    set band_ly [expr {max($band_ly, $ssb_uy + $corridor)}]
  }
  # Four lanes stand two by two, in the order of the delay line (lane 1 by
  # lane 0, then east, up and back west), so that each lane is about square.
  # As tall strips in the narrower span, a lane's gated clock branch and its
  # own wires ran over 540 um.
  if {$lanes != 5} {
    error "floorplan: the compact outline places four lanes in the middle span, not [expr {$lanes - 1}]"
  }
  set span [expr {$east_lx - $west_ux}]
  set half [snap [expr {$west_ux + $span / 2.0}] $site_width $x0]
  set low_area [expr {[dict get $unit_area lane1] + [dict get $unit_area lane2]}]
  set high_area [expr {[dict get $unit_area lane3] + [dict get $unit_area lane4]}]
  set middle_y [expr {$band_ly + [snap_up [expr {$low_area / $lane_density / $span}] $row_height]}]
  set lane_uy [expr {$middle_y + [snap_up [expr {$high_area / $lane_density / $span}] $row_height]}]
  foreach {lane box} [list \
    1 [list $west_ux $band_ly $half $middle_y] \
    2 [list $half $band_ly $east_lx $middle_y] \
    3 [list $half $middle_y $east_lx $lane_uy] \
    4 [list $west_ux $middle_y $half $lane_uy]] {
    add_region lane$lane INCLUSIVE $box [dict get $members lane$lane]
  }
}

set cfg_lx [snap [dict get $pin_x clk_cfg] $site_width $x0]
set cfg_ux [snap [dict get $pin_x {cfg_rdata[31]}] $site_width $x0]
set cfg_uy [expr {$y1 - $north_depth - $corridor}]
set cfg_ly [expr {$cfg_uy - [region_height bridge_regs [expr {$cfg_ux - $cfg_lx}] $unit_density]}]
if {$cfg_ly < $lane_uy + $corridor} {
  error "floorplan: the lanes reach the bridge region"
}
add_region bridge_regs INCLUSIVE [list $cfg_lx $cfg_ly $cfg_ux $cfg_uy] [dict get $members bridge_regs]

# OUTPUTS
write_db $::env(OUT_DB)
if {[info exists ::env(OUT_DEF)]} {
  write_def $::env(OUT_DEF)
}
