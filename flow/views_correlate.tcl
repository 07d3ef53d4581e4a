set side $::env(SIDE)
if {$side ni {model flat}} {
  error "views_correlate: SIDE is $side, not model or flat"
}

# LIBRARIES
# Both sides read the cell and SRAM Liberty that the sign-off timed this corner
# with, so the port drivers of the constraints are the same cells on both.
foreach file $::env(LIBERTY) {
  read_liberty $file
}

# DESIGN
# The model stands in a wrapper with the block's ports. The final netlist is
# linked as the top itself, with the same ports, because a SPEF read with
# -path leaves the port nets without their resistors (clkbuf_0_clk_core came
# out 45 ps early at the slow corner).
if {$side eq "model"} {
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(WRAPPER)
  link_design correlate_wrapper
} else {
  read_verilog $::env(NETLIST)
  link_design mandevilla_lqm
  read_spef $::env(SPEF)
}
set_thread_count $::env(THREADS)

# CONSTRAINTS
# ::clock_tree_built stays unset, so every port budget counts from the clock
# edge at its port on both sides. The model has no register for a reference pin.
# Both sides keep the 5% derates of the view SDC. The writer folds the block's
# own derates into the model's setup and hold arcs, which the timer does not
# derate again, and writes the clock-to-output arcs without them, which the
# timer derates as it derates every cell and wire of the netlist.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set sdc_file [open $::env(DRIVERS_SDC)]
set sdc_lines [split [read $sdc_file] "\n"]
close $sdc_file
set drivers [lsearch -all -inline -regexp $sdc_lines {^\s*(set_driving_cell|set_load)\s}]
set derates [lsearch -all -inline -regexp $sdc_lines {^\s*set_timing_derate\s}]
if {[llength $drivers] == 0 || [llength $derates] == 0} {
  error "views_correlate: $::env(DRIVERS_SDC) has no driver, load or derate lines"
}

set clock_ports {}
foreach clock [all_clocks] {
  dict set clock_ports [get_full_name [lindex [get_property $clock sources] 0]] [get_name $clock]
}

set out [open $::env(OUT) w]
proc emit {args} {
  puts $::out [join $args "\t"]
}

proc named_ports {names} {
  set found [get_ports $names]
  if {[llength $found] != [llength $names]} {
    error "views_correlate: [llength $found] of [llength $names] ports found"
  }
  return $found
}

# MEASUREMENTS
# Checks are kept as slack and margin, and the comparison turns them into the
# setup or hold requirement at the pin. For each pin, edge, side and clock only
# the worst path is kept. The reset bounds also end at the scan bypass muxes,
# held by case analysis, with no clock, and those ends are passed over.
proc measure {condition} {
  foreach port [get_ports -filter "direction == input"] {
    set pin [get_full_name $port]
    if {[dict exists $::clock_ports $pin]} {
      continue
    }
    foreach edge {rise fall} {
      foreach {delay kind} {max setup min hold} {
        set worst {}
        foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 10] {
          set clock [$end target_clk]
          if {[$end is_unconstrained] || $clock eq "NULL"} {
            continue
          }
          set clock [get_name $clock]
          set slack [expr {[$end slack] * 1e9}]
          if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
            dict set worst $clock [list $slack [expr {[$end margin] * 1e9}]]
          }
        }
        dict for {clock figures} $worst {
          emit check $condition $kind $pin $edge $clock {*}[lmap figure $figures {format %.6f $figure}]
        }
      }
    }
  }

  foreach port [get_ports -filter "direction == output"] {
    set pin [get_full_name $port]
    foreach edge {rise fall} {
      foreach {delay kind} {max late min early} {
        set found {}
        foreach end [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 100 -endpoint_path_count 100] {
          if {[$end is_unconstrained]} {
            continue
          }
          set clock [$end source_clk]
          set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
          set arrival [get_property $end arrival]
          if {![dict exists $found $clock] || ($kind eq "late" ? $arrival > [dict get $found $clock] : $arrival < [dict get $found $clock])} {
            dict set found $clock $arrival
          }
        }
        dict for {clock arrival} $found {
          emit output $condition $kind $pin $edge $clock [format %.6f $arrival]
        }
      }
    }
  }
}

# The timer adds a macro's own clock tree delay without a derate, so the
# insertion is read with the derates at 1 on both sides and then restored.
proc measure_insertion {condition} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  dict for {pin clock} $::clock_ports {
    with_output_to_variable report [list report_clock_latency -include_internal_latency -clock $clock -digits 6]
    foreach {edge label} {rise {rise -> rise} fall {fall -> fall}} {
      set at [string first $label $report]
      if {$at < 0 || ![regexp {\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\n} [string range $report $at end] -> early late]} {
        error "views_correlate: no $edge latency of $clock in report_clock_latency"
      }
      emit insertion $condition min $pin $edge $clock $early
      emit insertion $condition max $pin $edge $clock $late
    }
  }
  uplevel #0 [join $::derates "\n"]
}

# CONDITIONS
# The table ends first, set by transition and load. The drivers of the
# constraints come last, because a driving cell hides a transition set later.
source $::env(CONDITIONS)
dict for {condition commands} $conditions {
  uplevel #0 $commands
  measure $condition
  measure_insertion $condition
}
uplevel #0 [join $drivers "\n"]
measure constraints
measure_insertion constraints

# LEAKAGE
# The model side reads the model's cell_leakage_power, the flat side sums every
# instance of the netlist, both with the timer's default activity.
with_output_to_variable report {report_power -digits 6}
set leakage ""
foreach line [split $report "\n"] {
  if {[lindex $line 0] eq "Total"} {
    set leakage [lindex $line 3]
  }
}
if {![string is double -strict $leakage]} {
  error "views_correlate: no total leakage in the power report"
}
emit leakage $leakage

emit end
close $out
