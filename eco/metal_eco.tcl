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
set script_dir [file dirname [info script]]
source [file join $script_dir .. flow spare_mix.tcl]
set stage_prefix eco-metal
source [file join $script_dir metal_procs.tcl]

# SETTINGS
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# A patch cell's target point is the point of the box of its drivers and loads nearest to its
# spare. A spare 150 um outside that box adds up to 300 um of wire, about 54 fF or 0.45 ns on a
# size 1 gate at the slow corner, which a deep path of the loop can carry once or twice. The
# guard bank's clusters stand about 32 um apart in x and 55 um in y, so a free spare of each
# bank type normally lies within one or two cluster pitches.
set reach 150.0                      ;# um, patch cell to its spare
set flop_reach 100.0                 ;# um, new register to the ECO leaf's driver
set fanout_limit 8                   ;# Liberty limit
set buffer_master sg13g2_buf_2
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set guard_endpoints [get_pins -quiet {u_backoff.atten_state*/D u_backoff.group_select*/D}]
if {[llength $guard_endpoints] != 22} {
  fail "[llength $guard_endpoints] guard loop endpoints found, 22 expected"
}

# TIMING REPORTS
# Scan shift is timed with scan_en and scan_mode free.
proc scan_hold {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set slack [expr {min([worst_slack slow min], [worst_slack fast min])}]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  return $slack
}

# Returns the figures of one step as a dict, and writes its reports.
proc report_timing_stage {stage} {
  set figures [dict create]
  foreach corner {slow fast} {
    dict set figures ${corner}_setup [worst_slack $corner max]
    dict set figures ${corner}_hold [worst_slack $corner min]
  }
  dict set figures scan_hold [scan_hold]
  set guard_paths [find_timing_paths -path_delay max -scenes slow -to $::guard_endpoints]
  if {[llength $guard_paths] == 0} {
    fail "no timed path into the guard loop registers"
  }
  dict set figures guard [get_property [lindex $guard_paths 0] slack]
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  lappend ::timing_steps $stage

  set file $::report_dir/metal_${stage}_timing.rpt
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
    puts [format "eco-metal: %-16s %s  setup WNS %.3f ns  hold WNS %.3f ns" $stage $corner \
      [dict get $figures ${corner}_setup] [dict get $figures ${corner}_hold]]
  }
  puts [format "eco-metal: %-16s scan hold WNS %.3f ns  guard loop slack %.3f ns  slew %d  capacitance %d  fanout %d" \
    $stage [dict get $figures scan_hold] [dict get $figures guard] [dict get $figures slew] \
    [dict get $figures capacitance] [dict get $figures fanout]]
  return $figures
}

proc timing_met {figures} {
  foreach key {slow_setup fast_setup slow_hold fast_hold scan_hold} {
    if {[dict get $figures $key] < 0} {
      return 0
    }
  }
  return 1
}

proc limits_met {figures} {
  foreach key {slew capacitance fanout} {
    if {[dict get $figures $key] > [dict get $::timing(base) $key]} {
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
    fail "unknown patch entry '$key'"
  }
}
foreach key $patch_keys {
  if {![dict exists $patch $key]} {
    dict set patch $key {}
  }
}
if {[llength [dict get $patch registers_added]] != 1} {
  fail "the patch adds [llength [dict get $patch registers_added]] registers, and one spare flop is planned"
}

# Logical view of the patch: each patch cell's pins by direction, and each net's patch driver
# and its loads among patch cells and reconnected base pins.
set patch_cells [dict create]
foreach entry [concat [dict get $patch cells_added] [dict get $patch registers_added]] {
  set name [dict get $entry name]
  set master [$db findMaster [dict get $entry master]]
  if {$master eq "NULL"} {
    fail "no cell [dict get $entry master] for $name"
  }
  dict for {pin net} [dict get $entry pins] {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      fail "[dict get $entry master] has no pin $pin"
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      dict set net_driver_cell $net $name
    } else {
      dict lappend net_load_cells $net $name
    }
  }
  dict set patch_cells $name $entry
}
set new_net_names [dict create]
foreach name [dict get $patch nets_added] {
  dict set new_net_names $name 1
}
set reconnect_loads [dict create]
foreach entry [dict get $patch reconnect] {
  set inst [find_object inst [dict get $entry inst]]
  set iterm [$inst findITerm [dict get $entry pin]]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin [dict get $entry pin]"
  }
  dict lappend reconnect_loads [dict get $entry net] $iterm
}

# BASE SNAPSHOT
# Every instance, fillers included, must come out with the same master, place, orientation and
# status. Each net's pins are kept to find the nets whose wires must be routed again.
set base_cells [cell_snapshot]
set base_pins [pin_snapshot]

# SPARES
# A spare is free while every input sits on a spare tie net and its output is open. Names that
# match a pattern in ECO_METAL_TAKEN are taken as used, to see the stage fail for want of spares.
set taken_patterns [expr {[info exists ::env(ECO_METAL_TAKEN)] ? $::env(ECO_METAL_TAKEN) : ""}]
set stronger_of [dict create {*}$spare_stronger]
set spare_masters [concat $spare_types [dict values $stronger_of] [list $spare_delay $spare_flop]]

set free_spares [dict create]
set spare_total 0
set spare_busy 0
set spare_taken 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match ${spare_prefix}* $name] || $master ni $spare_masters} {
    continue
  }
  incr spare_total
  if {![is_free $inst]} {
    incr spare_busy
    continue
  }
  set taken 0
  foreach pattern $taken_patterns {
    if {[string match $pattern $name]} {
      set taken 1
    }
  }
  if {$taken} {
    incr spare_taken
    continue
  }
  dict lappend free_spares $master $inst
}
puts "eco-metal: $spare_total spare gates and flops, $spare_busy in use already, $spare_taken marked as used"
if {$spare_total == 0} {
  fail "the base holds no spare cells named ${spare_prefix}*"
}

# The guard bank must hold a quarter more of each type than the patch maps onto, so that
# a second try of the mapping still finds cells.
set bank_counts [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}guard_\\d" [$inst getName]]} {
    dict incr bank_counts [[$inst getMaster] getName]
  }
}
set patch_counts [dict create]
foreach entry [dict get $patch cells_added] {
  dict incr patch_counts [dict get $entry master]
}
set short {}
set shares {}
dict for {master count} $patch_counts {
  set held [expr {[dict exists $bank_counts $master] ? [dict get $bank_counts $master] : 0}]
  lappend shares [format "%s %d/%d" [regsub {^sg13g2_} $master ""] $held $count]
  if {$held < $spare_bank_share * $count} {
    lappend short $master
  }
}
puts "eco-metal: guard bank over patch by type: [join $shares {, }]"
if {[llength $short] > 0} {
  fail "the guard bank holds less than $spare_bank_share times the patch's count of [join $short {, }]"
}

# NEW REGISTER
# The new register takes the free spare flop nearest to the driver of the ECO clock leaf, the
# leaf of the register that the patch gives as its clock model. The base holds at least two
# spare flops within the reach of that driver.
set register [lindex [dict get $patch registers_added] 0]
set register_name [dict get $register name]
set clock_model [find_object inst [dict get $register clock_like]]
set leaf [[$clock_model findITerm CLK] getNet]
if {$leaf eq "NULL" || [lindex [source_port $leaf] 0] eq ""} {
  fail "[$clock_model getName] has no clock from a port"
}
if {[dict exists $register pins CLK] && [find_object net [dict get $register pins CLK]] ne $leaf} {
  fail "the patch clocks $register_name from [dict get $register pins CLK], not from the leaf of [$clock_model getName]"
}
set leaf_driver [net_driver $leaf]
if {$leaf_driver eq ""} {
  fail "clock leaf [$leaf getName] has no driver"
}
set leaf_point [center [$leaf_driver getInst]]
set flop [take_spare $spare_flop $leaf_point $flop_reach $register_name]
set flop_distance [um [distance $leaf_point [center $flop]]]
set assigned [dict create $register_name $flop]
set target_points [dict create $register_name $leaf_point]
puts [format "eco-metal: %s on %s, %.1f um from the leaf driver %s" $register_name [$flop getName] $flop_distance \
  [[$leaf_driver getInst] getName]]

# SPARE ASSIGNMENT
# Each patch cell first takes the free spare of its own master nearest to the centroid of its
# placed neighbours: the drivers of its input nets and the loads of its output net, whether base
# cells, ports, reconnected base pins, the new register or patch cells that already hold a spare.
# The patch is taken from the base outwards in rounds, in patch order within a round. Rounds of
# a timing estimate and improvement passes then offer each cell the spares of its master nearest
# to its neighbours' centroid, free or held by another patch cell, and take the move or swap
# that most shortens the wire of the nets involved, each net weighted for its estimated slack.
# A cell whose spare ends beyond the reach of its target point takes the free spare nearest to
# it, and the stage stops when that one is beyond the reach too.
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# The timing estimate of the assignment starts from the base drivers' arrival times and ends at
# the reconnected pins' required times, at the slow corner.
proc json_point {point {kind ""} {time ""} {master ""}} {
  set text [format "\{\"point\": \[%.3f, %.3f\]" [um [lindex $point 0]] [um [lindex $point 1]]]
  if {$time ne ""} {
    append text [format {, "%s": %.4f} $kind $time]
  }
  if {$master ne ""} {
    append text ", \"master\": [json_string $master]"
  }
  return "$text\}"
}

proc pin_time {iterm kind} {
  set pin [sta::db_to_sta_pin $iterm]
  set times {}
  foreach edge {rise fall} {
    set value [get_property $pin ${kind}_max_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend times $value
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  if {$kind eq "arrival"} {
    return [tcl::mathfunc::max {*}$times]
  }
  tcl::mathfunc::min {*}$times
}

set gates [lmap entry [dict get $patch cells_added] {dict get $entry name}]
set gate_index [dict create]
foreach name $gates {
  dict set gate_index $name [dict size $gate_index]
}

proc json_pin {cell side} {
  if {[dict exists $::gate_index $cell]} {
    return "{\"cell\": [dict get $::gate_index $cell]}"
  }
  if {$side eq "driver"} {
    return [json_point [center [dict get $::assigned $cell]] arrival [pin_time [$::clock_model findITerm Q] arrival]]
  }
  json_point [center [dict get $::assigned $cell]] required [pin_time [$::clock_model findITerm D] required]
}

set net_entries {}
set listed [dict create]
foreach name $gates {
  dict for {pin net_name} [dict get $patch_cells $name pins] {
    if {[dict exists $listed $net_name]} {
      continue
    }
    dict set listed $net_name 1
    set loads {}
    if {[dict exists $net_load_cells $net_name]} {
      foreach cell [dict get $net_load_cells $net_name] {
        lappend loads [json_pin $cell load]
      }
    }
    if {[dict exists $reconnect_loads $net_name]} {
      foreach iterm [dict get $reconnect_loads $net_name] {
        lappend loads [json_point [center [$iterm getInst]] required [pin_time $iterm required]]
      }
    }
    if {[dict exists $net_driver_cell $net_name]} {
      set driver [json_pin [dict get $net_driver_cell $net_name] driver]
    } elseif {[dict exists $new_net_names $net_name]} {
      fail "patch net $net_name has no driver"
    } else {
      set net [find_object net $net_name]
      set driver null
      if {[net_driver $net] ne ""} {
        set inst [[net_driver $net] getInst]
        set driver [json_point [center $inst] arrival [pin_time [net_driver $net] arrival] [[$inst getMaster] getName]]
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driver [json_point [pin_center $bterm]]
        }
      }
    }
    lappend net_entries "{\"driver\": $driver, \"loads\": \[[join $loads {, }]\]}"
  }
}

set spare_entries {}
dict for {master spares} $free_spares {
  lappend spare_entries "[json_string $master]: \[[join [lmap inst $spares {
    format {[%s, %.3f, %.3f]} [json_string [$inst getName]] {*}[lmap value [center $inst] {um $value}]
  }] {, }]\]"
}

set problem_file $report_dir/metal_assign_problem.json
set problem [open $problem_file w]
puts $problem "{\"reach\": $reach,"
puts $problem " \"cells\": \[[join [lmap name $gates {
  format {{"name": %s, "master": %s}} [json_string $name] [json_string [dict get $patch_cells $name master]]
}] ",\n  "]\],"
puts $problem " \"nets\": \[[join $net_entries ",\n  "]\],"
puts $problem " \"spares\": {[join $spare_entries ",\n  "]}}"
close $problem

set result_file $report_dir/metal_assign.txt
if {[catch {exec python3 [file join $script_dir spare_assign.py] $problem_file $result_file} text]} {
  fail [string trim [regsub {child process exited abnormally} $text ""]]
}
puts "eco-metal: $text"
set result [open $result_file]
foreach line [split [string trim [read $result]] "\n"] {
  lassign $line name spare_name x y
  set spare [$block findInst $spare_name]
  set master [dict get $patch_cells $name master]

  # A cell may take a spare of its own master or of the stronger master that the mix pairs
  # with it, and of no other.
  set allowed [list $master]
  if {[dict exists $stronger_of $master]} {
    lappend allowed [dict get $stronger_of $master]
  }
  set spare_master [expr {$spare eq "NULL" ? "" : [[$spare getMaster] getName]}]
  set index -1
  if {$spare_master in $allowed && [dict exists $free_spares $spare_master]} {
    set spares [dict get $free_spares $spare_master]
    set index [lsearch -exact $spares $spare]
  }
  if {$index < 0} {
    fail "the assignment gives $name the spare $spare_name, which is no free [join $allowed { or }]"
  }
  dict set free_spares $spare_master [lreplace $spares $index $index]
  dict set assigned $name $spare
  dict set target_points $name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $result
if {[dict size $assigned] != [llength $gates] + 1} {
  fail "the assignment gives spares to [expr {[dict size $assigned] - 1}] of [llength $gates] patch cells"
}

# CONNECTION
# The stage edits connections only. Spare gates, their ties and tie nets carry dont_touch, so
# it is cleared on each spare that is used and on each tie net that a used spare leaves, and
# set again once the routing is done, so later steps keep off the fabric. The spare flop
# carries none. The gates that the patch leaves dead are kept as they are, with their inputs on
# their nets, and only their former loads move to the patch nets through the reconnections.
global_route -start_incremental

set new_nets [dict create]
foreach name [dict get $patch nets_added] {
  if {[$block findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  dict set new_nets $name [odb::dbNet_create $block $name]
}

proc patch_net {name} {
  if {[dict exists $::new_nets $name]} {
    return [dict get $::new_nets $name]
  }
  return [find_object net $name]
}

set held_nets {}
set tie_pins [dict create]
set spare_pins 0
set patch_spares {}
set repair_spares {}
dict for {name spare} $assigned {
  set entry [dict get $patch_cells $name]
  free_for_edit $spare
  set pins [dict get $entry pins]
  foreach iterm [signal_pins $spare INPUT] {
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $pins $pin] && !($name eq $register_name && $pin in {SCD SCE})} {
      fail "input $pin of $name has no net in the patch"
    }
  }
  dict for {pin net_name} $pins {
    set net [expr {$pin eq "CLK" && $name eq $register_name ? $leaf : [patch_net $net_name]}]
    connect_pin [$spare findITerm $pin] $net
    incr spare_pins
  }
  lappend patch_spares $spare
}

set reconnected 0
foreach entry [dict get $patch reconnect] {
  set inst [find_object inst [dict get $entry inst]]
  set iterm [$inst findITerm [dict get $entry pin]]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin [dict get $entry pin]"
  }
  connect_pin $iterm [patch_net [dict get $entry net]]
  incr reconnected
}

# SCAN ENABLE
# The new register shifts with the scan enable of its clock model.
set enable [[$clock_model findITerm SCE] getNet]
if {$enable eq "NULL" || [source_port $enable] ne {scan_en 0}} {
  fail "the scan enable of [$clock_model getName] does not come from scan_en"
}
connect_pin [$flop findITerm SCE] $enable
incr spare_pins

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
        foreach output [signal_pins $inst OUTPUT] {
          if {[$output getNet] ne "NULL"} {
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
        fail "chain $index branches or stops after [llength $flops] flops ([llength $next] next pins)"
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$index\]"} {
          fail "chain $index ends at [$object getName]"
        }
        break
      }
      lappend flops $object
      if {[llength $flops] > 20000} {
        fail "chain $index does not end"
      }
      set net [[$object findITerm Q] getNet]
    }
    set clock [lindex [source_port [[[lindex $flops 0] findITerm CLK] getNet]] 0]
    lappend chains [list $clock $flops]
  }
  return $chains
}

proc chain_lengths {chains} {
  lmap chain $chains {llength [lindex $chain 1]}
}

# The new register joins chain 0 at the link between two flops that its place lengthens least.
# It takes the successor's scan data net, with any hold buffers on it, and the successor then
# shifts from the new register's output, so the load of that net stays as it was.
set chains_before [trace_chains]
set flops [lindex $chains_before 0 1]
set here [center $flop]
set best ""
for {set position 1} {$position < [llength $flops]} {incr position} {
  set from [center [lindex $flops [expr {$position - 1}]]]
  set to [center [lindex $flops $position]]
  set detour [expr {[distance $from $here] + [distance $here $to] - [distance $from $to]}]
  if {$best eq "" || $detour < [lindex $best 0]} {
    set best [list $detour $position]
  }
}
lassign $best detour position
set previous [lindex $flops [expr {$position - 1}]]
set successor [lindex $flops $position]
set scan_data [$successor findITerm SCD]
set shift_net [$scan_data getNet]
connect_pin [$flop findITerm SCD] $shift_net
incr spare_pins
connect_pin $scan_data [[$flop findITerm Q] getNet]
incr reconnected
puts [format "eco-metal: %s into chain 0 between %s and %s, %.1f um longer" [$flop getName] \
  [plain_name [$previous getName]] [plain_name [$successor getName]] [um $detour]]

set chains_after [trace_chains]
set expected [lreplace [chain_lengths $chains_before] 0 0 [expr {[llength $flops] + 1}]]
if {[chain_lengths $chains_after] ne $expected} {
  fail "chains read back as [chain_lengths $chains_after], not $expected"
}
if {[lsearch -exact [lindex $chains_after 0 1] $flop] != $position} {
  fail "[$flop getName] is not at position $position of chain 0"
}

# FANOUT
# A net that the patch would take above the Liberty fanout limit is split by a spare buffer
# from the bank: the driver keeps its base loads and drives the buffer, which takes the patch's
# new loads. Where the base loads alone fill the net, the base loads with the most setup slack
# go behind the buffer too. Clock nets are never split.
set buffer_count 0
set split_nets {}
proc is_new_load {iterm} {
  expr {[lsearch -exact $::patch_spares [$iterm getInst]] >= 0}
}

proc pin_slack {iterm} {
  set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
  expr {[string is double -strict $slack] ? $slack : 1e30}
}

# Moves loads of a net behind a spare buffer taken near a point, by default the loads' centroid.
proc split_net {net moved reason {point ""}} {
  if {$point eq ""} {
    set point [centroid [lmap iterm $moved {center [$iterm getInst]}]]
  }
  set buffer [take_spare $::buffer_master $point $::reach "the loads of [$net getName]"]
  free_for_edit $buffer
  set name [format "eco_metal_n%d" [incr ::buffer_count]]
  set branch [odb::dbNet_create $::block $name]
  connect_pin [$buffer findITerm A] $net
  connect_pin [$buffer findITerm X] $branch
  foreach iterm $moved {
    connect_pin $iterm $branch
  }
  lappend ::repair_spares $buffer
  lappend ::split_nets [list [$net getName] [$buffer getName] $name [llength $moved] $reason]
  incr ::spare_pins 2
  incr ::reconnected [llength $moved]
  list $buffer $branch
}

set touched [changed_nets $base_pins]
foreach net $touched {
  set loads [load_count $net]
  if {$loads <= $fanout_limit} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" || $net eq $leaf} {
    fail "clock net [$net getName] would drive $loads loads, over $fanout_limit"
  }
  set new_loads {}
  set base_loads {}
  foreach iterm [load_pins $net] {
    if {[is_new_load $iterm]} {
      lappend new_loads $iterm
    } else {
      lappend base_loads [list [pin_slack $iterm] $iterm]
    }
  }
  set extra [expr {$loads - [llength $new_loads] + 1 - $fanout_limit}]
  set moved $new_loads
  if {$extra > 0} {
    foreach pair [lrange [lsort -real -decreasing -index 0 $base_loads] 0 [expr {$extra - 1}]] {
      lappend moved [lindex $pair 1]
    }
  }

  # A net of the patch's own keeps its nearest loads and hands the rest to the buffer.
  if {[llength $moved] > $fanout_limit} {
    set driver [net_driver $net]
    set from [expr {$driver eq "" ? [centroid [lmap iterm $moved {center [$iterm getInst]}]] : [center [$driver getInst]]}]
    set ranked [lsort -integer -decreasing -index 0 [lmap iterm $moved {
      list [distance $from [center [$iterm getInst]]] $iterm
    }]]
    set moved [lmap pair [lrange $ranked 0 [expr {$loads - $fanout_limit}]] {lindex $pair 1}]
  }
  split_net $net $moved fanout
}
set touched [changed_nets $base_pins]

set timing(connected) [report_timing_stage connected]

# GLOBAL ROUTE
# Every net whose pins changed loses its wires and is routed again: the patch's nets, the base
# nets that gained or lost pins, and the tie nets that the used spares left.
set congestion_file $report_dir/metal_global_route_congestion.rpt
# As in the placement ECO, the rule check after the detailed route is the gate. On the base
# with the crosstalk repair's spaced nets the spares' new nets left 49 tracks over around the
# guard bank, and routed with no violation.
set overflow_limit 100               ;# gcell edge tracks over adjusted capacity

proc end_edits {nets} {
  file delete $::congestion_file
  puts "eco-metal: wires of [clear_wires $nets] nets cleared"
  global_route -end_incremental -congestion_report_file $::congestion_file
  global_overflow $::congestion_file
}

set overflow [end_edits [changed_nets $base_pins]]

# DETAILED ROUTE
# Antenna violations are cured by metal bridges on the routed nets, a change of layer, and never
# by diodes or repeaters, which would add cells.
set spef [file rootname $::env(OUT_DB)].spef
set antenna_rounds 0
proc route_and_extract {} {
  set start [clock seconds]
  detailed_route -output_drc $::report_dir/metal_detailed_route_drc.rpt -verbose 1
  set ::antennas [check_antennas -report_file $::report_dir/metal_antennas.rpt]
  while {$::antennas > 0 && $::antenna_rounds < 3} {
    incr ::antenna_rounds
    repair_antennas -jumper_only
    detailed_route -output_drc $::report_dir/metal_detailed_route_drc.rpt -verbose 1
    set ::antennas [check_antennas -report_file $::report_dir/metal_antennas.rpt]
  }
  puts "eco-metal: detailed route in [expr {[clock seconds] - $start}] s, $::antennas antenna violations"
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
}

route_and_extract
set timing(routed) [report_timing_stage routed]
set last_timing routed

# TIMING REPAIR
# Setup and hold are judged on extracted wires, because the timer's estimates of the nets
# without wires read the guard loop about 1 ns worse than extraction does on this patch. The
# change may not resize or add cells, so setup is mended by spare buffers and hold by spare
# delay cells, and neither runs while its side meets. Each edit is timed at once, with the
# nets it touched estimated and the rest extracted, and kept only where the worst slack, or the
# total at equal worst slack, improves. On the worst setup path a buffer takes the patch's new
# loads off a base net, beside those loads where the path goes on through a base load, and
# beside the driver where it goes on into the patch. A patch net on that path whose box is
# longer than long_net gets a buffer beside its driver.
set long_net 60.0                    ;# um of net box

proc undo_split {net moved buffer branch} {
  foreach iterm $moved {
    connect_pin $iterm $net
  }
  restore_spare $buffer
  odb::dbNet_destroy $branch
  set ::split_nets [lrange $::split_nets 0 end-1]
  incr ::spare_pins -2
  incr ::reconnected -[llength $moved]
}

proc setup_figures {} {
  list [worst_slack slow max] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
}

proc better {after before} {
  expr {[lindex $after 0] > [lindex $before 0] + 0.001
    || ([lindex $after 0] > [lindex $before 0] - 0.001 && [lindex $after 1] > [lindex $before 1] + 0.005)}
}

proc repair_setup {limit} {
  set kept 0
  set tried [dict create]
  while {$kept < $limit} {
    set before [setup_figures]
    if {[lindex $before 0] >= 0} {
      break
    }
    set path [worst_path slow max]
    set pins [lmap point [get_property $path points] {db_pin [get_property $point pin]}]
    set improved 0
    for {set index 0} {$index < [llength $pins] - 1 && !$improved} {incr index} {
      set iterm [lindex $pins $index]
      set next [lindex $pins [expr {$index + 1}]]
      if {$iterm eq "" || $next eq "" || ![$iterm isOutputSignal] || [dict exists $tried $iterm]} {
        continue
      }
      dict set tried $iterm 1
      set net [$iterm getNet]
      set driver [$iterm getInst]
      set new_loads [lmap load [load_pins $net] {expr {[is_new_load $load] ? $load : [continue]}}]
      if {[dict exists $::base_pins [$net getName]] && [llength $new_loads] > 0 && $net ne $::leaf} {
        set moved $new_loads
        set point [expr {[is_new_load $next] ? [center $driver] : ""}]
        set reason [expr {[is_new_load $next] ? "setup, driver side" : "setup, load side"}]
      } elseif {[lsearch -exact $::patch_spares $driver] >= 0 && [net_span $net] > $::long_net} {
        set moved [load_pins $net]
        set point [center $driver]
        set reason "setup, long patch net"
      } else {
        continue
      }
      # The net's wires are set aside for the timer by taking one pin off and back, so that the
      # net is estimated before the buffer as well as after it.
      set pin [lindex [load_pins $net] 0]
      $pin disconnect
      $pin connect $net
      set before [setup_figures]
      if {[catch {split_net $net $moved $reason $point} made]} {
        continue
      }
      lassign $made buffer branch
      if {[better [setup_figures] $before]} {
        incr kept
        set improved 1
      } else {
        undo_split $net $moved $buffer $branch
      }
    }
    if {!$improved} {
      break
    }
  }
  return $kept
}

set delay_count 0
set delayed {}
proc delay_end {iterm} {
  set inst [$iterm getInst]
  set name "[plain_name [$inst getName]]/[[$iterm getMTerm] getName]"
  set delay [take_spare $::spare_delay [center $inst] $::reach $name]
  free_for_edit $delay
  set net [$iterm getNet]
  set branch [odb::dbNet_create $::block [format "eco_metal_d%d" [incr ::delay_count]]]
  connect_pin [$delay findITerm A] $net
  connect_pin [$delay findITerm X] $branch
  connect_pin $iterm $branch
  lappend ::repair_spares $delay
  lappend ::delayed [list $name [$delay getName]]
  incr ::spare_pins 2
  incr ::reconnected
  list $delay $net $branch
}

proc undo_delay {iterm delay net branch} {
  connect_pin $iterm $net
  restore_spare $delay
  odb::dbNet_destroy $branch
  set ::delayed [lrange $::delayed 0 end-1]
  incr ::spare_pins -2
  incr ::reconnected -1
}

proc hold_slack {} {
  set path ""
  foreach corner {fast slow} {
    set candidate [worst_path $corner min]
    if {$candidate ne "" && ($path eq "" || [get_property $candidate slack] < [get_property $path slack])} {
      set path $candidate
    }
  }
  return $path
}

# Hold ends are taken the worst first, at both corners in the functional mode and then with
# scan_en and scan_mode free. A delay cell is kept where hold improves and setup still meets.
proc repair_hold {limit} {
  set kept 0
  foreach mode {func shift} {
    if {$mode eq "shift"} {
      unset_case_analysis [get_ports {scan_en scan_mode}]
    }
    while {$kept < $limit} {
      set path [hold_slack]
      if {$path eq "" || [get_property $path slack] >= 0} {
        break
      }
      set before [get_property $path slack]
      set setup_before [worst_slack slow max]
      set end [db_pin [get_property [lindex [get_property $path points] end] pin]]
      if {$end eq "" || [catch {delay_end $end} made]} {
        break
      }
      lassign $made delay net branch
      set after [get_property [hold_slack] slack]
      if {$after <= $before + 0.001 || [worst_slack slow max] < min(0.0, $setup_before)} {
        undo_delay $end $delay $net $branch
        break
      }
      incr kept
    }
    if {$mode eq "shift"} {
      set_case_analysis 0 [get_ports {scan_en scan_mode}]
    }
  }
  return $kept
}

for {set round 1} {$round <= 3 && ![timing_met $timing($last_timing)]} {incr round} {
  global_route -start_incremental
  set before [pin_snapshot]
  set kept [repair_setup 44]
  incr kept [repair_hold 24]
  puts "eco-metal: repair round $round kept $kept spares"
  if {$kept == 0} {
    global_route -end_incremental
    break
  }
  set overflow [end_edits [changed_nets $before]]
  route_and_extract
  set timing(repaired_$round) [report_timing_stage repaired_$round]
  set last_timing repaired_$round
}

# The fabric keeps dont_touch: the used spare gates and the tie nets that they left get it back.
set used_spares [concat $patch_spares $repair_spares]
foreach inst $used_spares {
  if {[[$inst getMaster] getName] ne $spare_flop} {
    $inst setDoNotTouch 1
  }
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# CHECKS
set drc_file $report_dir/metal_drc.rpt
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

set crowded {}
foreach net [changed_nets $base_pins] {
  if {[load_count $net] > $fanout_limit} {
    lappend crowded "[$net getName] ([load_count $net])"
  }
}

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}

# Only connections may differ from the base: every instance keeps its master, place,
# orientation and placement status, and none is added or removed.
set cells_after [cell_snapshot]
set cell_faults {}
dict for {name entry} $base_cells {
  if {![dict exists $cells_after $name]} {
    lappend cell_faults "$name removed"
  } elseif {[dict get $cells_after $name] ne $entry} {
    lappend cell_faults "$name was $entry, now [dict get $cells_after $name]"
  }
}
dict for {name entry} $cells_after {
  if {![dict exists $base_cells $name]} {
    lappend cell_faults "$name added ([lindex $entry 0])"
  }
}
puts "eco-metal: [dict size $cells_after] instances, [llength $cell_faults] added, removed or changed against the base"

# The chain report takes the form of the stitching stage's, for the scan shift simulation.
set chains_final [trace_chains]
set chain_report [open $report_dir/scan_chains.rpt w]
set index 0
foreach chain $chains_final {
  set length 0.0
  set last ""
  foreach inst [lindex $chain 1] {
    set point [center $inst]
    if {$last ne ""} {
      set length [expr {$length + [distance $point $last]}]
    }
    set last $point
  }
  puts $chain_report [format "chain %d  %s  %d flops  %.0f um" $index [lindex $chain 0] [llength [lindex $chain 1]] \
    [um $length]]
  foreach inst [lindex $chain 1] {
    puts $chain_report "  [plain_name [$inst getName]]"
  }
  incr index
}
close $chain_report
if {[chain_lengths $chains_final] ne [chain_lengths $chains_after]} {
  lappend cell_faults "chains now [chain_lengths $chains_final], [chain_lengths $chains_after] after the stitch"
}

# SPARES USED
set used_by_master [dict create]
foreach inst $used_spares {
  dict incr used_by_master [[$inst getMaster] getName]
}
set used_text [join [lmap master [lsort [dict keys $used_by_master]] {
  format "%d %s" [dict get $used_by_master $master] [regsub {^sg13g2_} $master ""]
}] ", "]
set created_nets [expr {[dict size $new_nets] + [llength $split_nets] + [llength $delayed]}]
set stronger_count 0
dict for {name spare} $assigned {
  if {[[$spare getMaster] getName] ne [dict get $patch_cells $name master]} {
    incr stronger_count
  }
}

# REPORT
set report [open $report_dir/eco_metal.rpt w]
puts $report "Metal-only ECO of [file tail $::env(IN_DB)] with [file tail $::env(ECO_PATCH)]\n"
puts $report "Spares used by master"
foreach master [lsort [dict keys $used_by_master]] {
  puts $report [format "  %-24s %5d" $master [dict get $used_by_master $master]]
}
puts $report [format "  %-24s %5d" total [llength $used_spares]]
puts $report [format "  %-24s %5d" "patch nets on stronger" $stronger_count]
puts $report "\nConnections"
puts $report [format "  %-32s %6d" "nets created" $created_nets]
puts $report [format "  %-32s %6d" "spare pins connected" $spare_pins]
puts $report [format "  %-32s %6d" "base pins reconnected" $reconnected]
puts $report [format "  %-32s %6d" "dead cells kept in place" [llength [dict get $patch cells_removed]]]
puts $report "\nNew register"
puts $report "  $register_name is [$flop getName]"
puts $report [format "  clock leaf %s, driver %s, %.1f um away" [$leaf getName] [[$leaf_driver getInst] getName] \
  $flop_distance]
puts $report "  chain 0 between [plain_name [$previous getName]] and [plain_name [$successor getName]]"
puts $report "\nTiming (ns)"
puts $report [format "  %-14s %8s %8s %8s %8s %9s %8s %6s %6s %6s" step slow_wns fast_wns slow_hold fast_hold \
  scan_hold guard slew cap fanout]
foreach step $timing_steps {
  set figures $timing($step)
  puts $report [format "  %-14s %8.3f %8.3f %8.3f %8.3f %9.3f %8.3f %6d %6d %6d" $step \
    [dict get $figures slow_setup] [dict get $figures fast_setup] [dict get $figures slow_hold] \
    [dict get $figures fast_hold] [dict get $figures scan_hold] [dict get $figures guard] \
    [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout]]
}
puts $report "\nScan chains"
puts $report [format "  %-6s %-8s %7s %7s" chain clock before after]
set index 0
foreach before $chains_before after $chains_final {
  puts $report [format "  %-6d %-8s %7d %7d" $index [lindex $after 0] [llength [lindex $before 1]] \
    [llength [lindex $after 1]]]
  incr index
}
puts $report "\nRouting"
puts $report "  global overflow     $overflow"
puts $report "  rule violations     $drc_count"
puts $report "  antenna violations  $antennas"
puts $report "  nets without wires  [llength $unrouted]"
puts $report "\nBuffers (net, spare, new net, loads moved, reason)"
foreach entry $split_nets {
  puts $report "  [join $entry {  }]"
}
puts $report "\nDelay cells (end, spare)"
foreach entry $delayed {
  puts $report "  [join $entry {  }]"
}
puts $report "\nPatch cells (cell, master, spare, um from the target point)"
dict for {name spare} $assigned {
  puts $report [format "  %-34s %-16s %-36s %6.1f" $name [[$spare getMaster] getName] [$spare getName] \
    [um [distance [dict get $target_points $name] [center $spare]]]]
}
puts $report "\nCell faults"
foreach line $cell_faults {
  puts $report "  $line"
}
close $report

# OUTPUTS
# They are written before a failed check stops the run, so that the faults can be looked at.
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
if {[info exists ::env(OUT_NETLIST)]} {
  write_verilog -remove_cells $fillers $::env(OUT_NETLIST)
}

# WIRES
# The DEFs before and after give the nets whose wires changed, apart for the nets the change
# touched, and hold the cells and the special nets (the TopMetal1 and Metal5 grid) to the base.
set touched [changed_nets $base_pins]
set touched_file $report_dir/metal_touched_nets.txt
set touched_list [open $touched_file w]
foreach net $touched {
  puts $touched_list [$net getName]
}
close $touched_list
set diff_status [catch {exec python3 [file join $script_dir layout_diff.py] $::env(IN_DEF) $::env(OUT_DEF) \
  --touched $touched_file --report $report_dir/metal_wires.rpt --prefix eco-metal 2>@1} diff_text]
puts $diff_text

# SUMMARY
set final $timing($last_timing)
puts "eco-metal: spares used $used_text ([llength $used_spares] in all)"
puts "eco-metal: $stronger_count patch nets on stronger drivers"
puts "eco-metal: $created_nets nets created, $spare_pins spare pins connected, $reconnected base pins reconnected"
puts [format "eco-metal: %s is %s, %.1f um from the leaf driver %s" $register_name [$flop getName] $flop_distance \
  [[$leaf_driver getInst] getName]]
puts "eco-metal: chain 0 [llength [lindex $chains_before 0 1]] flops before, [llength [lindex $chains_final 0 1]] after"
puts [format "eco-metal: setup WNS slow %.3f fast %.3f ns, hold WNS slow %.3f fast %.3f ns, scan hold %.3f ns (%s)" \
  [dict get $final slow_setup] [dict get $final fast_setup] [dict get $final slow_hold] [dict get $final fast_hold] \
  [dict get $final scan_hold] $last_timing]
puts [format "eco-metal: guard loop slack %.3f ns before, %.3f ns after" [dict get $timing(base) guard] \
  [dict get $final guard]]
puts "eco-metal: limit violations slew [dict get $final slew], capacitance [dict get $final capacitance],\
  fanout [dict get $final fanout] (base [dict get $timing(base) slew], [dict get $timing(base) capacitance],\
  [dict get $timing(base) fanout])"
puts "eco-metal: $antennas antenna violations, $drc_count rule violations, [llength $unrouted] nets without wires"
puts "eco-metal: run time [expr {[clock seconds] - $stage_start}] s"

set faults {}
if {$drc_count > 0 || $antennas > 0} {
  lappend faults "$drc_count rule violations and $antennas antenna violations"
}
if {[llength $cell_faults] > 0} {
  lappend faults "[llength $cell_faults] cells added, removed or changed, first: [lindex $cell_faults 0]"
}
if {![timing_met $final] || ![limits_met $final]} {
  lappend faults "setup, hold or a slew, load or fanout limit missed after $last_timing"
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
