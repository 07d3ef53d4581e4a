# INPUTS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set bound_dir $::env(BOUND_DIR)
set round $::env(ROUND)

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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set stage_start [clock seconds]
set script_dir [file dirname [info script]]
source [file join $script_dir .. flow spare_mix.tcl]
set stage_prefix eco-metal-si
source [file join $script_dir metal_procs.tcl]

# BOUND PARASITICS
# Read as the crosstalk repair of the base reads them: the nominal extraction before the
# constraints, then the setup factors as late and the hold factors as early parasitics.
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
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set reach 150.0                      ;# um, repair spare to the pin it serves
set upgrade_reach 100.0              ;# um, stronger spare to the patch cell's own spare
set long_net 60.0                    ;# um of net box
set coupled_ff 15.0                  ;# fF that the setup bound adds to a net
set fanout_limit 8
set overflow_limit 400               ;# as in the metal-only stage, the rule check after routing decides
set buffer_masters {sg13g2_buf_4 sg13g2_buf_2}
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.0}]
set delay_limit [expr {[info exists ::env(DELAY_LIMIT)] ? $::env(DELAY_LIMIT) : 48}]
set setup_limit 60                   ;# kept setup edits a round

# BOUND CAPACITANCE
# The bound's own net tables give the coupling that the setup factors add at the slow corner.
proc read_nets {file} {
  set values [dict create]
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name pin wire_max
    dict set values [plain_name $name] $wire_max
  }
  close $channel
  return $values
}

set nominal_ff [read_nets $bound_dir/func_slow_1p08V_125C/nominal_nets.tsv]
set bound_ff [read_nets $bound_dir/func_slow_1p08V_125C/bound_nets.tsv]

proc added_ff {net} {
  set name [plain_name [$net getName]]
  if {![dict exists $::bound_ff $name] || ![dict exists $::nominal_ff $name]} {
    return 0.0
  }
  expr {[dict get $::bound_ff $name] - [dict get $::nominal_ff $name]}
}

# SPARES
# Used spares drive a net. The free ones form the pool of this round, stronger types included.
set stronger_of [dict create {*}$spare_stronger]
set stronger_masters [dict values $stronger_of]
set spare_masters [lsort -unique [concat $spare_types $stronger_masters [list $spare_delay]]]
set free_spares [dict create]
set used_spares {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ${spare_prefix}* [$inst getName]] || $master ni $spare_masters} {
    continue
  }
  if {[is_free $inst]} {
    dict lappend free_spares $master $inst
  } elseif {[llength [lmap iterm [signal_pins $inst OUTPUT] {expr {[$iterm getNet] eq "NULL" ? [continue] : $iterm}}]] > 0} {
    lappend used_spares $inst
  }
}
set held_cells {}
set held_nets {}
set tie_pins [dict create]
set repair_spares {}
puts "eco-metal-si: round $round, [llength $used_spares] spares in use, free:\
  [join [lmap master $spare_masters {format "%s %d" [regsub {^sg13g2_} $master ""] \
  [expr {[dict exists $free_spares $master] ? [llength [dict get $free_spares $master]] : 0}]}] {, }]"

proc is_used_spare {inst} {
  expr {[lsearch -exact $::used_spares $inst] >= 0}
}

proc stronger_count {} {
  set count 0
  foreach inst $::used_spares {
    if {[[$inst getMaster] getName] in $::stronger_masters} {
      incr count
    }
  }
  return $count
}

# The used spares keep dont_touch from the stage before. It is cleared on a cell and its nets
# for an edit and set again at the end.
proc release {inst} {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::held_cells $inst
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend ::held_nets $net
    }
  }
}

# TIMING
# Nets that an edit changes lose their extracted wires and are timed on estimates until the
# next round extracts them. The estimate's capacitance per um is scaled by the ratio of bound
# to nominal wire capacitance on the patch nets, so that an edit is judged against the bound.
set patch_nominal 0.0
set patch_bound 0.0
foreach inst $used_spares {
  foreach iterm [signal_pins $inst OUTPUT] {
    set name [plain_name [[$iterm getNet] getName]]
    if {[dict exists $nominal_ff $name] && [dict exists $bound_ff $name]} {
      set patch_nominal [expr {$patch_nominal + [dict get $nominal_ff $name]}]
      set patch_bound [expr {$patch_bound + [dict get $bound_ff $name]}]
    }
  }
}
set estimate_scale [expr {$patch_nominal > 0 ? $patch_bound / $patch_nominal : 1.0}]
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $estimate_scale}]
puts [format "eco-metal-si: patch nets %.0f fF nominal, %.0f fF under the setup bound, estimates scaled by %.2f" \
  $patch_nominal $patch_bound $estimate_scale]

proc setup_figures {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
}

proc better {after before} {
  expr {[lindex $after 0] > [lindex $before 0] + 0.001
    || ([lindex $after 0] > [lindex $before 0] - 0.001 && [lindex $after 1] > [lindex $before 1] + 0.005)}
}

proc report_bound {stage} {
  set file ${::prefix}_${stage}_timing.rpt
  set summary [open $file w]
  foreach corner {slow typ fast} {
    set line [format "eco-metal-si: %-9s %s  setup WNS %.3f ns  hold WNS %.3f ns" $stage $corner \
      [worst_slack $corner max] [worst_slack $corner min]]
    puts $line
    puts $summary $line
  }
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set line [format "eco-metal-si: %-9s shift hold WNS %.3f ns" $stage [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  puts $line
  puts $summary $line
  close $summary
  report_checks -path_delay max -scenes slow -group_path_count 30 -format end >> $file
  report_checks -path_delay min -scenes {fast typ slow} -group_path_count 30 -format end >> $file
  report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} >> $file
}

report_bound bound

# EDITS
set start_cells [cell_snapshot]
set start_pins [pin_snapshot]
global_route -start_incremental
set edits {}
set branch_count 0

proc new_net {kind} {
  odb::dbNet_create $::block [format "eco_metal_si%s_%s%d" $::round $kind [incr ::branch_count]]
}

proc take_near {master point limit} {
  lassign [nearest_spare $master $point] inst far
  if {$inst eq "" || [um $far] > $limit} {
    return ""
  }
  set spares [dict get $::free_spares $master]
  set index [lsearch -exact $spares $inst]
  dict set ::free_spares $master [lreplace $spares $index $index]
  return $inst
}

# A patch cell moves to a free spare of the stronger type that the mix pairs with its own, pin
# for pin, and its old spare takes the tie nets that the stronger one leaves.
set missing_stronger [dict create]
proc upgrade {inst} {
  set master [[$inst getMaster] getName]
  set stronger [dict get $::stronger_of $master]
  set spare [take_near $stronger [center $inst] $::upgrade_reach]
  if {$spare eq ""} {
    if {![dict exists $::missing_stronger $stronger]} {
      set held [expr {[dict exists $::free_spares $stronger] ? [llength [dict get $::free_spares $stronger]] : 0}]
      puts "eco-metal-si: no free $stronger within $::upgrade_reach um of [$inst getName] ($held free in the design),\
        so $master cells keep their own spares"
    }
    dict incr ::missing_stronger $stronger
    return ""
  }
  release $inst
  release $spare
  free_for_edit $spare
  set moved {}
  foreach iterm [concat [signal_pins $inst INPUT] [signal_pins $inst OUTPUT]] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      connect_pin [$spare findITerm $pin] $net
      lappend moved $pin $net
    }
  }
  foreach {iterm net} [dict get $::tie_pins $spare] {
    connect_pin [$inst findITerm [[$iterm getMTerm] getName]] $net
  }
  dict unset ::tie_pins $spare
  set index [lsearch -exact $::used_spares $inst]
  set ::used_spares [lreplace $::used_spares $index $index $spare]
  dict lappend ::free_spares $master $inst
  list $inst $spare $moved
}

proc undo_upgrade {made} {
  lassign $made inst spare moved
  set ties {}
  foreach iterm [signal_pins $inst INPUT] {
    lappend ties [[$iterm getMTerm] getName] [$iterm getNet]
    $iterm disconnect
  }
  foreach {pin net} $moved {
    [$spare findITerm $pin] disconnect
    connect_pin [$inst findITerm $pin] $net
  }
  foreach {pin net} $ties {
    connect_pin [$spare findITerm $pin] $net
  }
  set index [lsearch -exact $::used_spares $spare]
  set ::used_spares [lreplace $::used_spares $index $index $inst]
  dict lappend ::free_spares [[$spare getMaster] getName] $spare
  set master [[$inst getMaster] getName]
  set spares [dict get $::free_spares $master]
  set index [lsearch -exact $spares $inst]
  dict set ::free_spares $master [lreplace $spares $index $index]
}

# A bank buffer beside the driver takes the loads of a patch net, or the patch's loads of a base net.
proc buffer_net {net loads} {
  set driver [net_driver $net]
  set point [expr {$driver eq "" ? [centroid [lmap iterm $loads {center [$iterm getInst]}]] : [center [$driver getInst]]}]
  set buffer ""
  foreach master $::buffer_masters {
    set buffer [take_near $master $point $::reach]
    if {$buffer ne ""} {
      break
    }
  }
  if {$buffer eq ""} {
    return ""
  }
  release $buffer
  free_for_edit $buffer
  $net setDoNotTouch 0
  set branch [new_net n]
  connect_pin [$buffer findITerm A] $net
  connect_pin [$buffer findITerm X] $branch
  foreach iterm $loads {
    release [$iterm getInst]
    connect_pin $iterm $branch
  }
  lappend ::repair_spares $buffer
  lappend ::used_spares $buffer
  list $net $loads $buffer $branch
}

proc undo_buffer {made} {
  lassign $made net loads buffer branch
  foreach iterm $loads {
    connect_pin $iterm $net
  }
  restore_spare $buffer
  set index [lsearch -exact $::used_spares $buffer]
  set ::used_spares [lreplace $::used_spares $index $index]
  odb::dbNet_destroy $branch
}

# A bank delay cell goes in front of a hold end, near it.
proc delay_end {iterm} {
  set inst [$iterm getInst]
  set delay [take_near $::spare_delay [center $inst] $::reach]
  if {$delay eq ""} {
    return ""
  }
  release $delay
  release $inst
  free_for_edit $delay
  set net [$iterm getNet]
  set branch [new_net d]
  connect_pin [$delay findITerm A] $net
  connect_pin [$delay findITerm X] $branch
  connect_pin $iterm $branch
  lappend ::repair_spares $delay
  lappend ::used_spares $delay
  list $iterm $net $delay $branch
}

proc undo_delay {made} {
  lassign $made iterm net delay branch
  connect_pin $iterm $net
  restore_spare $delay
  set index [lsearch -exact $::used_spares $delay]
  set ::used_spares [lreplace $::used_spares $index $index]
  odb::dbNet_destroy $branch
}

# SETUP REPAIR
# Every path that fails the setup bound at the slow corner is walked from its start. A patch
# cell on it is offered its stronger spare, and a patch net on it that is long or heavily
# coupled a bank buffer. Each edit is timed at once and kept only where the worst slack, or
# the total at equal worst slack, improves and the hold bound gets no worse below zero.
set tried [dict create]
set setup_kept 0
proc worst_hold {} {
  sta::time_sta_ui [sta::worst_slack_cmd min]
}

proc try_edit {kind object} {
  set before [setup_figures]
  set hold_before [worst_hold]
  if {$kind eq "upgrade"} {
    set made [upgrade $object]
  } else {
    set made [buffer_net {*}$object]
  }
  if {$made eq ""} {
    return 0
  }
  set after [setup_figures]
  if {[better $after $before] && [worst_hold] >= min(0.0, $hold_before)} {
    set spare [lindex $made [expr {$kind eq "upgrade" ? 1 : 2}]]
    lappend ::edits [list $kind [plain_name [[lindex $made 0] getName]] [$spare getName] \
      [format %.3f [lindex $before 0]] [format %.3f [lindex $after 0]]]
    return 1
  }
  if {$kind eq "upgrade"} {
    undo_upgrade $made
  } else {
    undo_buffer $made
  }
  return 0
}

for {set pass 1} {$setup_kept < $setup_limit} {incr pass} {
  set failing [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
    -slack_max 0.0 -sort_by_slack]
  if {[llength $failing] == 0} {
    break
  }
  set kept_before $setup_kept
  foreach path $failing {
    if {$setup_kept >= $setup_limit} {
      break
    }
    foreach point [get_property $path points] {
      set iterm [db_pin [get_property $point pin]]
      if {$iterm eq "" || ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set net [$iterm getNet]
      if {[is_used_spare $inst] && [dict exists $stronger_of [[$inst getMaster] getName]]
          && ![dict exists $tried upgrade $inst]} {
        dict set tried upgrade $inst 1
        if {[try_edit upgrade $inst]} {
          incr setup_kept
          break
        }
      }
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [dict exists $tried buffer $net]} {
        continue
      }
      set loads [expr {[is_used_spare $inst] ? [load_pins $net]
        : [lmap load [load_pins $net] {expr {[is_used_spare [$load getInst]] ? $load : [continue]}}]}]
      if {[llength $loads] == 0 || ([net_span $net] <= $long_net && [added_ff $net] < $coupled_ff)} {
        continue
      }
      dict set tried buffer $net 1
      if {[try_edit buffer [list $net $loads]]} {
        incr setup_kept
        break
      }
    }
  }
  if {$setup_kept == $kept_before} {
    break
  }
}
set upgrades [llength [lsearch -all -index 0 $edits upgrade]]
set buffers [llength [lsearch -all -index 0 $edits buffer]]
puts "eco-metal-si: setup repair kept $upgrades stronger spares and $buffers buffers"

# HOLD REPAIR
# Ends that fail the hold bound are taken the worst first, at the fast corner first, in the
# functional mode and then with scan_en and scan_mode free. A delay cell is kept where the end's
# hold slack improves and the setup bound stays met, or no worse where it already failed.
proc pin_setup {iterm} {
  set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
  expr {[string is double -strict $slack] ? $slack : 1e30}
}

proc end_hold {iterm corner} {
  set path [lindex [find_timing_paths -path_delay min -scenes $corner -to [sta::db_to_sta_pin $iterm]] 0]
  expr {$path eq "" ? 1e30 : [get_property $path slack]}
}

set delays 0
foreach mode {func shift} {
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
  foreach corner {fast typ slow} {
    set ends_tried [dict create]
    while {$delays < $delay_limit} {
      set candidate ""
      foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100 -endpoint_path_count 1 \
          -slack_max $hold_margin -sort_by_slack] {
        set end [db_pin [get_property [lindex [get_property $path points] end] pin]]
        if {$end ne "" && ![dict exists $ends_tried $end]} {
          set candidate [list $end [get_property $path slack]]
          break
        }
      }
      if {$candidate eq ""} {
        break
      }
      lassign $candidate end before
      dict set ends_tried $end 1
      set setup_before [setup_figures]
      set end_setup [pin_setup $end]
      set made [delay_end $end]
      if {$made eq ""} {
        puts "eco-metal-si: no free delay cell within $reach um of [[$end getInst] getName]"
        continue
      }
      set after [end_hold $end $corner]
      if {$after > $before + 0.001 && [lindex [setup_figures] 0] >= min(0.0, [lindex $setup_before 0])
          && [pin_setup $end] >= min(0.0, $end_setup)} {
        incr delays
        lappend edits [list delay [plain_name [[$end getInst] getName]]/[[$end getMTerm] getName] [[lindex $made 2] getName] \
          [format %.3f $before] [format %.3f $after] $mode $corner]
      } else {
        undo_delay $made
      }
    }
  }
  if {$mode eq "shift"} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
  }
}
puts "eco-metal-si: hold repair kept $delays delay cells (margin $hold_margin ns)"
report_bound repaired

# SPACING
# As in the base's crosstalk repair, a net on a path that still fails the setup bound at the
# slow corner, to which the bound adds at least 15 fF, gets twice the layers' spacing and is
# routed again, up to 20 nets a round. Only its wires change.
set spacing_rule si_spacing
set spacing_count 20
if {[$block findNonDefaultRule $spacing_rule] eq "NULL"} {
  create_ndr -name $spacing_rule -spacing {Metal2:Metal5 *2}
}
set spaced {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
    -slack_max 0.0 -sort_by_slack] {
  foreach point [get_property $path points] {
    set iterm [db_pin [get_property $point pin]]
    if {$iterm eq "" || ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"
        || [lsearch -exact $spaced $net] >= 0 || [load_count $net] > $fanout_limit
        || [added_ff $net] < $coupled_ff} {
      continue
    }
    lappend spaced $net
  }
}
set spaced [lrange $spaced 0 [expr {$spacing_count - 1}]]
foreach net $spaced {
  assign_ndr -ndr $spacing_rule -net [$net getName]
}
puts "eco-metal-si: [llength $spaced] coupled nets on failing setup paths spaced"

# ROUTING
# Only the nets whose pins changed, and the spaced ones, lose their wires. Antennas are mended
# by jumpers, never by diodes, which would add cells.
set touched [changed_nets $start_pins]
foreach net $spaced {
  if {[lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}
set overflow 0
set antennas 0
if {[llength $touched] > 0} {
  set congestion_file ${prefix}_global_route_congestion.rpt
  file delete $congestion_file
  puts "eco-metal-si: wires of [clear_wires $touched] nets cleared"
  global_route -end_incremental -congestion_report_file $congestion_file
  set overflow [global_overflow $congestion_file]
  set start [clock seconds]
  detailed_route -output_drc ${prefix}_detailed_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file ${prefix}_antennas.rpt]
  for {set attempt 0} {$antennas > 0 && $attempt < 3} {incr attempt} {
    repair_antennas -jumper_only
    detailed_route -output_drc ${prefix}_detailed_route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file ${prefix}_antennas.rpt]
  }
  puts "eco-metal-si: detailed route in [expr {[clock seconds] - $start}] s, $antennas antenna violations"
} else {
  global_route -end_incremental
}

foreach inst [concat $held_cells $used_spares] {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# CHECKS
set drc_file ${prefix}_drc.rpt
file delete $drc_file
drt::check_drc -output_file $drc_file
if {![file exists $drc_file]} {
  fail "the rule check wrote no report"
}
set drc_count 0
set drc_report [open $drc_file]
foreach line [split [read $drc_report] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr drc_count
  }
}
close $drc_report

set cell_faults {}
set cells_after [cell_snapshot]
dict for {name entry} $start_cells {
  if {![dict exists $cells_after $name]} {
    lappend cell_faults "$name removed"
  } elseif {[dict get $cells_after $name] ne $entry} {
    lappend cell_faults "$name was $entry, now [dict get $cells_after $name]"
  }
}
dict for {name entry} $cells_after {
  if {![dict exists $start_cells $name]} {
    lappend cell_faults "$name added ([lindex $entry 0])"
  }
}

set crowded {}
foreach net $touched {
  if {[load_count $net] > $fanout_limit} {
    lappend crowded "[$net getName] ([load_count $net])"
  }
}

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}

# OUTPUTS
# They are written before a failed check stops the run, so that the faults can be looked at.
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
if {[info exists ::env(OUT_NETLIST)]} {
  write_verilog -remove_cells $fillers $::env(OUT_NETLIST)
}

# The nets that the metal-only change touched, counted from the base, are this round's and
# every earlier step's.
set touched_names [lmap net $touched {$net getName}]
if {[info exists ::env(TOUCHED_IN)] && $::env(TOUCHED_IN) ne ""} {
  set channel [open $::env(TOUCHED_IN)]
  lappend touched_names {*}[split [string trim [read $channel]] "\n"]
  close $channel
}
set touched_file ${prefix}_touched_nets.txt
set channel [open $touched_file w]
puts $channel [join [lsort -unique $touched_names] "\n"]
close $channel
set diff_status [catch {exec python3 [file join $script_dir layout_diff.py] $::env(BASE_DEF) $::env(OUT_DEF) \
  --touched $touched_file --report ${prefix}_wires.rpt --prefix eco-metal-si 2>@1} diff_text]
puts $diff_text

# REPORT
set used_by_master [dict create]
foreach inst $repair_spares {
  dict incr used_by_master [[$inst getMaster] getName]
}
set report [open ${prefix}.rpt w]
puts $report "Crosstalk repair round $round of [file tail $::env(IN_DB)] against the bounds in $bound_dir\n"
puts $report "Edits kept (kind, cell or end, spare, slack before and after in ns)"
foreach entry $edits {
  puts $report "  [join $entry {  }]"
}
puts $report "\nRepair spares by master"
foreach master [lsort [dict keys $used_by_master]] {
  puts $report [format "  %-24s %5d" $master [dict get $used_by_master $master]]
}
puts $report "\nStronger spares missing (upgrades that found none in reach)"
dict for {master count} $missing_stronger {
  puts $report [format "  %-24s %5d" $master $count]
}
puts $report "\nPatch nets on stronger drivers  [stronger_count]"
puts $report "Nets rerouted                   [llength $touched]"
puts $report "Global overflow                 $overflow"
puts $report "Rule violations                 $drc_count"
puts $report "Antenna violations              $antennas"
puts $report "\nCell faults"
foreach line $cell_faults {
  puts $report "  $line"
}
close $report

# SUMMARY
set used_text [join [lmap master [lsort [dict keys $used_by_master]] {
  format "%d %s" [dict get $used_by_master $master] [regsub {^sg13g2_} $master ""]
}] ", "]
puts "eco-metal-si: round $round kept $upgrades stronger spares, $buffers buffers, $delays delay cells\
  ([expr {$used_text eq "" ? "no repair spares" : $used_text}])"
puts "eco-metal-si: [stronger_count] patch nets on stronger drivers"
puts "eco-metal-si: [llength $touched] nets rerouted, $antennas antenna violations, $drc_count rule violations,\
  [llength $unrouted] nets without wires"
puts "eco-metal-si: [dict size $cells_after] instances, [llength $cell_faults] added, removed or changed"
puts "eco-metal-si: run time [expr {[clock seconds] - $stage_start}] s"

set faults {}
if {$drc_count > 0 || $antennas > 0} {
  lappend faults "$drc_count rule violations and $antennas antenna violations"
}
if {[llength $cell_faults] > 0} {
  lappend faults "[llength $cell_faults] cells added, removed or changed, first: [lindex $cell_faults 0]"
}
if {[llength $unrouted] > 0} {
  lappend faults "[llength $unrouted] nets without wires, first: [lrange $unrouted 0 4]"
}
if {[llength $crowded] > 0} {
  lappend faults "[llength $crowded] changed nets over $fanout_limit loads: [lrange $crowded 0 4]"
}
if {$diff_status} {
  lappend faults "the layout differs from the base beyond its nets"
}
if {[llength $faults] > 0} {
  fail [join $faults {, }]
}
