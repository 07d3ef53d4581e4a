read_db $::env(IN_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# SETTINGS
set core_chains 7
set snake_rows 4                     ;# rows per pass of a snake
set port_buffer sg13g2_buf_4

# CLOCK DOMAINS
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

proc clock_source {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {gcp} $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [single_input $inst]
      if {$iterm eq ""} {
        return ""
      }
      if {[regexp {^sg13g2_inv} $master]} {
        incr inversions
      }
    }
  }
  return ""
}

proc load_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [regexp {^sg13g2_sdf} [[[$iterm getInst] getMaster] getName]]} {
      lappend flops [$iterm getInst]
    }
  }
  return $flops
}

set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_s?df} $master]} {
    continue
  }
  if {![regexp {^sg13g2_sdf} $master]} {
    error "scan_stitch: [$inst getName] is not a scan flop"
  }
  lassign [clock_source [$inst findITerm CLK]] clock inversions
  if {$clock ni {clk_core clk_cfg} || $inversions % 2 != 0} {
    error "scan_stitch: [$inst getName] is clocked by '$clock' with $inversions inversions"
  }
  dict set domain $inst $clock
  lappend flops $inst
}

# SYNCHRONIZER FIRST STAGES
# A first stage takes its data from the other clock, from a data port or from
# a constant. In a chain it is followed by its own second stage, so its output
# still reaches one flop only and it never ends a chain.
# Placement buffers are looked through.
proc data_source_kind {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} {
      return constant
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return constant
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_tie} $master]} {
      return constant
    }
    if {[dict exists $::domain $driver]} {
      return [expr {[dict get $::domain $driver] ne [dict get $::domain $inst] ? "crossing" : "logic"}]
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return logic
    }
    set net [[single_input $driver] getNet]
  }
  return logic
}

set second_stage [dict create]
set first_stage [dict create]
foreach inst $flops {
  if {[data_source_kind $inst] eq "logic"} {
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    continue
  }
  set loads [load_flops $q_net]
  if {[llength $loads] != 1} {
    continue
  }
  set next [lindex $loads 0]
  if {[dict get $domain $next] ne [dict get $domain $inst] || [dict exists $second_stage $next]} {
    continue
  }
  dict set first_stage $inst $next
  dict set second_stage $next $inst
}

# CHAIN ORDER
# A unit is a flop, or a first stage with its second stage. Units are split
# into strips by x with equal flop counts. Each chain runs south down the
# west half of its strip and back north up the east half, snaking through
# bands of rows, so it starts and ends near the scan pins on the north edge.
proc flop_center {inst} {
  set box [$inst getBBox]
  list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]
}

proc snake {units going_south} {
  set keyed {}
  foreach unit $units {
    lassign [flop_center [lindex $unit 0]] x y
    set band [expr {int(floor($y / (2.0 * $::snake_rows * 3.78 * $::dbu)))}]
    if {$going_south} {
      set band [expr {-$band}]
    }
    set x_key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $x_key $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc order_chains {units chain_count} {
  set total 0
  set by_x {}
  foreach unit $units {
    lassign [flop_center [lindex $unit 0]] x y
    lappend by_x [list $x $unit]
    incr total [llength $unit]
  }
  set by_x [lsort -real -index 0 $by_x]

  set chains {}
  set strip {}
  set count 0
  set target [expr {double($total) / $chain_count}]
  foreach item $by_x {
    set unit [lindex $item 1]
    lappend strip $unit
    incr count [llength $unit]
    if {$count >= $target * ([llength $chains] + 1) - 0.5 && [llength $chains] < $chain_count - 1} {
      lappend chains $strip
      set strip {}
    }
  }
  lappend chains $strip

  set ordered {}
  foreach strip $chains {
    set half [expr {[llength $strip] / 2}]
    set west [lrange $strip 0 [expr {$half - 1}]]
    set east [lrange $strip $half end]
    set chain {}
    foreach unit [concat [snake $west 1] [snake $east 0]] {
      lappend chain {*}$unit
    }
    lappend ordered $chain
  }
  return $ordered
}

set core_units {}
set cfg_units {}
foreach inst $flops {
  if {[dict exists $second_stage $inst]} {
    continue
  }
  set unit [list $inst]
  if {[dict exists $first_stage $inst]} {
    lappend unit [dict get $first_stage $inst]
  }
  if {[dict get $domain $inst] eq "clk_core"} {
    lappend core_units $unit
  } else {
    lappend cfg_units $unit
  }
}

set chains [order_chains $core_units $core_chains]
lappend chains {*}[order_chains $cfg_units 1]

# A flop without a reset has its RESET_B on a tie cell, possibly behind buffers.
# Repair can string long buffer chains on the tie net, so the walk goes deep.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  for {set depth 0} {$depth < 256} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_tie} $master]} {
      return 0
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return 1
    }
    set net [[single_input $driver] getNet]
  }
  error "scan_stitch: the reset of [$inst getName] is behind more than 256 buffers"
}

# A chain must not end on a flop that takes data from the other clock, a port
# or a constant, nor on one without a reset, so that scan_out is known once the
# reset has acted. Such a flop trades places with the nearest plain one, which
# is never taken from between a pair of synchronizer stages.
proc can_end {inst} {
  expr {[data_source_kind $inst] eq "logic" && ![dict exists $::first_stage $inst] && [has_reset $inst]}
}

set checked {}
foreach chain $chains {
  if {[llength $chain] == 0} {
    error "scan_stitch: empty chain"
  }
  set index [expr {[llength $chain] - 1}]
  if {![can_end [lindex $chain $index]]} {
    incr index -1
    while {$index >= 0 && (![can_end [lindex $chain $index]] || [dict exists $second_stage [lindex $chain $index]])} {
      incr index -1
    }
    if {$index < 0} {
      error "scan_stitch: no flop can end the chain"
    }
    set moved [lindex $chain $index]
    set chain [linsert [lreplace $chain $index $index] end $moved]
  }
  lappend checked $chain
}
set chains $checked

# PORT BUFFERS
# Synthesis leaves the scan outputs on a constant, usually through a port
# buffer. That buffer is reused for the chain, and where there is none a new
# one is placed beside the pin.
proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_tie {inst} {
  regexp {^sg13g2_tie} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

proc is_constant {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[is_tie $inst]} {
      return 1
    }
    set input [single_input $inst]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Placement may have buffered a constant, so unloaded buffers are removed back
# to the tie cell.
proc drop_if_unloaded {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {[llength [$net getITerms]] != ($driver eq "" ? 0 : 1)} {
      return
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set input [single_input $inst]
    if {![is_tie $inst] && $input eq ""} {
      return
    }
    set next [expr {$input eq "" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$next eq "NULL"} {
      return
    }
    set net $next
  }
}

proc new_port_buffer {bterm port_net inner_net} {
  set base [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $::block [$::db findMaster $::port_buffer] "${base}_buffer"]
  lassign [pin_center $bterm] x y
  set core [$::block getCoreArea]
  set y [expr {max([$core yMin], min($y, [$core yMax] - 3780))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm X] connect $port_net
  }
}

proc connect_scan_out {port_name chain_net} {
  set bterm [$::block findBTerm $port_name]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $::block [string map {[ _ ] ""} $port_name]]
    $bterm connect $port_net
  }
  set driver [net_driver $port_net]
  if {$driver eq ""} {
    new_port_buffer $bterm $port_net $chain_net
    return
  }
  set inst [$driver getInst]
  if {[is_tie $inst] || [is_constant $port_net]} {
    $bterm disconnect
    drop_if_unloaded $port_net
    set port_net [odb::dbNet_create $::block [string map {[ _ ] ""} $port_name]]
    $bterm connect $port_net
    new_port_buffer $bterm $port_net $chain_net
    return
  }
  set input [$inst findITerm A]
  if {![is_buffer $inst] || [$input getNet] eq "NULL" || ![is_constant [$input getNet]]} {
    error "scan_stitch: $port_name is driven by [$inst getName]"
  }
  set constant [$input getNet]
  $input disconnect
  $input connect $chain_net
  drop_if_unloaded $constant
}

proc scan_in_net {port_name} {
  set bterm [$::block findBTerm $port_name]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $::block [string map {[ _ ] ""} $port_name]]
    $bterm connect $port_net
  }
  set loads [$port_net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set output [[[lindex $loads 0] getInst] findITerm X]
    if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] == 1} {
      return [$output getNet]
    }
  }
  if {[llength $loads] > 0} {
    error "scan_stitch: $port_name already has loads"
  }
  set inner_net [odb::dbNet_create $::block "[string map {[ _ ] ""} $port_name]_chain"]
  new_port_buffer $bterm $port_net $inner_net
  return $inner_net
}

# STITCH
set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
set index 0
foreach chain $chains {
  set clock [dict get $domain [lindex $chain 0]]
  set previous [scan_in_net "scan_in\[$index\]"]
  set length 0.0
  set last_point [pin_center [$block findBTerm "scan_in\[$index\]"]]
  set names {}
  foreach inst $chain {
    if {[dict get $domain $inst] ne $clock} {
      error "scan_stitch: chain $index mixes clocks at [$inst getName]"
    }
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm Q] getNet]
    set point [flop_center $inst]
    set point [list [expr {[lindex $point 0] / 2}] [expr {[lindex $point 1] / 2}]]
    set length [expr {$length + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
    set last_point $point
    lappend names [string map {\\ ""} [$inst getName]]
  }
  connect_scan_out "scan_out\[$index\]" $previous

  puts $report [format "chain %d  %s  %d flops  %.0f um" $index $clock [llength $chain] [expr {$length / $dbu}]]
  foreach name $names {
    puts $report "  $name"
  }
  puts [format "scan_stitch: chain %d on %s, %d flops, %.0f um between flops" \
    $index $clock [llength $chain] [expr {$length / $dbu}]]
  incr index
}
close $report

# LEGALIZATION
# Only the new port buffers need sites. The flops keep theirs.
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUT_DB)
if {[info exists ::env(OUT_DEF)]} {
  write_def $::env(OUT_DEF)
}
