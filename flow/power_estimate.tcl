# INPUTS
# A quick power figure for layout trials: a stage's DEF at the typical corner, with placement
# parasitics or a SPEF, and the pin activities that a sign-off run's power check simulated.
# New cells such as tree buffers take the activity that the timer propagates to them.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_def $::env(IN_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(IN_SPEF)] && $::env(IN_SPEF) ne ""} {
  read_spef $::env(IN_SPEF)
} else {
  estimate_parasitics -placement
}

# ACTIVITIES
# The file sets one array entry a pin or port, named with dots for the hierarchy, to a
# transition density and a duty cycle. Only those entries are taken from it.
set activity [dict create]
set handle [open $::env(ACTIVITY)]
while {[gets $handle line] >= 0} {
  if {[regexp {^set "::\w+::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [string map {\\ ""} $name] [list $density $duty]
  }
}
close $handle
if {[dict size $activity] == 0} {
  error "power_estimate: no activity read from $::env(ACTIVITY)"
}
set annotated 0
set missing 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ "" / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    sta::set_power_pin_activity $pin {*}[dict get $activity $name]
    incr annotated
  } else {
    incr missing
  }
}
foreach port [get_ports *] {
  set name [string map {\\ ""} [get_full_name $port]]
  if {[dict exists $activity $name]} {
    sta::set_power_input_port_activity $port {*}[dict get $activity $name]
  }
}
puts "power_estimate: $annotated pins with an activity from the file, $missing without"

# TABLE
# The same columns as the sign-off's table, so that flow/power_split.py reads either.
report_power
set table [open $::env(OUT_TSV) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ ""} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
