proc fail {message} {
  puts "$::stage_prefix: $message"
  error "$::stage_prefix: $message"
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

proc format_point {point} {
  format "(%.1f %.1f)" [um [lindex $point 0]] [um [lindex $point 1]]
}

# NETLIST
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
  fail "the patch names $kind '$name', which the design does not hold"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $direction && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc single_input {inst} {
  set inputs [signal_pins $inst INPUT]
  expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc load_count {net} {
  set count [llength [load_pins $net]]
  foreach bterm [$net getBTerms] {
    incr count [expr {[$bterm getIoType] eq "OUTPUT"}]
  }
  return $count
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

proc net_pins {net} {
  lsort [concat [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc pin_snapshot {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

proc changed_nets {reference} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $reference $name] || [dict get $reference $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

proc net_span {net} {
  set points [lmap iterm [$net getITerms] {center [$iterm getInst]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc db_pin {pin} {
  if {[catch {sta::sta_to_db_pin $pin} object] || $object eq "NULL" || ![string match *dbITerm $object]} {
    return ""
  }
  return $object
}

# TIMING
proc worst_slack {corner side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    fail "no $side path at the $corner corner"
  }
  return $worst
}

proc worst_path {corner side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# SPARES
proc is_tie_net {net} {
  if {$net eq "NULL" || ![string match ${::spare_prefix}* [$net getName]]} {
    return 0
  }
  set driver [net_driver $net]
  expr {$driver ne "" && [[[$driver getInst] getMaster] getName] eq $::spare_tie}
}

proc is_free {inst} {
  foreach iterm [signal_pins $inst INPUT] {
    if {![is_tie_net [$iterm getNet]]} {
      return 0
    }
  }
  foreach iterm [signal_pins $inst OUTPUT] {
    if {[$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc nearest_spare {master point} {
  set best ""
  set best_distance ""
  if {[dict exists $::free_spares $master]} {
    foreach inst [dict get $::free_spares $master] {
      set far [distance $point [center $inst]]
      if {$best eq "" || $far < $best_distance} {
        set best $inst
        set best_distance $far
      }
    }
  }
  list $best $best_distance
}

# Takes the free spare of a master nearest to a point, within a reach in um.
proc take_spare {master point limit cell} {
  lassign [nearest_spare $master $point] inst far
  if {$inst eq "" || [um $far] > $limit} {
    set nearest [expr {$inst eq "" ? "none is left" : [format "the nearest free one is %.1f um away" [um $far]]}]
    fail "no free spare $master within $limit um of [format_point $point] for $cell, $nearest"
  }
  set spares [dict get $::free_spares $master]
  set index [lsearch -exact $spares $inst]
  dict set ::free_spares $master [lreplace $spares $index $index]
  return $inst
}

proc free_for_edit {inst} {
  $inst setDoNotTouch 0
  foreach iterm [signal_pins $inst INPUT] {
    set net [$iterm getNet]
    dict lappend ::tie_pins $inst $iterm $net
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend ::held_nets $net
    }
  }
}

proc connect_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Puts a repair spare back on its tie nets with its output open.
proc restore_spare {inst} {
  foreach iterm [signal_pins $inst OUTPUT] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  foreach {iterm net} [dict get $::tie_pins $inst] {
    connect_pin $iterm $net
  }
  dict unset ::tie_pins $inst
  $inst setDoNotTouch 1
  set index [lsearch -exact $::repair_spares $inst]
  set ::repair_spares [lreplace $::repair_spares $index $index]
  dict lappend ::free_spares [[$inst getMaster] getName] $inst
}

# WIRES
proc clear_wires {nets} {
  set cleared 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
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
      fail "no congested edge could be read from $file"
    }
  }
  puts "$::stage_prefix: global route overflow $overflow tracks on $edges gcell edges"
  if {$overflow > $::overflow_limit} {
    fail "global route left $overflow tracks of overflow, over $::overflow_limit"
  }
  return $overflow
}
