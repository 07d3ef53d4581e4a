set view $::env(VIEW)
if {$view ni {lib lef netlist}} {
  error "views: VIEW is $view, not lib, lef or netlist"
}

# The port buffers of the clock tree stage put some output ports on a new net
# (cfg_rdata_26_port) and leave the port's name on the net of the flop behind
# the buffer. The netlist writer renames such a net, but the SPEF keeps
# the old name, which a reader of the pair takes for the port's net. Those nets
# are renamed in this session's copy of the database before the netlist and
# the SPEF are written, and again before that SPEF is read back.
proc rename_port_lookalikes {block} {
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net eq "NULL" || $net eq [$bterm getNet]} {
      continue
    }
    set name "net_[string map {[ _ ] _} [$bterm getName]]"
    if {[$block findNet $name] ne "NULL"} {
      error "views: cannot rename [$net getName], $name is taken"
    }
    $net rename $name
    incr renamed
  }
  puts "views: $renamed internal nets renamed away from port names"
}

# CORNER LIBRARIES
# The SRAMs have no fast view at -40 C, so the fast corner takes theirs at -55 C.
if {$view eq "lib"} {
  set corner $::env(CORNER)
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set corner_cells {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
  set corner_srams {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
  if {![dict exists $corner_cells $corner]} {
    error "views: no libraries for corner $corner"
  }
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_cells $corner].lib
  foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $corner_srams $corner].lib
  }
}

# DATABASE
read_db $::env(IN_DB)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set block [ord::get_db_block]
set top [$block getName]

# ABSTRACT
# Every layer that the block uses is blocked over the whole outline. Signals
# stay on Metal1 to Metal5 and the supply straps on TopMetal1, so the chip can
# route on TopMetal2 only, which is what the grid plan leaves it.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}

# NETLIST AND LAYOUT FOR EXTRACTION
# The netlist and a DEF with the same net names are written here. The open tool
# extracts that DEF as the sign-off extracts its layout (flow/views.mk), because
# the router's own extraction takes the two cuts of a clock via in parallel,
# where the sign-off's takes the via's resistance as one cut.
if {$view eq "netlist"} {
  rename_port_lookalikes $block
  set fillers {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [$master getName]
    }
  }
  write_verilog -remove_cells $fillers $::env(OUT_NETLIST)
  write_def $::env(OUT_DEF)
}

# TIMING MODEL
# Only this corner's libraries and parasitics are loaded. A fast model written
# from a session with both corners took the slow corner's minimum period
# (6.96 ns for 3.06 on clk_core), and other corner data could mix the same way.
if {$view eq "lib"} {
  rename_port_lookalikes $block
  read_spef $::env(IN_SPEF)
  report_parasitic_annotation -report_unannotated
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
  write_timing_model -library_name ${top}_$corner $::env(OUT_LIB)

  # LEAKAGE
  # The writer gives the cell no leakage. The session's own power report gives
  # it from every instance of the database, fillers and decaps included, with
  # the timer's default activity.
  with_output_to_variable report {report_power -digits 6}
  set leakage ""
  foreach line [split $report "\n"] {
    if {[lindex $line 0] eq "Total"} {
      set leakage [lindex $line 3]
    }
  }
  if {![string is double -strict $leakage] || $leakage <= 0} {
    error "views: no total leakage in the power report"
  }
  set out [open $::env(OUT_LEAKAGE) w]
  puts $out "leakage $leakage"
  close $out
  puts "views: leakage at $corner $leakage W"
}
