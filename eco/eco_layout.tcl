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
source $platform/setRC.tcl

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set stage_start [clock seconds]

# The spare fabric is no part of the patch, and the stage leaves it as it is.
source [file join [file dirname [info script]] .. flow spare_check.tcl]
set spares_start [spare_snapshot]

# SETTINGS
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
set_routing_layers -signal Metal2-Metal5
# The ECO routes the base's own wires again, so it keeps the reserves of the
# base's routing stage (flow/route.tcl).
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set cell_budget 400                  ;# cells added, moved or resized
set overflow_limit 40                ;# gcell edge tracks over adjusted capacity
set leaf_limit 8                     ;# Liberty fanout limit, clock leaves included
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set guard_endpoints [get_pins -quiet {u_backoff.atten_state*/D u_backoff.group_select*/D}]
if {[llength $guard_endpoints] != 22} {
  error "eco: [llength $guard_endpoints] guard loop endpoints found, 22 expected"
}

# TIMING REPORTS
proc worst_slack {corner side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "eco: no $side path at the $corner corner"
  }
  return $worst
}

proc last_number {text} {
  if {![regexp {(-?[0-9]+\.?[0-9]*)\s*$} [string trim $text] -> value]} {
    error "eco: no figure in '$text'"
  }
  return $value
}

# Returns the figures of one step as a dict, and writes its reports.
proc report_timing_stage {stage} {
  set figures [dict create]
  foreach corner {slow fast} {
    dict set figures ${corner}_setup [worst_slack $corner max]
    dict set figures ${corner}_hold [worst_slack $corner min]
  }
  dict set figures limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]
  with_output_to_variable text {report_tns -digits 3}
  dict set figures setup_tns [last_number $text]
  with_output_to_variable text {report_tns -min -digits 3}
  dict set figures hold_tns [last_number $text]
  set guard_paths [find_timing_paths -path_delay max -scenes slow -to $::guard_endpoints]
  if {[llength $guard_paths] == 0} {
    error "eco: no timed path into the guard loop registers"
  }
  dict set figures guard [get_property [lindex $guard_paths 0] slack]

  # Shift paths are timed with scan_en and scan_mode free, as the repairs see them.
  unset_case_analysis [get_ports {scan_en scan_mode}]
  dict set figures scan_hold [expr {min([worst_slack slow min], [worst_slack fast min])}]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]

  set file $::report_dir/eco_${stage}_timing.rpt
  set summary [open $file w]
  dict for {name value} $figures {
    puts $summary [format "%-12s %.3f" $name $value]
  }
  close $summary
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $file
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $file
  report_checks -path_delay max -scenes slow -to $::guard_endpoints -format full -fields {slew capacitance fanout} >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

  foreach corner {slow fast} {
    puts [format "eco: %s  %s  setup WNS %.3f ns  hold WNS %.3f ns" $stage $corner \
      [dict get $figures ${corner}_setup] [dict get $figures ${corner}_hold]]
  }
  puts [format "eco: %s  setup TNS %.3f ns  hold TNS %.3f ns  scan hold WNS %.3f ns" $stage \
    [dict get $figures setup_tns] [dict get $figures hold_tns] [dict get $figures scan_hold]]
  puts [format "eco: %s  guard loop slack %.3f ns  %d limit violations" $stage \
    [dict get $figures guard] [dict get $figures limits]]
  return $figures
}

proc limits_met {figures} {
  expr {[dict get $figures limits] <= [dict get $::timing(base) limits]}
}

proc timing_met {figures} {
  if {[dict get $figures scan_hold] < 0} {
    return 0
  }
  foreach corner {slow fast} {
    if {[dict get $figures ${corner}_setup] < 0 || [dict get $figures ${corner}_hold] < 0} {
      return 0
    }
  }
  return 1
}

# BASE TIMING
# The base revision's extracted parasitics, before any edit.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(IN_SPEF)
}
set timing(base) [report_timing_stage base]

# NETLIST PROCEDURES
proc plain_name {name} {
  string map {\\ ""} $name
}

# Names in the patch are taken as the database spells them, or else without the escapes.
proc find_object {kind name} {
  set object [expr {$kind eq "inst" ? [$::block findInst $name] : [$::block findNet $name]}]
  if {$object ne "NULL"} {
    return $object
  }
  if {![info exists ::plain_${kind}s]} {
    set ::plain_${kind}s [dict create]
    foreach object [expr {$kind eq "inst" ? [$::block getInsts] : [$::block getNets]}] {
      dict set ::plain_${kind}s [plain_name [$object getName]] $object
    }
  }
  set key [plain_name $name]
  if {[dict exists [set ::plain_${kind}s] $key]} {
    return [dict get [set ::plain_${kind}s] $key]
  }
  error "eco: the patch names $kind '$name', which the design does not hold"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_input {inst} {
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

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# Input port behind a net, through repeaters and clock gates, with the inversions on the way.
proc source_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {gcp} [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } elseif {[is_repeater $inst]} {
      set input [single_input $inst]
      if {[regexp {^sg13g2_inv} [[$inst getMaster] getName]]} {
        incr inversions
      }
    } else {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc load_count {net} {
  expr {[llength [$net getITerms]] - ([net_driver $net] eq "" ? 0 : 1)}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# SCAN CHAINS
# Shift paths may pass through hold and repair buffers, so a chain is followed from each scan
# input through repeaters to the next scan data pin, until it reaches a scan output.
proc scan_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst] && ![regexp {gcp} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc trace_chains {} {
  set chains {}
  for {set index 0} {[$::block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while 1 {
      set next [scan_next $net]
      if {[llength $next] != 1} {
        error "eco: chain $index branches or stops after [llength $flops] flops ([llength $next] next pins)"
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$index\]"} {
          error "eco: chain $index ends at [$object getName]"
        }
        break
      }
      set inst $object
      lappend flops $inst
      if {[llength $flops] > 20000} {
        error "eco: chain $index does not end"
      }
      set net [[$inst findITerm Q] getNet]
    }
    set clock [lindex [source_port [[[lindex $flops 0] findITerm CLK] getNet]] 0]
    lappend chains [list $clock $flops]
  }
  return $chains
}

proc chain_lengths {chains} {
  lmap chain $chains {llength [lindex $chain 1]}
}

# Chains of one clock must differ in length by one flop at most.
proc check_chains {chains} {
  set lengths [dict create]
  foreach chain $chains {
    dict lappend lengths [lindex $chain 0] [llength [lindex $chain 1]]
  }
  dict for {clock counts} $lengths {
    set counts [lsort -integer $counts]
    if {[lindex $counts end] - [lindex $counts 0] > 1} {
      error "eco: chains on $clock have lengths $counts"
    }
  }
}

set chains_before [trace_chains]
puts "eco: chain lengths before [chain_lengths $chains_before]"

# LAYOUT SNAPSHOTS
# A net keeps its wires only while its pins and their cells stay as they are. A snapshot holds
# each signal net's pins and each cell's place and master, and the nets that differ from it
# are routed again.
proc layout_snapshot {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  set cells [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
  }
  list $nets $cells
}

proc changed_nets {snapshot} {
  lassign $snapshot nets cells
  set changed {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName]]
      set was [expr {[dict exists $cells [$inst getName]] ? [dict get $cells [$inst getName]] : ""}]
      if {$was ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        set moved 1
      }
    }
    if {$moved || ![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
      lappend changed $net
    }
  }
  return $changed
}

proc clear_wires {snapshot} {
  set cleared 0
  foreach net [changed_nets $snapshot] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# Cells that the stage added or resized, against the base revision.
proc eco_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    if {![dict exists $::base_cells $name] || [lindex [dict get $::base_cells $name] 3] ne [[$inst getMaster] getName]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Every other cell is locked while cells are placed, so only the stage's own cells move.
proc lock_base {} {
  set movable [dict create]
  foreach inst [eco_cells] {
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

proc legalize {} {
  set held [lock_base]
  detailed_placement
  unlock $held
  moved_check legalize
}

# Base cells that kept their master must keep their place too.
proc moved_check {step} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || ![dict exists $::base_cells $name]} {
      continue
    }
    lassign [dict get $::base_cells $name] x y orient master
    if {$master eq [[$inst getMaster] getName] && [list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    puts "eco: after $step [llength $moved] unchanged cells moved: [lrange $moved 0 4]"
  }
}

proc global_overflow {file} {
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
      error "eco: no congested edge could be read from $file"
    }
  }
  puts "eco: global route overflow $overflow tracks on $edges gcell edges"
  return $overflow
}

proc check_overflow {file} {
  set overflow [global_overflow $file]
  if {$overflow > $::overflow_limit} {
    error "eco: global route left $overflow tracks of overflow, over $::overflow_limit"
  }
  return $overflow
}

# FROZEN CLOCK TREE
# The repairs may size or buffer clock cells to win slack, so every driver of a clock net is
# held for the stage and released before the outputs.
set clock_held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "" && ![[$driver getInst] isDoNotTouch]} {
    [$driver getInst] setDoNotTouch 1
    lappend clock_held [$driver getInst]
  }
}
puts "eco: [llength $clock_held] clock cells held"

# PATCH
# The router's Tcl has no package path of its own, so tcllib is found where tclsh finds it.
lappend auto_path {*}[exec tclsh << {puts $auto_path}]
package require json
set patch_file [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $patch_file]]
close $patch_file
set patch_keys {cells_added nets_added reconnect cells_removed registers_added}
foreach key [dict keys $patch] {
  if {$key ni $patch_keys && $key ne "summary"} {
    error "eco: unknown patch entry '$key'"
  }
}
foreach key $patch_keys {
  if {![dict exists $patch $key]} {
    dict set patch $key {}
  }
}

set base_cells [lindex [layout_snapshot] 1]
remove_fillers
set routed [layout_snapshot]
global_route -start_incremental

# Dead cells
set touched {}
foreach name [dict get $patch cells_removed] {
  set inst [find_object inst $name]
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
    error "eco: the patch removes [$inst getName], which is frozen"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}

# New nets and cells
set new_nets [dict create]
foreach name [dict get $patch nets_added] {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  dict set new_nets $name [odb::dbNet_create $block $name]
}

proc patch_net {name} {
  if {[dict exists $::new_nets $name]} {
    return [dict get $::new_nets $name]
  }
  return [find_object net $name]
}

proc create_cell {entry} {
  set name [dict get $entry name]
  set master [$::db findMaster [dict get $entry master]]
  if {$master eq "NULL"} {
    error "eco: no cell [dict get $entry master] for $name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: instance $name exists already"
  }
  set inst [odb::dbInst_create $::block $master $name]
  dict for {pin net_name} [dict get $entry pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [dict get $entry master] has no pin $pin"
    }
    $iterm connect [patch_net $net_name]
    lappend ::touched [$iterm getNet]
  }
  return $inst
}

set new_cells {}
foreach entry [dict get $patch cells_added] {
  lappend new_cells [create_cell $entry]
}

# A register's clock comes from the register named in clock_like, and its scan pins from the
# stitching below. A clock net given in the patch must be that register's.
set new_registers {}
foreach entry [dict get $patch registers_added] {
  set model [find_object inst [dict get $entry clock_like]]
  foreach pin {SCE SCD} {
    if {[dict exists $entry pins $pin]} {
      error "eco: the patch connects $pin of [dict get $entry name], which the stitching connects"
    }
  }
  if {[dict exists $entry pins CLK]} {
    if {[patch_net [dict get $entry pins CLK]] ne [[$model findITerm CLK] getNet]} {
      error "eco: the clock of [dict get $entry name] is not that of [$model getName]"
    }
    dict unset entry pins CLK
  }
  set inst [create_cell $entry]
  lappend new_cells $inst
  lappend new_registers [list $inst $model]
}

# Pins moved to other nets
foreach entry [dict get $patch reconnect] {
  set inst [find_object inst [dict get $entry inst]]
  set iterm [$inst findITerm [dict get $entry pin]]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin [dict get $entry pin]"
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [patch_net [dict get $entry net]]
  lappend touched [$iterm getNet]
}

# NEW REGISTER CLOCKS
# Each new register hangs on the leaf of a register that shares its clock, which keeps the
# tree as it is.
foreach pair $new_registers {
  lassign $pair inst model
  set leaf [[$model findITerm CLK] getNet]
  if {$leaf eq "NULL" || [lindex [source_port $leaf] 0] eq ""} {
    error "eco: [$model getName] has no clock from a port"
  }
  [$inst findITerm CLK] connect $leaf
  if {[load_count $leaf] > $leaf_limit} {
    error "eco: clock leaf [$leaf getName] would drive [load_count $leaf] sinks, over $leaf_limit"
  }
  puts "eco: [$inst getName] on clock leaf [$leaf getName], [load_count $leaf] sinks"
  lappend touched $leaf
}

# Nets left without pins go, and every other touched net needs exactly one driver.
set dangling {}
foreach net [lsort -unique $touched] {
  set drivers 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr drivers [expr {[$bterm getIoType] eq "INPUT"}]
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - $drivers}]
  if {$drivers == 0 && $loads == 0} {
    odb::dbNet_destroy $net
  } elseif {$drivers != 1} {
    error "eco: net [$net getName] has $drivers drivers after the patch"
  } elseif {$loads == 0} {
    lappend dangling [$net getName]
  }
}
if {[llength $dangling] > 0} {
  puts "eco: nets with no load after the patch: $dangling"
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ni {SCD SCE}} {
      error "eco: input [[$iterm getMTerm] getName] of [$inst getName] is not connected"
    }
  }
}
global_connect

# PLACEMENT
# A new cell goes to the mean of the centres of its nets, each net counted once from its pins
# on placed cells and ports. Cells whose nets reach only other new cells wait for those, and
# a few more rounds then let chains of new cells settle between their ends. A cell joins the
# region that holds its place, because the legalizer keeps other cells out of regions.
proc net_point {net skip} {
  set x_sum 0
  set y_sum 0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      incr x_sum $x
      incr y_sum $y
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  list [expr {$x_sum / $count}] [expr {$y_sum / $count}]
}

proc region_at {point} {
  foreach group [$::block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lassign $point x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return ""
}

proc place_at_nets {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set point [net_point $net $inst]
    if {$point ne ""} {
      lappend points $point
    }
  }
  if {[llength $points] == 0} {
    return 0
  }
  set x [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return 1
}

set waiting $new_cells
for {set pass 0} {$pass < 16 && [llength $waiting] > 0} {incr pass} {
  set waiting [lmap inst $waiting {expr {[place_at_nets $inst] ? [continue] : $inst}}]
}
if {[llength $waiting] > 0} {
  error "eco: no placed neighbour for [lmap inst $waiting {$inst getName}]"
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    place_at_nets $inst
  }
}
foreach inst $new_cells {
  set group [region_at [center $inst]]
  if {$group ne ""} {
    $group addInst $inst
  }
}

# SCAN ENABLE AND STITCHING
# A new register takes the scan enable of the nearest flop whose enable net has room for one
# more load, and goes into a chain between a flop and its successor, at the link that its
# place lengthens least. Only the shortest chains of its clock take it, so that they stay
# within one flop of each other.
proc scan_enable_near {inst} {
  set here [center $inst]
  set best ""
  foreach flop [$::block getInsts] {
    if {$flop eq $inst || ![regexp {^sg13g2_sdf} [[$flop getMaster] getName]]
        || [string match ${::spare_prefix}* [$flop getName]]} {
      continue
    }
    set net [[$flop findITerm SCE] getNet]
    if {$net eq "NULL" || [load_count $net] >= $::leaf_limit} {
      continue
    }
    set far [distance $here [center $flop]]
    if {$best eq "" || $far < [lindex $best 0]} {
      set best [list $far $net]
    }
  }
  if {$best eq "" || [source_port [lindex $best 1]] ne {scan_en 0}} {
    error "eco: no scan enable net with room near [$inst getName]"
  }
  return [lindex $best 1]
}

set chains $chains_before
foreach pair $new_registers {
  lassign $pair inst model
  set enable [scan_enable_near $inst]
  [$inst findITerm SCE] connect $enable

  set clock [lindex [source_port [[$inst findITerm CLK] getNet]] 0]
  set shortest ""
  foreach chain $chains {
    if {[lindex $chain 0] eq $clock && ($shortest eq "" || [llength [lindex $chain 1]] < $shortest)} {
      set shortest [llength [lindex $chain 1]]
    }
  }
  if {$shortest eq ""} {
    error "eco: no chain on $clock for [$inst getName]"
  }
  set here [center $inst]
  set best ""
  set index 0
  foreach chain $chains {
    set flops [lindex $chain 1]
    if {[lindex $chain 0] eq $clock && [llength $flops] == $shortest} {
      for {set position 1} {$position < [llength $flops]} {incr position} {
        set from [center [lindex $flops [expr {$position - 1}]]]
        set to [center [lindex $flops $position]]
        set detour [expr {[distance $from $here] + [distance $here $to] - [distance $from $to]}]
        if {$best eq "" || $detour < [lindex $best 0]} {
          set best [list $detour $index $position]
        }
      }
    }
    incr index
  }
  lassign $best detour index position
  set flops [lindex $chains $index 1]
  set previous [lindex $flops [expr {$position - 1}]]
  set successor [lindex $flops $position]

  # The new register takes the successor's scan data net with any hold buffers on it, and
  # the successor then shifts from the new register's output.
  set scan_data [$successor findITerm SCD]
  set shift_net [$scan_data getNet]
  $scan_data disconnect
  [$inst findITerm SCD] connect $shift_net
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName]_q"]
    [$inst findITerm Q] connect $output
  }
  $scan_data connect $output
  lset chains $index 1 [linsert $flops $position $inst]
  puts [format "eco: %s into chain %d between %s and %s, %.1f um longer, scan enable %s" [$inst getName] $index \
    [$previous getName] [$successor getName] [expr {$detour / double($dbu)}] [$enable getName]]
}

set chains_stitched [trace_chains]
if {[chain_lengths $chains_stitched] ne [chain_lengths $chains]} {
  error "eco: chains read back as [chain_lengths $chains_stitched], not [chain_lengths $chains]"
}
check_chains $chains_stitched
puts "eco: chain lengths after [chain_lengths $chains_stitched]"

legalize
set region_counts [dict create]
foreach inst $new_cells {
  set group [$inst getGroup]
  dict incr region_counts [expr {$group eq "NULL" ? "none" : [$group getName]}]
}
puts "eco: new cells by region: $region_counts"
set guard [$block findGroup guard]
if {$guard eq "NULL"} {
  error "eco: no guard region"
}
set box [lindex [[$guard getRegion] getBoundaries] 0]
set area 0.0
foreach inst [$guard getInsts] {
  set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set guard_fill [expr {100.0 * $area / (double([$box dx]) * [$box dy])}]
puts [format "eco: guard region %.1f%% full" $guard_fill]

# GLOBAL ROUTE
set congestion_file $report_dir/eco_global_route_congestion.rpt
file delete $congestion_file
puts "eco: wires of [clear_wires $routed] nets cleared"
global_route -end_incremental -congestion_report_file $congestion_file

# Unlike the routing stage, the ECO goes on to detailed routing with some overflow left,
# and the rule check after it decides. The patch packs the guard region: one version of it
# left one gcell edge a track over its adjusted capacity, and on the base of release 1.6 it
# left 31 tracks over on 25 edges around the loop registers, which the detailed route cleared
# with no rule violation. A free site beside each new cell did not clear such edges, and it
# pushed some new cells 50 um away from their nets.
set overflow [check_overflow $congestion_file]
estimate_parasitics -global_routing
set timing(global_route) [report_timing_stage global_route]

# REPAIR
# Only ends that fail are repaired, and setup only by sizing and buffering, so no pin is
# swapped and no logic rebuilt. On the global routes the estimates break slew and load limits
# on nets that meet them once extracted, so the limits are repaired on extracted wires alone.
# Hold is repaired with scan_en and scan_mode free, so that the new shift links are padded too.
source [file join [file dirname [info script]] .. flow bank_cells.tcl]

# The base cells are locked through the repairs as well. The electrical repair
# otherwise moved the driver of a net that it buffered.
proc repair_eco {extracted} {
  global_route -start_incremental
  set held [lock_base]
  if {$extracted} {
    repair_design
  }
  repair_timing -setup -sequence {size buffer} -few_cells -skip_last_gasp -skip_cell_moves
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_timing -hold -hold_margin 0 -hold_missed_only -skip_cell_moves
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  unlock $held
  moved_check "the repairs"
  set held [lock_base]
  detailed_placement
  puts "eco: [adopt_bank_cells] repair cells moved into the bank fences"
  detailed_placement
  unlock $held
  moved_check "the repairs' placement"
  file delete $::congestion_file
  puts "eco: wires of [clear_wires $::routed] nets cleared"
  global_route -end_incremental -congestion_report_file $::congestion_file
  set ::overflow [check_overflow $::congestion_file]
}

if {![timing_met $timing(global_route)]} {
  repair_eco 0
  estimate_parasitics -global_routing
  set timing(global_route_repaired) [report_timing_stage global_route_repaired]
}

# DETAILED ROUTE
set spef [file rootname $::env(OUT_DB)].spef
proc route_and_extract {} {
  set start [clock seconds]
  puts "eco: wires of [clear_wires $::routed] nets cleared"
  detailed_route -output_drc $::report_dir/eco_detailed_route_drc.rpt -verbose 1
  puts "eco: detailed route in [expr {[clock seconds] - $start}] s"
  set ::routed [layout_snapshot]
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
}

route_and_extract
set timing(detailed_route) [report_timing_stage detailed_route]
set last_timing detailed_route

# A second round on extracted wires mends what the estimates missed, and the limits.
if {![timing_met $timing(detailed_route)] || ![limits_met $timing(detailed_route)]} {
  repair_eco 1
  route_and_extract
  set timing(extracted_repair) [report_timing_stage extracted_repair]
  set last_timing extracted_repair
}

# ANTENNAS
# Rerouted nets can break the antenna rules again, so repair and routing take turns.
set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 30
  legalize
  global_route -end_incremental
  route_and_extract
  set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
  set timing(antenna_repair) [report_timing_stage antenna_repair]
  set last_timing antenna_repair
}

# FILL
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $report_dir/eco_placement.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/eco_grid_$net.rpt
}

# CHECKS
set drc_file $report_dir/eco_drc.rpt
file delete $drc_file
drt::check_drc -output_file $drc_file
if {![file exists $drc_file]} {
  error "eco: the rule check wrote no report"
}
set drc_count 0
set drc_report [open $drc_file]
foreach line [split [read $drc_report] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr drc_count
  }
}
close $drc_report
puts "eco: $drc_count rule violations, $antennas antenna violations"

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
puts "eco: [llength $unrouted] nets with pins and no wires [lrange $unrouted 0 9]"

set chains_after [trace_chains]
check_chains $chains_after

# The chain report takes the form of the stitching stage's, for the scan shift simulation.
set chain_report [open $::env(REPORT_DIR)/scan_chains.rpt w]
set index 0
foreach chain $chains_after {
  set length 0.0
  set last ""
  foreach inst [lindex $chain 1] {
    set point [center $inst]
    if {$last ne ""} {
      set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
    }
    set last $point
  }
  puts $chain_report [format "chain %d  %s  %d flops  %.0f um" $index [lindex $chain 0] [llength [lindex $chain 1]] \
    [expr {$length / [$block getDbUnitsPerMicron]}]]
  foreach inst [lindex $chain 1] {
    puts $chain_report "  [string map {\\ ""} [$inst getName]]"
  }
  incr index
}
close $chain_report
for {set index 0} {$index < [llength $chains_after]} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  if {[$port getNet] eq "NULL" || [net_driver [$port getNet]] eq ""} {
    error "eco: scan_out\[$index\] is not driven"
  }
}

# CELL CHANGES
set added {}
set resized {}
set moved {}
set frozen_moved {}
set base_changed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $base_cells $name] x y orient master
  set resize [expr {$master ne [[$inst getMaster] getName]}]
  set move [expr {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]}]
  if {$resize} {
    lappend resized "$name $master [[$inst getMaster] getName]"
  }
  if {$move} {
    lappend moved $name
  }
  if {$move && !$resize} {
    lappend frozen_moved $name
  }
  if {$move || $resize} {
    lappend base_changed $name
  }
}
set removed {}
dict for {name cell} $base_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
set budget_used [expr {[llength $added] + [llength $base_changed]}]
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $moved] moved,\
  [llength $resized] resized, $budget_used of $cell_budget"

foreach inst $clock_held {
  $inst setDoNotTouch 0
}

# REPORT
set report [open $report_dir/eco_layout.rpt w]
puts $report "ECO layout of [file tail $::env(IN_DB)] with [file tail $::env(ECO_PATCH)]\n"
puts $report "Cells"
puts $report [format "  %-28s %6d" added [llength $added]]
puts $report [format "  %-28s %6d" removed [llength $removed]]
puts $report [format "  %-28s %6d" moved [llength $moved]]
puts $report [format "  %-28s %6d" resized [llength $resized]]
puts $report [format "  %-28s %6d" "unchanged cells moved" [llength $frozen_moved]]
puts $report [format "  %-28s %6d of %d" "added, moved or resized" $budget_used $cell_budget]
puts $report "\nTiming (ns)"
puts $report [format "  %-22s %8s %8s %8s %8s %9s %9s %9s %8s %7s" step slow_wns fast_wns slow_hold fast_hold \
  setup_tns hold_tns scan_hold guard limits]
foreach step {base global_route global_route_repaired detailed_route extracted_repair antenna_repair} {
  if {![info exists timing($step)]} {
    continue
  }
  set figures $timing($step)
  puts $report [format "  %-22s %8.3f %8.3f %8.3f %8.3f %9.3f %9.3f %9.3f %8.3f %7d" $step \
    [dict get $figures slow_setup] [dict get $figures fast_setup] [dict get $figures slow_hold] \
    [dict get $figures fast_hold] [dict get $figures setup_tns] [dict get $figures hold_tns] \
    [dict get $figures scan_hold] [dict get $figures guard] [dict get $figures limits]]
}
puts $report "\nScan chains"
puts $report [format "  %-6s %-8s %7s %7s" chain clock before after]
set index 0
foreach before $chains_before after $chains_after {
  puts $report [format "  %-6d %-8s %7d %7d" $index [lindex $after 0] [llength [lindex $before 1]] [llength [lindex $after 1]]]
  incr index
}
puts $report "\nRouting"
puts $report "  global overflow     $overflow"
puts $report "  rule violations     $drc_count"
puts $report "  antenna violations  $antennas"
puts $report "  nets without wires  [llength $unrouted]"
puts $report "\nNew cells by region"
foreach {region count} $region_counts {
  puts $report [format "  %-12s %5d" $region $count]
}
puts $report [format "  guard region %.1f%% full" $guard_fill]
puts $report "\nAdded cells"
foreach name $added {
  puts $report "  $name [[[$block findInst $name] getMaster] getName]"
}
puts $report "\nRemoved cells"
foreach name $removed {
  puts $report "  $name"
}
puts $report "\nResized cells"
foreach line $resized {
  puts $report "  $line"
}
puts $report "\nMoved cells"
foreach name $moved {
  puts $report "  $name"
}
puts $report "\nUnchanged cells moved"
foreach name $frozen_moved {
  puts $report "  $name"
}
close $report

spare_compare $spares_start "after the ECO"

# OUTPUTS
# They are written before a failed check stops the run, so that the faults can be looked at.
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
if {[info exists ::env(OUT_NETLIST)]} {
  write_verilog -remove_cells $fillers $::env(OUT_NETLIST)
}
puts "eco: [expr {[clock seconds] - $stage_start}] s"

set faults {}
if {$drc_count > 0 || $antennas > 0} {
  lappend faults "$drc_count rule violations and $antennas antenna violations"
}
if {[llength $frozen_moved] > 0} {
  lappend faults "[llength $frozen_moved] unchanged cells moved"
}
if {$budget_used > $cell_budget} {
  lappend faults "$budget_used cells added, moved or resized, over $cell_budget"
}
if {![timing_met $timing($last_timing)] || ![limits_met $timing($last_timing)]} {
  lappend faults "setup, hold or a slew, load or fanout limit missed after $last_timing"
}
if {[llength $unrouted] > 0} {
  lappend faults "[llength $unrouted] nets without wires"
}
if {[llength $faults] > 0} {
  error "eco: [join $faults {, }]"
}
