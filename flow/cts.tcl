# INPUTS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# The SRAMs have no fast view at -40 C, so the fast corner takes theirs at -55 C.
define_corners slow fast
foreach corner {slow fast} cells {slow_1p08V_125C fast_1p32V_m40C} srams {slow_1p08V_125C fast_1p32V_m55C} {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  foreach macro $sram_masters {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$srams.lib
  }
}
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set block [ord::get_db_block]
set stage_start [clock seconds]

source [file join [file dirname [info script]] spare_check.tcl]
set spares_start [spare_snapshot]
if {[dict size $spares_start] == 0} {
  error "cts: the placement holds no spare cells"
}

# SETTINGS
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Settings that only the team's router takes are kept with the tools and
# named by LAYOUT_SETTINGS.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
set_routing_layers -signal Metal2-Metal5

# Liberty limits every net to a fanout of 8, clock nets included.
set cluster_size 8
# The tree builder keeps back about 145 ps of the skew limit for what cells, legalizing and
# routing may add, so at 0.1 ns it builds every branch to the same arrival. In the compact
# outline that padding took the tree two levels deeper than the base's (path depth 7 to 10,
# 86 buffers with a single load) and drew 10.2 mW at the tree stage. The derivative's limit is
# the one that the builder names as leaving room, 0.185 ns; its registers are then brought
# within the skew check's bound by the leaf steps below (0.42 ns spread, 8.8 mW).
source [file join [file dirname [info script]] outline.tcl]
set max_skew [expr {$outline eq "compact" ? 0.185 : 0.1}]
set hold_margin 0.1
set sram_hold_extra 0.1
set sdc_hold_uncertainty 0.05

# PORT BUFFERS
# A port that switches must meet a buffer, or a flop's data input, before any
# logic. A reset pin counts as logic. An input may fan out to flops, but an
# output net must carry nothing else, not even the scan input of the next
# flop in a chain. Ports that placement left
# otherwise get a buffer at their pin. The clock ports are left to the tree.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set core [$block getCoreArea]
set row_height [[$port_buffer getSite] getHeight]
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  set logic [expr {[$bterm getIoType] ne "INPUT" && [llength $iterms] > 1}]
  foreach iterm $iterms {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master] && !([regexp {^sg13g2_s?df} $master] && $pin in {D SCD})} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set base [string map {[ _ ] ""} [$bterm getName]]
  set inner [odb::dbNet_create $block ${base}_port]
  set buffer [odb::dbInst_create $block $port_buffer ${base}_port_buffer]
  # The port keeps its own net in both directions. Sign-off joins a net to
  # the port of the same name, so a port moved to a new net left its old net
  # as a second driver of the port.
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {max([$core yMin], min(([$pin yMin] + [$pin yMax]) / 2, [$core yMax] - $row_height))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend buffered [$bterm getName]
}
global_connect
detailed_placement
puts "cts: port buffers added at [llength $buffered] ports: $buffered"

# The repairs remove buffers that look redundant, port buffers too, which left
# both reset pins on their bypass muxes. Every buffer and inverter on a port
# net is kept.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
      incr kept
    }
  }
}
puts "cts: $kept port buffers kept through the repairs"

# CLOCK GATES
# Placement leaves some clock gates at one end of their registers, which in
# the narrow lane regions lie in lines up to 185 um long. Their branches then
# reached the registers up to 0.39 ns after the mean arrival. Each gate is
# moved to the middle of its registers before the tree is built.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![regexp {gcp} [[$inst getMaster] getName]] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  set x_sum 0
  set y_sum 0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [$iterm getAvgXY] found x y
      incr x_sum $x
      incr y_sum $y
      incr loads
    }
  }
  if {$loads > 0} {
    $inst setLocation [expr {$x_sum / $loads}] [expr {$y_sum / $loads}]
    incr gates_moved
  }
}
detailed_placement
puts "cts: $gates_moved clock gates moved to the middle of their registers"

# CLOCK TREE
# Inverters are kept out of the tree. With them the skew came out about
# 30 ps higher on this block, and a buffer-only tree keeps every branch upright.
# Leaves and branches are sized for the pins and wire they drive, from buf_2 to
# buf_16. buf_1 is left out because it can't drive a full leaf within the slew
# aim. Release 1.0 built the tree of buf_8 and buf_16 alone, which took 10.7 of
# its 39.4 mW.
clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew -no_inverters \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
report_cts -out_file $report_dir/cts_tree.rpt
spare_compare $spares_start "after the tree"

# BANK FENCE CELLS
source [file join [file dirname [info script]] bank_cells.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
puts "cts: [adopt_bank_cells] tree cells moved into the bank fences"

# The tree cells that feed a fence from below were sized for the short nets
# they had before, and now drive a wire into the channel. Each is sized until
# the fenced registers arrive within 0.1 ns of the clock's mean. With buf_16 on
# every feed they arrived 0.27 ns early.
set feeds {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_} [$inst getName]] || [bank_of $inst] eq ""} {
    continue
  }
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [bank_of $driver] eq "" && [regexp {^sg13g2_buf_} [[$driver getMaster] getName]]
        && [lsearch -exact $feeds $driver] < 0} {
      lappend feeds $driver
    }
  }
}
detailed_placement
estimate_parasitics -placement
set feed_sizes [size_drivers_to_mean $feeds clk_core slow 0.1 0.2 3 $sram_masters]
puts "cts: [llength $feeds] tree cells below the fences sized: $feed_sizes"

# GATED BRANCHES
# In the compact outline the gates of lane 4 found no ungated tap within 150 um
# earlier than their own (0.93 ns, for targets of 0.58 and 0.70 ns), and their
# registers stayed up to 0.35 ns late. The nearest early taps lay 278 and 356
# um away, so the derivative searches 400 um, and each of its moves is timed
# before it stands (flow/clock_balance.tcl).
report_gated_offsets clk_core slow $sram_masters
if {$outline eq "compact"} {
  balance_gated_branches_checked clk_core slow 0.1 400 $sram_masters
  # The delay line's gates (over 300 registers each) hang on the taps next to
  # the clock pin and still came 0.29 ns late in one floorplan, so the
  # branches of gates left off the mean are sized as the fence feeds are.
  estimate_parasitics -placement
  set gated_drivers [gated_tree_drivers clk_core slow 0.1 $sram_masters]
  set gated_sizes [size_drivers_to_mean $gated_drivers clk_core slow 0.1 0.2 3 $sram_masters]
  puts "cts: [llength $gated_drivers] tree cells behind gates off the mean sized: $gated_sizes"
} else {
  balance_gated_branches clk_core slow 0.1 150 $sram_masters
}
estimate_parasitics -placement
report_gated_offsets clk_core slow $sram_masters
report_gated_offsets clk_core fast $sram_masters
detailed_placement

# LEAVES OFF THE MEAN
# With skew on purpose in the derivative's tree, a few leaves of the ungated tree came off the
# mean by more than 0.3 ns: 8 lane registers late and 4 bridge-read registers 0.38 ns early
# behind a buf_2. Leaf drivers whose registers lie over 0.2 ns off are sized towards the mean,
# and the leaves still off are moved to other taps, each move timed before it stands
# (flow/clock_balance.tcl).
if {$outline eq "compact"} {
  set leaf_drivers [off_mean_leaf_drivers clk_core slow 0.2 $sram_masters]
  set leaf_sizes [size_drivers_to_mean $leaf_drivers clk_core slow 0.15 0.2 3 $sram_masters]
  puts "cts: [llength $leaf_drivers] leaf drivers of registers off the mean sized: $leaf_sizes"
  estimate_parasitics -placement
  balance_leaves_checked clk_core slow 0.2 400 $sram_masters
  estimate_parasitics -placement
  report_gated_offsets clk_core slow $sram_masters
  detailed_placement
}

# ECO CLOCK LEAF
# The ECO hangs its new control register on the leaf of the first control
# register by name (u_backoff.attack[0]), as eco/patch.py picks it, and may
# not resize a tree cell. That leaf must keep a spare sink, and its driver is
# sized here for one more clock pin at the ECO's 100 um reach.
set eco_model ""
foreach inst [$block getInsts] {
  set key [lindex [split [string map {\\ ""} [$inst getName]] "$"] 0]
  if {[regexp {^u_backoff\.(attack|decay|hyst)\[} $key] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
      && ($eco_model eq "" || [string compare $key $eco_model_key] < 0)} {
    set eco_model $inst
    set eco_model_key $key
  }
}
if {$eco_model eq ""} {
  error "cts: no control register of u_backoff for the ECO's clock leaf"
}
set eco_leaf [[$eco_model findITerm CLK] getNet]
set eco_driver [clock_net_driver $eco_leaf]
if {$eco_driver eq "" || ![regexp {^clkbuf_} [$eco_driver getName]]} {
  error "cts: the clock of $eco_model_key comes from no tree buffer"
}
# A full leaf hands the sink nearest to a sibling leaf of the same clock, one
# with room, to that leaf.
if {[clock_net_loads $eco_leaf] >= $cluster_size && [regexp {^clknet_leaf_[0-9]+_(.*)$} [$eco_leaf getName] -> leaf_clock]} {
  set best ""
  foreach net [$block getNets] {
    if {$net eq $eco_leaf || ![string match "clknet_leaf_*_$leaf_clock" [$net getName]]
        || [clock_net_loads $net] >= $cluster_size - 1} {
      continue
    }
    lassign [[clock_net_driver $net] getLocation] dx dy
    foreach iterm [$eco_leaf getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $eco_model} {
        continue
      }
      lassign [[$iterm getInst] getLocation] sx sy
      set distance [expr {hypot($sx - $dx, $sy - $dy)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $iterm $net]
      }
    }
  }
  if {$best ne ""} {
    lassign $best distance iterm net
    $iterm disconnect
    $iterm connect $net
    puts [format "cts: %s moved from the full ECO leaf to %s, %.1f um from its driver" \
      [[$iterm getInst] getName] [$net getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
  }
}
if {[clock_net_loads $eco_leaf] >= $cluster_size} {
  error "cts: the ECO's clock leaf [$eco_leaf getName] has [clock_net_loads $eco_leaf] sinks and no spare"
}
set eco_leaf_slew 0.16                   ;# ns at the slow corner, about 0.1 ns at the typical one
set eco_reach 100.0                      ;# um

# The metal-only change makes one of the spare flops within the leaf's reach
# its new register, so at least two must lie there. The leaf is sized with the
# farthest of them on its clock in place of the tie, which is restored after.
lassign [$eco_driver getLocation] x y
set reach [expr {int($eco_reach * [$block getDbUnitsPerMicron])}]
set leaf_spares {}
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]] || [[$inst getMaster] getName] ne $spare_flop} {
    continue
  }
  lassign [$inst getLocation] sx sy
  set distance [expr {hypot($sx - $x, $sy - $y)}]
  if {$distance <= $reach} {
    lappend leaf_spares [list $distance $inst]
  }
}
if {[llength $leaf_spares] < 2} {
  error "cts: [llength $leaf_spares] spare flops within $eco_reach um of the ECO leaf driver [$eco_driver getName], 2 needed"
}
lassign [lindex [lsort -real -index 0 $leaf_spares] end] probe_distance probe
set probe_pin [$probe findITerm CLK]
set probe_tie [$probe_pin getNet]
$probe_tie setDoNotTouch 0
$probe_pin disconnect
$probe_pin connect $eco_leaf
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
while {1} {
  estimate_parasitics -placement
  set probe_slew [get_property [get_pins [$probe getName]/CLK] slew_max_rise]
  set index [lsearch -exact $sizes [[$eco_driver getMaster] getName]]
  if {$probe_slew <= $eco_leaf_slew || $index < 0 || $index == [llength $sizes] - 1} {
    break
  }
  $eco_driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
}
$probe_pin disconnect
$probe_pin connect $probe_tie
$probe_tie setDoNotTouch 1
detailed_placement
estimate_parasitics -placement
puts [format "cts: ECO clock leaf %s of %s, %d sinks, driver %s, %.3f ns slew at the slow corner with spare flop %s %.1f um away (%d spare flops within %.0f um)" \
  [$eco_leaf getName] $eco_model_key [clock_net_loads $eco_leaf] [[$eco_driver getMaster] getName] $probe_slew \
  [$probe getName] [expr {$probe_distance / double([$block getDbUnitsPerMicron])}] [llength $leaf_spares] $eco_reach]
if {$probe_slew > $eco_leaf_slew} {
  error "cts: the ECO's clock leaf would reach [format %.3f $probe_slew] ns of slew"
}
spare_compare $spares_start "after the ECO leaf sizing"
puts "cts: tree built in [expr {[clock seconds] - $stage_start}] s"

# PROPAGATED CLOCKS
# The port budgets count from the mean clock arrival, which the SDC can only
# find once the tree stands, so it is read again here. The guard loop reserve
# goes on top for the repairs and is taken back before the reports.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RESERVE_SDC)
estimate_parasitics -placement

# REPAIR
# The repair leaves a port net under case analysis alone, so the case
# analysis of scan_en and scan_mode is lifted for it. That gives scan_en,
# which reaches every scan flop and clock gate, a buffer tree.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
spare_compare $spares_start "after the electrical repair"
repair_timing -setup
spare_compare $spares_start "after the setup repair"

# Hold is repaired with scan_en and scan_mode free, so that the shift paths
# from each flop to the next in its chain are padded as well. The SRAM inputs
# get sram_hold_extra on top of the margin, through a clock uncertainty on
# their clock pins that replaces the SDC's for the repair only. Their hold
# times follow the slews at the pins, which the estimates foretell poorly.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name == A_CLK"]
if {[llength $sram_clock_pins] != 6} {
  error "cts: found [llength $sram_clock_pins] SRAM clock pins, not 6"
}
unset_case_analysis [get_ports {scan_en scan_mode}]
set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $sram_hold_extra}] $sram_clock_pins
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $sram_clock_pins
set_case_analysis 0 [get_ports {scan_en scan_mode}]
spare_compare $spares_start "after the hold repair"

puts "cts: [adopt_bank_cells] repair cells moved into the bank fences"
detailed_placement
estimate_parasitics -placement
repair_design
spare_compare $spares_start "after the last electrical repair"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: repaired in [expr {[clock seconds] - $stage_start}] s"

# REPORTS
unset_path_exceptions -to $guard_endpoints
proc worst_slack {corner side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "cts: no $side path at the $corner corner"
  }
  return $worst
}

set timing_file $report_dir/cts_timing.rpt
set summary [open $timing_file w]
foreach corner {slow fast} {
  puts $summary [format "%s setup_wns %.3f hold_wns %.3f" $corner [worst_slack $corner max] [worst_slack $corner min]]
}
close $summary
report_tns >> $timing_file
report_tns -min >> $timing_file
report_clock_skew -scenes slow >> $timing_file
report_clock_skew -hold -scenes fast >> $timing_file
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $timing_file
report_checks -path_delay min -scenes slow -group_path_count 5 -format end >> $timing_file
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $timing_file
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout} >> $timing_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_file

# Clock arrival at every register clock pin, early and late at each corner,
# for the skew check.
set latency [open $report_dir/cts_latency.tsv w]
puts $latency "clock\tpin\tcorner\tearly_ns\tlate_ns"
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
      continue
    }
    foreach corner {slow fast} {
      with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "cts: no rising arrival of $clock at [get_full_name $pin]: $text"
      }
      puts $latency "$clock\t[get_full_name $pin]\t$corner\t$early\t$late"
    }
  }
}
close $latency

set guard_paths [find_timing_paths -path_delay max -scenes slow -to $guard_endpoints]
if {[llength $guard_paths] == 0} {
  error "cts: no timed path into the guard loop registers"
}
report_checks -path_delay max -scenes slow -to $guard_endpoints -format full -fields {slew capacitance fanout} \
  > $report_dir/cts_guard_loop.rpt
foreach corner {slow fast} {
  puts [format "cts: %s  setup WNS %.3f ns  hold WNS %.3f ns" $corner [worst_slack $corner max] [worst_slack $corner min]]
}
puts [format "cts: guard loop slack %.3f ns at the slow corner" [get_property [lindex $guard_paths 0] slack]]
puts "cts: [expr {[clock seconds] - $stage_start}] s"

# OUTPUTS
write_db $::env(OUT_DB)
if {[info exists ::env(OUT_DEF)]} {
  write_def $::env(OUT_DEF)
}
