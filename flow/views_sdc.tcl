set side $::env(SIDE)
if {$side ni {signoff delivered}} {
  error "views_sdc: SIDE is $side, not signoff or delivered"
}
set here [pwd]
set out [open $::env(OUT) w]
proc emit {args} {
  puts $::out [join $args "\t"]
}

# LIBRARIES AND DESIGN
foreach file $::env(LIBERTY) {
  read_liberty $file
}
# The layout tool reads the layout itself, as the sign-off does, so that the
# helper knows the SRAMs as macros and leaves them out of its mean arrival.
if {[info exists ::env(DEF)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design mandevilla_lqm
}
read_spef $::env(SPEF)

# CONSTRAINTS
# The sign-off SDC is sourced from the project's root with the tree marked as
# built, as the sign-off reads it, so its port budgets take a reference
# register. The delivered SDC is read with nothing else loaded.
if {$side eq "signoff"} {
  foreach {name value} $::env(MODE_VARS) {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1
}
set globals [concat [info globals] globals]
if {$side eq "signoff"} {
  cd $::env(ROOT)
  source $::env(SDC)
  cd $here
} else {
  read_sdc $::env(SDC)
}
set variables [lsort [lmap name [info globals] {
  if {$name in $globals} {
    continue
  }
  set name
}]]
if {$side eq "delivered"} {
  foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands ::$command] ne ""} {
      emit helper $command
    }
  }
  if {[namespace exists ::clock_arrival]} {
    emit helper ::clock_arrival
  }
}

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
read_spef $::env(SPEF)

# VARIABLES OF THE SDC
# Each is written with the names of the objects it holds, so the SDC text can
# name them in its place.
foreach name $variables {
  set words {}
  foreach word [set ::$name] {
    if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
      lappend words "$type:[get_full_name $word]"
    } else {
      lappend words "word:$word"
    }
  }
  emit variable $name {*}$words
}

# CLOCKS
# The timer has no query for a clock's uncertainty, so it is read back from
# the constraints as the timer writes them.
write_sdc -no_timestamp -digits 6 $::env(WRITTEN)
foreach clock [all_clocks] {
  emit clock [get_name $clock] [format %.6f [get_property $clock period]]
}
set written [open $::env(WRITTEN)]
while {[gets $written line] >= 0} {
  if {[regexp {^set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+(.*)$} $line -> check value clocks]} {
    regsub -all {[][{}]|get_clocks} $clocks { } clocks
    foreach clock $clocks {
      emit uncertainty $clock $check [format %.6f $value]
    }
  }
}
close $written

# PORTS
foreach port [get_ports *] {
  emit design_port [get_full_name $port] [get_property $port direction]
}
foreach port [get_ports *] {
  emit slack [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]
}
emit worst max [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]]
emit worst min [format %.6f [expr {[sta::worst_slack_cmd min] * 1e9}]]
emit end
close $out
