# INPUTS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

define_corners slow fast
foreach corner {slow fast} cells {slow_1p08V_125C fast_1p32V_m40C} srams {slow_1p08V_125C fast_1p32V_m55C} {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  foreach macro $sram_masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$srams.lib
  }
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RESERVE_SDC)
source $platform/setRC.tcl

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set stage_start [clock seconds]

source [file join [file dirname [info script]] spare_check.tcl]
set spares_start [spare_snapshot]

# SETTINGS
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Settings that only the team's router takes are kept with the tools and
# named by LAYOUT_SETTINGS.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
set_routing_layers -signal Metal2-Metal5

# The column corridors hold no rows, so Metal2 there needs no reserve for pin
# access. At 0.65 on Metal2 one or two tracks of overflow were left beside
# the inner corner of the lowest reference bank after the hold repair, and at
# 0.6 one track was left there on a base with the spare fabric, so Metal2
# takes 0.55. On the base of release 1.1 the global route was clean from 0.1
# to 0.2 on Metal4 and Metal5 and overflowed at 0.25, so the planned 0.15 is
# kept.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
source [file join [file dirname [info script]] compact_routing.tcl]

set hold_margin 0.1
set sram_hold_extra 0.1
set sdc_hold_uncertainty 0.05

proc worst_slack {corner side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "route: no $side path at the $corner corner"
  }
  return $worst
}

# The guard loop reserve stands during the repairs and is taken back for
# each report.
proc report_stage {stage} {
  unset_path_exceptions -to $::guard_endpoints
  set file $::report_dir/${stage}_timing.rpt
  set summary [open $file w]
  foreach corner {slow fast} {
    puts $summary [format "%s setup_wns %.3f hold_wns %.3f" $corner [worst_slack $corner max] [worst_slack $corner min]]
  }
  close $summary
  report_tns >> $file
  report_tns -min >> $file
  report_clock_skew -scenes slow >> $file
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $file
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $file
  report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout} >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set guard_paths [find_timing_paths -path_delay max -scenes slow -to $::guard_endpoints]
  if {[llength $guard_paths] == 0} {
    error "route: no timed path into the guard loop registers"
  }
  foreach corner {slow fast} {
    puts [format "route: %s  %s  setup WNS %.3f ns  hold WNS %.3f ns" $stage $corner [worst_slack $corner max] [worst_slack $corner min]]
  }
  puts [format "route: %s  guard loop slack %.3f ns" $stage [get_property [lindex $guard_paths 0] slack]]
  source $::env(RESERVE_SDC)
}

# Detailed routing starts from a global route with at most a few tracks over
# the adjusted capacity, and the rule check after it is the gate, as in the
# ECO stages. On the base of release 1.6 one gcell edge beside the inner
# corner of the lowest reference bank was a track over after the hold repair,
# and in the derivative three edges at the south edge's pin rows. The router
# writes the congestion report only when some gcell edge is over its adjusted
# capacity, so a missing report counts as none.
set overflow_limit 5                     ;# gcell edge tracks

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
      error "route: no congested edge could be read from $file"
    }
  }
  puts "route: global route overflow $overflow tracks on $edges gcell edges"
  if {$overflow > $::overflow_limit} {
    error "route: global route left $overflow tracks of overflow, over $::overflow_limit"
  }
}

# GLOBAL ROUTE
set congestion_file $report_dir/global_route_congestion.rpt
file delete $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file -verbose
puts "route: global route in [expr {[clock seconds] - $stage_start}] s"
check_overflow $congestion_file
estimate_parasitics -global_routing
report_stage global_route

# HOLD REPAIR
source [file join [file dirname [info script]] bank_cells.tcl]

# The routed wires change the slews at the SRAM inputs, whose hold times move
# with them, so hold is repaired on the global routes with the same margins
# and free scan paths as in the tree stage. The SDC's hold uncertainty is
# replaced at the SRAM clock pins for the repair only.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name == A_CLK"]
if {[llength $sram_clock_pins] != 6} {
  error "route: found [llength $sram_clock_pins] SRAM clock pins, not 6"
}

proc repair_hold {} {
  global_route -start_incremental
  repair_design
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set_clock_uncertainty -hold [expr {$::sdc_hold_uncertainty + $::sram_hold_extra}] $::sram_clock_pins
  repair_timing -hold -hold_margin $::hold_margin
  unset_clock_uncertainty -hold $::sram_clock_pins
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  puts "route: [adopt_bank_cells] repair cells moved into the bank fences"
  repair_design
  detailed_placement
  file delete $::congestion_file
  global_route -end_incremental -congestion_report_file $::congestion_file
  check_overflow $::congestion_file
}

repair_hold
spare_compare $spares_start "after the hold repair"

# COMPACT RESET PATH
# The compact derivative's first sign-off (run r28) missed the shift-mode
# recovery from the reset pin by 0.08 ns, through a chain of buf_1 that the
# repairs had strung over 760 um of the middle span to the synchronizer. The
# bypass's buffers are sized until the path keeps 0.3 ns (flow/reset_bypass.tcl).
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] reset_bypass.tcl]
if {$outline eq "compact"} {
  global_route -start_incremental
  set resized [size_reset_bypass 0.3 {estimate_parasitics -global_routing}]
  puts [format "route: %d buffers on the reset pin's bypass sized up, its worst recovery slack %.3f ns" \
    $resized $::reset_bypass_slack]
  puts "route: [adopt_bank_cells] repair cells moved into the bank fences"
  detailed_placement
  file delete $congestion_file
  global_route -end_incremental -congestion_report_file $congestion_file
  check_overflow $congestion_file
  spare_compare $spares_start "after the reset path repair"
}
estimate_parasitics -global_routing
report_stage global_route_repaired

# ANTENNAS
# The margin keeps repaired nets clear of the limit for the wire that
# detailed routing adds to the guides.
repair_antennas sg13g2_antennanp -ratio_margin 30
spare_compare $spares_start "after the antenna repair"
check_placement -verbose
set antennas_global [check_antennas -report_file $report_dir/global_route_antennas.rpt]
puts "route: $antennas_global antenna violations on the global routes"

# DETAILED ROUTE
proc route_and_extract {} {
  set start [clock seconds]
  detailed_route -output_drc $::report_dir/detailed_route_drc.rpt -verbose 1
  puts "route: detailed route in [expr {[clock seconds] - $start}] s"
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::spef
  read_spef $::spef
}

set spef [file rootname $::env(OUT_DB)].spef
route_and_extract
report_stage detailed_route

# HOLD ECO
# Hold at some SRAM inputs moved by over 0.3 ns from the global routes to
# extraction, which no margin at the earlier steps covers without padding
# hundreds of ends that never need it. Ends that miss on extracted wires are
# repaired once more, and the touched nets routed again.
file delete $report_dir/hold_eco_timing.rpt
if {[worst_slack slow min] < 0 || [worst_slack fast min] < 0} {
  repair_hold
  spare_compare $spares_start "after the hold ECO"
  route_and_extract
  report_stage hold_eco
}

# CHECKS
# Extraction here leaves the router's wires as they are (a rule check gave
# the same count before and after it), so the checks and the outputs follow it.
set drc_file $report_dir/route_drc.rpt
file delete $drc_file
drt::check_drc -output_file $drc_file
if {![file exists $drc_file]} {
  error "route: the rule check wrote no report"
}
set drc_count 0
set report [open $drc_file]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr drc_count
  }
}
close $report
set antennas_final [check_antennas -report_file $report_dir/detailed_route_antennas.rpt]
puts "route: $drc_count rule violations, $antennas_final antenna violations"

# OUTPUTS
# They are written before a failed check stops the run, so that the faults
# can be looked at.
write_db $::env(OUT_DB)
if {[info exists ::env(OUT_DEF)]} {
  write_def $::env(OUT_DEF)
}
puts "route: [expr {[clock seconds] - $stage_start}] s"
if {$drc_count > 0 || $antennas_final > 0} {
  error "route: $drc_count rule violations and $antennas_final antenna violations left"
}
