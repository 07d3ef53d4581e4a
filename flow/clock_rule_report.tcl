# CLOCK TREE BY LEVEL
# The trunk's cells with their masters and places, and the buffers of each clock network by kind
# and master, from a tree stage's database.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set report [open $::env(OUT_REPORT) w]
puts $report "trunk cells"
set trunk 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match clktrunk_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $report [format "%-32s %-14s %9.2f %9.2f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient]]
  incr trunk
}
if {$trunk == 0} {
  error "clock_rule_report: no trunk cell in $::env(IN_DB)"
}

# Every buffer that drives a clock net, by kind: trunk, padding or grown by the tree builder.
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_buf_} $master]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK" && ![regexp {^(clkbuf|clktrunk|clkpad)_} [$inst getName]]} {
    continue
  }
  switch -glob [$inst getName] {
    clktrunk_* { set kind trunk }
    clkpad_* { set kind padding }
    clkbuf_* { set kind builder }
    default { set kind other }
  }
  dict incr counts "$kind $master"
}
puts $report "\nclock buffers"
set total 0
foreach key [lsort [dict keys $counts]] {
  puts $report [format "%-24s %5d" $key [dict get $counts $key]]
  incr total [dict get $counts $key]
}
puts $report [format "%-24s %5d" all $total]
close $report
puts "clock_rule_report: $trunk trunk cells, $total clock buffers"
