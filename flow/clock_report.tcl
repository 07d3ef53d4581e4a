# INPUTS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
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
foreach corner {slow fast} {
  read_spef -corner $corner $::env(IN_SPEF)
}

# PORT REGISTERS
# A port register is the flop that an input port reaches, or that drives an output port,
# through buffers, inverters and hold delay cells only.
proc through_buffers {pin direction} {
  set found {}
  set pending [list $pin]
  while {[llength $pending] > 0} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [get_nets -of_objects $pin]
    if {$direction eq "forward"} {
      set next [get_pins -of_objects $net -filter "direction == input"]
    } else {
      set next [get_pins -of_objects $net -filter "direction == output"]
    }
    foreach other $next {
      set cell [get_cells -of_objects $other]
      set master [get_property $cell ref_name]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set side [expr {$direction eq "forward" ? "output" : "input"}]
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == $side"]
      } elseif {[get_property $cell is_sequential]} {
        lappend found $cell
      }
    }
  }
  return $found
}

set port_registers {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {[string match clk_* $name] || [string match rst_* $name] || [string match scan_* $name]} {
    continue
  }
  lappend port_registers {*}[through_buffers $port forward]
}
foreach port [all_outputs] {
  if {[string match scan_* [get_name $port]]} {
    continue
  }
  lappend port_registers {*}[through_buffers $port backward]
}
set port_registers [lsort -unique [lmap cell $port_registers {get_full_name $cell}]]
if {[llength $port_registers] < 200} {
  error "clock_report: only [llength $port_registers] port registers found"
}

# ARRIVALS
# Early and late arrival of the rising clock at every register clock pin, with the kind of
# register, at both corners.
set table [open $::env(OUT_TSV) w]
puts $table "clock\tpin\tkind\tcorner\tearly_ns\tlate_ns"
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $sram_masters} {
      set kind sram
    } elseif {[get_full_name $cell] in $port_registers} {
      set kind port
    } else {
      set kind register
    }
    foreach corner {slow fast} {
      with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock_report: no rising arrival of $clock at [get_full_name $pin]: $text"
      }
      puts $table "$clock\t[get_full_name $pin]\t$kind\t$corner\t$early\t$late"
    }
  }
}
close $table
