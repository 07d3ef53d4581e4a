# INPUTS
read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# PLAN
# One row a via: net, cut layer, x, y, old via, new via and its rank, as flow/clock_vias.py
# wrote it.
set changes [dict create]
set metal1_patches [dict create]
set planned 0
set plan [open $::env(VIA_PLAN)]
foreach line [split [read $plan] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "net\t*" $line]} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 7} {
    error "clock_vias: unparsed plan line '$line'"
  }
  lassign $fields net_name cut x y old new rank
  set via [$tech findVia [expr {$new eq "patch" ? $old : $new}]]
  if {$via eq "NULL"} {
    error "clock_vias: no via of the technology for '$line'"
  }
  # A patch row puts back the Metal1 of a base via.
  if {$new eq "patch"} {
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getName] eq "Metal1"} {
        dict lappend metal1_patches $net_name [list [$box getTechLayer] $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    continue
  }
  dict lappend changes $net_name [list $x $y $old $new]
  incr planned
}
close $plan

# The wire of a net is read op by op and written again with the new vias. Junctions
# refer to the ids that the new wire gives its points and vias.
proc decode_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "clock_vias: [$net getName] has no wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    set id [$decoder getJunctionId]
    switch -- $op \
      $::odb::dbWireDecoder_PATH {
        lappend ops [list path [$decoder getLayer] [$decoder getWireType]]
      } $::odb::dbWireDecoder_JUNCTION {
        lappend ops [list junction [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      } $::odb::dbWireDecoder_SHORT {
        lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      } $::odb::dbWireDecoder_VWIRE {
        lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      } $::odb::dbWireDecoder_POINT {
        lappend ops [list point $id {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend ops [list point $id {*}[$decoder getPoint_ext]]
      } $::odb::dbWireDecoder_VIA {
        lappend ops [list via $id [$decoder getVia]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend ops [list techvia $id [$decoder getTechVia]]
      } $::odb::dbWireDecoder_RECT {
        lappend ops [list rect {*}[$decoder getRect]]
      } $::odb::dbWireDecoder_ITERM {
        lappend ops [list iterm [$decoder getITerm]]
      } $::odb::dbWireDecoder_BTERM {
        lappend ops [list bterm [$decoder getBTerm]]
      } $::odb::dbWireDecoder_RULE {
        lappend ops [list rule [$decoder getRule]]
      } default {
        error "clock_vias: [$net getName] has wire op $op, which is not rewritten"
      }
  }

  # a rule op follows the path that it belongs to
  set paths {}
  for {set index 0} {$index < [llength $ops]} {incr index} {
    set item [lindex $ops $index]
    set next [lindex $ops [expr {$index + 1}]]
    if {[lindex $item 0] in {path junction short vwire}} {
      if {[lindex $next 0] eq "rule"} {
        lappend item [lindex $next 1]
        incr index
      }
    } elseif {[lindex $item 0] eq "rule"} {
      error "clock_vias: [$net getName] has a rule that follows no path"
    }
    lappend paths $item
  }
  return $paths
}

proc encode_wire {net paths changes extra} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  set ids [dict create]
  set patches $extra
  set done 0
  set x 0
  set y 0
  foreach item $paths {
    switch -- [lindex $item 0] {
      path {
        lassign $item - layer type rule
        if {$rule ne ""} {
          $encoder newPath $layer $type $rule
        } else {
          $encoder newPath $layer $type
        }
      }
      junction {
        lassign $item - junction layer type rule
        if {$rule ne ""} {
          $encoder newPath [dict get $ids $junction] $type $rule
        } else {
          $encoder newPath [dict get $ids $junction] $type
        }
      }
      short {
        lassign $item - junction layer type rule
        if {$rule ne ""} {
          $encoder newPathShort [dict get $ids $junction] $layer $type $rule
        } else {
          $encoder newPathShort [dict get $ids $junction] $layer $type
        }
      }
      vwire {
        lassign $item - junction layer type rule
        if {$rule ne ""} {
          $encoder newPathVirtualWire [dict get $ids $junction] $layer $type $rule
        } else {
          $encoder newPathVirtualWire [dict get $ids $junction] $layer $type
        }
      }
      point {
        lassign $item - id x y extension
        if {$extension ne ""} {
          dict set ids $id [$encoder addPoint $x $y $extension]
        } else {
          dict set ids $id [$encoder addPoint $x $y]
        }
      }
      via {
        lassign $item - id via
        dict set ids $id [$encoder addVia $via]
      }
      techvia {
        lassign $item - id via
        foreach change $changes {
          lassign $change change_x change_y old new
          if {$change_x == $x && $change_y == $y && [$via getName] eq $old} {
            lappend patches {*}[old_metal $via [[[ord::get_db] getTech] findVia $new] $x $y]
            set via [[[ord::get_db] getTech] findVia $new]
            incr done
            break
          }
        }
        dict set ids $id [$encoder addTechVia $via]
      }
      rect {
        lassign $item - x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
      }
      iterm {
        $encoder addITerm [lindex $item 1]
      }
      bterm {
        $encoder addBTerm [lindex $item 1]
      }
    }
  }
  foreach patch $patches {
    lassign $patch layer x y x1 y1 x2 y2
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect $x1 $y1 $x2 $y2
  }
  $encoder end
  return $done
}

# The metal of a replaced via that the new via leaves open is kept as a patch, so that no
# wire or patch of the net ends short of it.
proc old_metal {old new x y} {
  set patches {}
  foreach box [$old getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set inside 0
    foreach other [$new getBoxes] {
      if {[[$other getTechLayer] getName] eq [$layer getName] && [$other xMin] <= [$box xMin] && [$other yMin] <= [$box yMin]
          && [$other xMax] >= [$box xMax] && [$other yMax] >= [$box yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend patches [list $layer $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $patches
}

# REWRITE
set done 0
set originals [dict create]
foreach net_name [lsort -unique [concat [dict keys $changes] [dict keys $metal1_patches]]] {
  set net_changes [expr {[dict exists $changes $net_name] ? [dict get $changes $net_name] : {}}]
  set extra [expr {[dict exists $metal1_patches $net_name] ? [dict get $metal1_patches $net_name] : {}}]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "clock_vias: no net $net_name"
  }
  if {[$net getSigType] ne "CLOCK"} {
    error "clock_vias: $net_name is not a clock net"
  }
  set paths [decode_wire $net]
  dict set originals $net_name $paths
  set count [encode_wire $net $paths $net_changes $extra]
  if {$count != [llength $net_changes]} {
    error "clock_vias: $net_name took $count of its [llength $net_changes] planned vias"
  }
  incr done $count
}

# ANTENNAS
# A second cut brings more metal around the via, which can take a net of a small clock buffer
# over its antenna ratio. Such a net gets its own wire back with every via single, and its
# vias leave the plan for the list of vias kept single.
set antenna_file $report_dir/clock_vias_antennas.rpt
set reverted {}
if {[check_antennas -report_file $antenna_file] > 0} {
  set report [open $antenna_file]
  set net_name ""
  foreach line [split [read $report] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net_name $name
    } elseif {[string match "*VIOLATED*" $line] && $net_name ni $reverted} {
      lappend reverted $net_name
    }
  }
  close $report
  if {[llength $reverted] == 0} {
    error "clock_vias: antenna violations in $antenna_file, but no violating net could be read"
  }
  foreach net_name $reverted {
    if {![dict exists $originals $net_name]} {
      error "clock_vias: $net_name breaks an antenna rule, but the stage did not change it"
    }
    set net [$block findNet $net_name]
    encode_wire $net [dict get $originals $net_name] {} {}
    incr done [expr {-[llength [expr {[dict exists $changes $net_name] ? [dict get $changes $net_name] : {}}]]}]
  }
  set remaining [check_antennas -report_file $antenna_file]
  if {$remaining > 0} {
    error "clock_vias: $remaining antenna violations after $reverted took their single vias back"
  }

  # The plan keeps the other nets' rows, and the reverted vias join the kept list.
  set plan [open $::env(VIA_PLAN)]
  set rows [split [string trimright [read $plan] "\n"] "\n"]
  close $plan
  set plan [open $::env(VIA_PLAN) w]
  set kept [open $::env(VIA_KEPT) a]
  foreach line $rows {
    set fields [split $line "\t"]
    if {[lindex $fields 0] in $reverted && ![string match "#*" $line]} {
      lassign $fields net_name cut x y old new rank
      if {$new ne "patch"} {
        puts $kept [join [list $net_name $cut $x $y $old "antenna ratio of the net with two cuts" 1] "\t"]
      }
      continue
    }
    puts $plan $line
  }
  close $plan
  close $kept
}
puts "clock_vias: $done of $planned planned vias take two cuts, [llength [concat {*}[dict values $metal1_patches]]] base Metal1 shapes put back"
puts "clock_vias: [llength $reverted] nets kept their single vias for their antenna ratio: $reverted"

# OUTPUTS
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
