# SPARE FABRIC QUERIES
# The spare gates and ties carry dont_touch, which keeps every repair off them.
# The spare flops can't, because a dont_touch flop stops the tree builder, so
# each stage takes a snapshot of the whole fabric and compares it after the
# tree and after each repair.
source [file join [file dirname [info script]] spare_mix.tcl]

proc spare_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match ${::spare_prefix}* $name]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set snapshot $name [list [[$inst getMaster] getName] [lsort -stride 2 $pins]]
  }
  return $snapshot
}

# Fails unless every spare of the snapshot stands with its master and nets, no
# instance of the prefix was added, and the gates still carry dont_touch.
proc spare_compare {before step} {
  set after [spare_snapshot]
  set changed {}
  dict for {name entry} $before {
    if {![dict exists $after $name]} {
      lappend changed "$name removed"
    } elseif {[dict get $after $name] ne $entry} {
      lappend changed "$name now [dict get $after $name]"
    }
  }
  dict for {name entry} $after {
    if {![dict exists $before $name]} {
      lappend changed "$name added"
    } elseif {[lindex $entry 0] ne $::spare_flop && ![[[ord::get_db_block] findInst $name] isDoNotTouch]} {
      lappend changed "$name lost dont_touch"
    }
  }
  if {[llength $changed] > 0} {
    error "spares: [llength $changed] spare cells changed $step, first: [lrange $changed 0 2]"
  }
  puts "spares: [dict size $after] spare cells unchanged $step"
}
