# INPUTS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set bound_dir $::env(BOUND_DIR)

define_corners slow typ fast
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
foreach corner {slow typ fast} srams {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C} {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
  foreach macro $sram_masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$srams.lib
  }
}
read_db $::env(IN_DB)

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set prefix $report_dir/[file tail [file rootname $::env(OUT_DB)]]
set block [ord::get_db_block]
set stage_start [clock seconds]

source [file join [file dirname [info script]] spare_check.tcl]
set spares_start [spare_snapshot]

# BOUND PARASITICS
# As in the crosstalk analysis, the nominal extraction is read before the constraints, whose
# port budgets count from the clock arrivals, and the bounds after them: setup factors as late
# parasitics and hold factors as early ones, in each corner.
foreach {corner name} $corner_names {
  read_spef -corner $corner $bound_dir/nominal_$name.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
source $platform/setRC.tcl
foreach {corner name} $corner_names {
  read_spef -corner $corner -max $bound_dir/func_$name/setup.spef
  read_spef -corner $corner -min $bound_dir/func_$name/hold.spef
}

# SETTINGS
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
source [file join [file dirname [info script]] compact_routing.tcl]
source [file join [file dirname [info script]] reset_bypass.tcl]

# The new nets are timed on estimates without their coupling until they are routed. One round
# without margins left the setup bound 0.12 ns and the hold bound 0.02 ns worse once extracted.
set setup_margin 0.1
set hold_margin 0.05
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc worst_slack {corner side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "si_repair: no $side path at the $corner corner"
  }
  return $worst
}

proc report_bound {stage} {
  set file ${::prefix}_${stage}_timing.rpt
  set summary [open $file w]
  foreach corner {slow typ fast} {
    set line [format "si_repair: %s  %s  setup WNS %.3f ns  hold WNS %.3f ns" $stage $corner \
      [worst_slack $corner max] [worst_slack $corner min]]
    puts $line
    puts $summary $line
  }
  close $summary
  report_tns >> $file
  report_tns -min >> $file
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $file
  report_checks -path_delay min -scenes {slow typ fast} -group_path_count 20 -format end >> $file
  report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} >> $file
}

report_bound bound

# SPACING
# The worst paths of the bound run through long nets that are mostly coupling, whose drivers
# are already the largest of their kind (nand4_1 and nand3b_1 have no stronger size), so that
# sizing and buffering gain little on them. A net that the repairs below leave within the setup
# margin at any corner, with at least 10 fF of coupling that is at least 30% of its wire, gets
# twice the layers' spacing and is routed again, up to 100 nets a round, worst slack first.
# Coupling is read from the round's extraction (coupled_nets.tsv, flow/si_repair.py). A spaced
# net keeps its rule in later rounds. The placement ECO spaces none of its own (SI_SPACING_COUNT),
# because 100 spaced nets in its crowded guard region left 788 tracks of global-route overflow.
# The compact derivative spaces 50 a round in its first three rounds (SI_SPACING_ROUNDS, flow/
# compact.mk): 100 a round left 233 tracks over in its second round, and spacing in its fourth
# round left the hold bound 0.08 ns short on the nets routed again around the new rules.
set spacing_rule si_spacing
set spacing_coupling 10.0                ;# fF at the extraction's C_UNIT of 1
set spacing_share 0.3                    ;# of the net's wire capacitance
set spacing_count [expr {[info exists ::env(SI_SPACING_COUNT)] ? $::env(SI_SPACING_COUNT) : 100}]
set spacing_rounds [expr {[info exists ::env(SI_SPACING_ROUNDS)] ? $::env(SI_SPACING_ROUNDS) : 4}]
if {[info exists ::env(SI_ROUND)] && $::env(SI_ROUND) > $spacing_rounds} {
  set spacing_count 0
}

proc choose_spaced_nets {} {
  set file $::bound_dir/coupled_nets.tsv
  if {![file exists $file]} {
    error "si_repair: $file is missing"
  }
  set coupled [dict create]
  set channel [open $file]
  if {[gets $channel header] < 0 || $header ne "net\tcoupling_ff\ttotal_ff"} {
    error "si_repair: $file has no header line"
  }
  set rows 0
  while {[gets $channel line] >= 0} {
    if {[llength [set fields [split $line \t]]] != 3} {
      error "si_repair: cannot read the line '$line' of $file"
    }
    lassign $fields name coupling total
    incr rows
    if {$coupling >= $::spacing_coupling && $total > 0 && $coupling / $total >= $::spacing_share} {
      dict set coupled $name $coupling
    }
  }
  close $channel
  if {$rows == 0} {
    error "si_repair: $file lists no net"
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"} {
      dict set nets [string map {\\ ""} [$net getName]] $net
    }
  }
  set candidates {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_property $pin net]
    if {$net in {"" NULL}} {
      continue
    }
    set name [string map {\\ ""} [get_full_name $net]]
    if {![dict exists $coupled $name] || ![dict exists $nets $name]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $::setup_margin} {
      continue
    }
    lappend candidates [list $slack [dict get $coupled $name] $name]
  }
  set chosen {}
  set channel [open ${::prefix}_spaced_nets.tsv w]
  puts $channel "net\tbound_slack_ns\tcoupling_ff"
  foreach candidate [lrange [lsort -real -index 0 [lsort -real -decreasing -index 1 [lsort -index 2 $candidates]]] \
    0 [expr {$::spacing_count - 1}]] {
    lassign $candidate slack coupling name
    lappend chosen [dict get $nets $name]
    puts $channel "$name\t$slack\t$coupling"
  }
  close $channel
  puts "si_repair: [llength $chosen] of [llength $candidates] coupled nets within the setup margin spaced"
  return $chosen
}

# LAYOUT SNAPSHOT
# Cells are compared by name, place and master. A net whose pins or cells changed is routed again.
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
  }
  return $cells
}

proc net_snapshot {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
      }]]
    }
  }
  return $nets
}

proc changed_cells {} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    if {![dict exists $::cells_start $name]
        || [dict get $::cells_start $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc clear_changed_wires {} {
  set touched [dict create]
  foreach inst [changed_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched $net 1
      }
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && (![dict exists $::nets_start $name]
        || [dict get $::nets_start $name] ne [lsort [lmap iterm [$net getITerms] {
          list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]])} {
      dict set touched $net 1
    }
  }
  foreach net $::spaced_nets {
    dict set touched $net 1
  }
  set cleared 0
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "si_repair: wires of $cleared nets cleared"
}

# Unchanged cells are locked while cells are placed, so only new and resized cells move.
proc lock_unchanged {} {
  set movable [dict create]
  foreach inst [changed_cells] {
    dict set movable $inst 1
  }
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc unlock {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc moved_check {step} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || ![dict exists $::cells_start $name]} {
      continue
    }
    lassign [dict get $::cells_start $name] x y orient master
    if {$master eq [[$inst getMaster] getName] && [list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    error "si_repair: after $step [llength $moved] unchanged cells moved, first [lrange $moved 0 4]"
  }
}

proc restore_unchanged {} {
  set restored 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || ![dict exists $::cells_start $name]} {
      continue
    }
    lassign [dict get $::cells_start $name] x y orient master
    if {$master eq [[$inst getMaster] getName] && [list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr restored
    }
  }
  return $restored
}

# Tracks over the adjusted capacity at the incremental global route are left to the detailed
# router, as in the metal-only stage. Its rule check below is the gate: the placement ECO's
# crowded guard region left one track over and routed clean, and on the base of release 1.6
# its first round left 46 tracks over around the loop registers. The global router counts a
# spaced net's neighbour tracks as used in every gcell that it crosses: 100 spaced nets left
# 90 tracks over on the base and routed with no violation.
set overflow_limit 150                   ;# gcell edge tracks

proc check_overflow {file} {
  set overflow 0
  set edges 0
  if {[file exists $file]} {
    set congestion [open $file]
    foreach line [split [read $congestion] "\n"] {
      if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage over]} {
        incr overflow $over
        incr edges
      }
    }
    close $congestion
    if {$edges == 0} {
      error "si_repair: no congested edge could be read from $file"
    }
  }
  puts "si_repair: global route overflow $overflow tracks on $edges gcell edges"
  if {$overflow > $::overflow_limit} {
    error "si_repair: global route left $overflow tracks of overflow, over $::overflow_limit"
  }
}

# FROZEN CLOCK TREE
# Every cell on a clock net is held for the repair, and the tree's cells, masters, places
# and connections are compared at the end.
proc clock_snapshot {} {
  set tree [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set tree [$net getName] [lsort $pins]
  }
  if {[dict size $tree] == 0} {
    error "si_repair: no clock net found"
  }
  return $tree
}

set clock_start [clock_snapshot]
set clock_held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
      $inst setDoNotTouch 1
      lappend clock_held $inst
    }
  }
}
set clock_held [lsort -unique $clock_held]
puts "si_repair: [dict size $clock_start] clock nets, [llength $clock_held] clock cells held"

# REPAIR
# Setup is repaired by sizing and buffering against the setup bound, and hold by delay cells
# against the hold bound with scan_en and scan_mode free, so that the shift paths are padded too.
# Each repair sees the other side's bound.
source [file join [file dirname [info script]] bank_cells.tcl]

set cells_start [cell_snapshot]
set nets_start [net_snapshot]
remove_fillers
global_route -start_incremental

proc repair_hold {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_timing -hold -hold_margin $::hold_margin -hold_missed_only -skip_cell_moves -skip_size_down
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# Hold is repaired first as well. A setup repair removes the wires of every net that it tries,
# and those nets are then timed on estimates without their coupling, so that a hold end behind
# them no longer shows its bound: one SRAM data pin was left 0.26 ns short that way.
repair_hold

# Drivers are sized first, with every cell free, since the repair sizes no locked cell. The
# buffering that follows runs with the unchanged cells locked, since it otherwise moved some
# neighbours of the new cells. No cell is sized down, so that no driver gets weaker.
# Sizing pushes a few neighbours aside. They go back to their places, and the sized cells are
# legalized around them.
repair_timing -setup -setup_margin $setup_margin -sequence {size} -skip_last_gasp -skip_pin_swap -skip_cell_moves -skip_size_down
puts "si_repair: [restore_unchanged] unchanged cells put back after sizing"
set held [lock_unchanged]
# The placement ECO's rounds size only (SI_SETUP_SEQUENCE), because their buffers count against
# the ECO's 400 cells: on the base of release 1.6 its first round inserted 685.
set setup_sequence [expr {[info exists ::env(SI_SETUP_SEQUENCE)] ? $::env(SI_SETUP_SEQUENCE) : {size buffer}}]
repair_timing -setup -setup_margin $setup_margin -sequence $setup_sequence -skip_last_gasp -skip_pin_swap -skip_cell_moves -skip_size_down
repair_hold

# The timing repairs keep no slew limit on the nets that they make: one hold buffer drove two
# SRAM data pins at 0.65 ns against their 0.595 ns. The limits are repaired on the bounds, and
# hold once more, since the sharper edges took back some of the hold padding.
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits_before.rpt
repair_design
repair_hold
# The derivative's reset bypass is sized against the bounds as well: with its nets spaced, the
# shift-mode recovery from the reset pin missed the bound by 0.42 ns through buf_1 stages of the
# route stage's repairs that drive up to 190 fF (flow/reset_bypass.tcl).
if {$outline eq "compact"} {
  set resized [size_reset_bypass 0.3 {}]
  puts [format "si_repair: %d buffers on the reset pin's bypass sized up, its recovery slack on the bound %.3f ns" \
    $resized $::reset_bypass_slack]
}
unlock $held
moved_check "the repairs"
spare_compare $spares_start "after the repairs"
report_bound repaired

if {$spacing_count > 0 && [$block findNonDefaultRule $spacing_rule] eq "NULL"} {
  create_ndr -name $spacing_rule -spacing {Metal2:Metal5 *2}
}
set spaced_nets [expr {$spacing_count > 0 ? [choose_spaced_nets] : {}}]
foreach net $spaced_nets {
  assign_ndr -ndr $spacing_rule -net [$net getName]
}

# PLACEMENT
set held [lock_unchanged]
detailed_placement
puts "si_repair: [adopt_bank_cells] repair cells moved into the bank fences"
detailed_placement
unlock $held
moved_check "legalization"

# GLOBAL ROUTE
set congestion_file ${prefix}_global_route_congestion.rpt
file delete $congestion_file
clear_changed_wires
global_route -end_incremental -congestion_report_file $congestion_file
check_overflow $congestion_file

# DETAILED ROUTE
set start [clock seconds]
detailed_route -output_drc ${prefix}_detailed_route_drc.rpt -verbose 1
puts "si_repair: detailed route in [expr {[clock seconds] - $start}] s"

# ANTENNAS
set antennas [check_antennas -report_file ${prefix}_antennas.rpt]
if {$antennas > 0} {
  set cells_before_diodes [cell_snapshot]
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 30
  set held [lock_unchanged]
  detailed_placement
  unlock $held
  moved_check "the antenna repair"
  clear_changed_wires
  global_route -end_incremental
  detailed_route -output_drc ${prefix}_detailed_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file ${prefix}_antennas.rpt]
}

# CHANGES
set added 0
set resized 0
set changes [open ${prefix}_changes.tsv w]
puts $changes "cell\tbefore\tafter"
foreach inst [changed_cells] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_start $name]} {
    incr added
    puts $changes "$name\t-\t$master"
  } elseif {[lindex [dict get $cells_start $name] 3] ne $master} {
    incr resized
    puts $changes "$name\t[lindex [dict get $cells_start $name] 3]\t$master"
  }
}
close $changes
puts "si_repair: $added cells added, $resized cells resized"

foreach inst $clock_held {
  $inst setDoNotTouch 0
}
if {[clock_snapshot] ne $clock_start} {
  error "si_repair: the clock tree changed"
}
puts "si_repair: clock tree unchanged"
spare_compare $spares_start "after routing"

# CHECKS
set drc_file ${prefix}_drc.rpt
file delete $drc_file
drt::check_drc -output_file $drc_file
if {![file exists $drc_file]} {
  error "si_repair: the rule check wrote no report"
}
set drc_count 0
set report [open $drc_file]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr drc_count
  }
}
close $report
puts "si_repair: $drc_count rule violations, $antennas antenna violations"

# OUTPUTS
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
puts "si_repair: [expr {[clock seconds] - $stage_start}] s"
if {$drc_count > 0 || $antennas > 0} {
  error "si_repair: $drc_count rule violations and $antennas antenna violations left"
}
