# LIBRARIES
# Slow corner only. The standard cells come first because the first library sets the units,
# and the SRAM views follow.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Without the LEF the wire estimate falls back to the library's wire load model, which
# overstates loads on a block of this size.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

set_thread_count $::env(THREADS)

# CELLS
# Barred from mapping:
#   latches, tri-state drivers and the bus holder, which the design has no use for
#   scan flops, which replace the plain flops one for one after the floorplan
#   delay cells, which are left to hold repair
#   the clock gate without a test enable, so every gate is the wrapped sg13g2_slgcp_1
set barred {
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
  sg13g2_sdf*
  sg13g2_dlygate4sd*
  sg13g2_lgcp_1
}

# SYNTH_CELLS, when set, lists the only gates that logic may be mapped onto: the spare types
# of the metal-only ECO. Registers, the clock gate and the tie cells stay as they are.
if {[info exists ::env(SYNTH_CELLS)] && [string trim $::env(SYNTH_CELLS)] ne ""} {
  set kept_kinds {^sg13g2_(s?df|slgcp_1$|tie|fill|decap|antenna)}
  foreach cell [get_lib_cells sg13g2_*] {
    set name [get_property $cell name]
    if {![regexp $kept_kinds $name] && [lsearch -exact $::env(SYNTH_CELLS) $name] < 0} {
      lappend barred $name
    }
  }
  foreach name $::env(SYNTH_CELLS) {
    if {[llength [get_lib_cells -quiet $name]] != 1} {
      error "synth: SYNTH_CELLS names $name, which the library lacks"
    }
  }
}
set_dont_use $barred

# REGISTERS
# Registers keep their RTL names and polarity, and none is merged or dropped as constant, so
# equivalence and the sign-off comparison against the RTL can pair them one for one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_core_n rst_cfg_n}

# DESIGN
# Values that the RTL leaves open, such as a read select of the three reference banks at 3,
# take the values that Yosys 0.68 gives them. The sign-off comparison reads the RTL with Yosys
# and can't follow a value chosen freely there.
read_rtl -undefined yosys68 -top $::env(TOP) -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
link_design

# Clock gates stay even where an enable is constant.
set clock_gates {}
foreach cell [get_cells -hierarchical *.u_cell] {
  if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
    lappend clock_gates $cell
  }
}
set_dont_touch $clock_gates

read_sdc -read_dir /opt/signoff $::env(SDC)

# GUARD LOOP RESERVE
# The functional ECO lengthens the attenuation state loop, and the base revision must keep
# 2.2 ns of setup slack on it after placement. Synthesis aims 2.6 ns inside the period on
# those endpoints, which leaves 0.4 ns for the scan flops and the placed wires. Without the
# margin the compare is built as a ripple chain with almost no slack.
set guard_endpoints [get_cells {u_backoff.atten_state* u_backoff.group_select*}]
if {[llength $guard_endpoints] != 22} {
  error "synth: [llength $guard_endpoints] guard loop registers found, 22 expected"
}
set_path_margin 2.6 -to $guard_endpoints

# BUILD
# Rewrites that can't be proved without the stage netlists are left out, because the sign-off
# comparison gets none. The profile magnitude otherwise shares one adder under its compare.
synthesize -provable -stages $::env(STAGE_DIR)
write_netlist $::env(NETLIST)

# REPORTS
# The margin is taken back first, so every slack below is against the functional SDC.
# Synthesis renames the registers, so they are looked up again.
set guard_endpoints [get_cells {u_backoff.atten_state* u_backoff.group_select*}]
unset_path_exceptions -to $guard_endpoints
set reports $::env(REPORT_DIR)
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_checks -path_count 5 > $reports/worst_paths.txt
report_memories > $reports/memories.txt

report_checks -path_count 3 -to $guard_endpoints > $reports/guard_loop.txt

set counts [dict create cells 0 buffers 0 ties 0 macros 0 registers 0 clock_gates 0]
set std_area 0.0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  dict incr counts cells
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  set std_area [expr {$std_area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match sg13g2_tie* $ref]} {
    dict incr counts ties
  } elseif {[string match sg13g2_*df* $ref]} {
    dict incr counts registers
  } elseif {$ref eq "sg13g2_slgcp_1"} {
    dict incr counts clock_gates
  }
}
set logic [expr {[dict get $counts cells] - [dict get $counts macros] - [dict get $counts buffers] - [dict get $counts ties]}]

set summary [open $reports/cell_count.txt w]
puts $summary "lanes             $::env(LANES)"
puts $summary "logic_cells       $logic"
puts $summary "total_cells       [dict get $counts cells]"
puts $summary "macros            [dict get $counts macros]"
puts $summary "buffers           [dict get $counts buffers]"
puts $summary "ties              [dict get $counts ties]"
puts $summary "flops             [dict get $counts registers]"
puts $summary "clock_gates       [dict get $counts clock_gates]"
puts $summary [format "std_cell_area_um2 %.1f" $std_area]
puts $summary "worst_slack_ns    [worst_slack -max]"
close $summary
