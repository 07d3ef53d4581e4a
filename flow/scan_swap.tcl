read_db $::env(IN_DB)

set db [ord::get_db]
set block [ord::get_db_block]

set scan_equivalent {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_flops [dict values $scan_equivalent]

# SCAN ENABLE
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan_swap: no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# SWAP
# The scan input of each new flop is tied to its own output until the chains
# are stitched after placement. That holds the flop in shift and gives its
# output the load it will carry in the chain.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name in $scan_flops} {
    continue
  }
  if {![dict exists $scan_equivalent $master_name]} {
    if {[regexp {^sg13g2_s?df} $master_name]} {
      error "scan_swap: no scan version of $master_name ([$inst getName])"
    }
    continue
  }

  set name [$inst getName]
  set group [$inst getGroup]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_equivalent $master_name]] $name]
  $scan_inst setOrient $orient
  $scan_inst setOrigin {*}$origin
  $scan_inst setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {![dict exists $connections Q]} {
    set q_net [odb::dbNet_create $block "[string map {\\ ""} $name]_scan_q"]
    [$scan_inst findITerm Q] connect $q_net
    dict set connections Q $q_net
  }
  [$scan_inst findITerm SCE] connect $scan_en
  [$scan_inst findITerm SCD] connect [dict get $connections Q]
  incr swapped
}

puts "scan_swap: $swapped flops replaced by scan flops"

write_db $::env(OUT_DB)
if {[info exists ::env(OUT_DEF)]} {
  write_def $::env(OUT_DEF)
}
