# INPUTS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $::env(RESERVE_SDC)           ;# flow only, sets guard_endpoints
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# SETTINGS
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Unit regions are filled to 60% at most, so the target lies just above.
set density 0.62

# REPORTS
# The guard loop reserve is taken back before each report, so that every figure is the
# functional SDC's.
proc report_stage {stage} {
  unset_path_exceptions -to $::guard_endpoints
  set file $::report_dir/${stage}_timing.rpt
  estimate_parasitics -placement
  report_worst_slack -max > $file
  report_tns >> $file
  report_checks -path_delay max -group_path_count 10 -format end >> $file
  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $file

  # Guard loop: every path into atten_state and group_select
  set loop_file $::report_dir/${stage}_guard_loop.rpt
  report_checks -path_delay max -to $::guard_endpoints -group_path_count 3 -format full \
    -fields {slew capacitance fanout} > $loop_file
  set loop_path [find_timing_paths -path_delay max -to $::guard_endpoints]
  if {[llength $loop_path] == 0} {
    error "place: no timed path into the guard loop registers"
  }
  set loop_slack [get_property [lindex $loop_path 0] slack]

  puts [format "place: %s  WNS %.3f ns  TNS %.3f ns  guard loop slack %.3f ns" \
    $stage [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $loop_slack]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $density
report_stage global_place

# REPAIR
# Nets that the placer stretched after its last repair pass are buffered and
# their drivers sized before legalization, with the reserve back in force.
source $::env(RESERVE_SDC)

# scan_en is held at 0 in this mode, and the repair leaves a constant net alone.
# Its case analysis is lifted for the electrical repair, so the enable of
# every scan flop and clock gate gets a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup

# The repair puts new repeaters into the group of their driver, and moves a
# few old ones, wherever timing wants them. A repeater that ended up outside
# its group's region leaves the group, so the legalizer keeps it in place.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  set group [$inst getGroup]
  if {$group eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    continue
  }
  set region [lindex [[$group getRegion] getBoundaries] 0]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < [$region xMin] || $x > [$region xMax] || $y < [$region yMin] || $y > [$region yMax]} {
    $group removeInst $inst
    incr released
  }
}
puts "place: $released repeaters left their groups"

# BANK BUFFERS
# The placer buffers the nets of the upper banks over the SRAMs and in the
# blocked channels, and the tie cells of the BIST pins land at the SRAM edge.
# The legalizer would push them back to the channel mouth, hundreds of
# microns away. A buffer or tie cell there that is wired to a bank, directly
# or through other such buffers, joins that bank's fence instead.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set bank_margin [expr {int(20.0 * $dbu)}]

set zones {}
foreach unit {refbuf profile} {
  set below ""
  for {set bank 0} {$bank <= 2} {incr bank} {
    set group [$block findGroup ${unit}_bank$bank]
    set sram ""
    foreach inst [$block getInsts] {
      if {[string map {\\ ""} [$inst getName]] eq "u_${unit}.g_bank\[$bank\].u_bank.u_mem"} {
        set sram $inst
      }
    }
    if {$group eq "NULL" || $sram eq ""} {
      error "place: no fence or SRAM for ${unit} bank $bank"
    }
    set box [$sram getBBox]
    set fence [lindex [[$group getRegion] getBoundaries] 0]
    set ly [expr {$below eq "" ? [$fence yMin] : [$below yMax]}]
    lappend zones [list $group $sram [expr {[$box xMin] - $bank_margin}] $ly [expr {[$box xMax] + $bank_margin}] [$box yMax]]
    set below $box
  }
}

proc wired_to {inst group sram} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $sram || [$neighbour getGroup] eq $group} {
        return 1
      }
    }
  }
  return 0
}

set adopted_total 0
set adopted 1
while {$adopted > 0} {
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![regexp {^sg13g2_(buf_|inv_|tie)} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach zone $zones {
      lassign $zone group sram lx ly ux uy
      if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy && [wired_to $inst $group $sram]} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  incr adopted_total $adopted
}
puts "place: $adopted_total buffers and tie cells joined the bank fences"

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
report_stage detail_place

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# OUTPUTS
write_db $::env(OUT_DB)
if {[info exists ::env(OUT_DEF)]} {
  write_def $::env(OUT_DEF)
}
