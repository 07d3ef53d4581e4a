# BAD INPUTS FOR THE SPARE CHECKS
# BAD=changed sizes one spare gate up, as a repair would, and the fabric
# comparison must stop on it. BAD=no_flops writes a copy of the database
# without its spare flops, on which the room check must fail.
read_db $::env(IN_DB)
source [file join [file dirname [info script]] spare_check.tcl]
set block [ord::get_db_block]

switch $::env(BAD) {
  changed {
    set before [spare_snapshot]
    set victim ""
    foreach inst [$block getInsts] {
      if {[string match ${spare_prefix}* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_inv_1"} {
        set victim $inst
        break
      }
    }
    if {$victim eq ""} {
      error "spare_bad: no spare inverter"
    }
    $victim setDoNotTouch 0
    $victim swapMaster [[ord::get_db] findMaster sg13g2_inv_2]
    if {![catch {spare_compare $before "after the resize"} message]} {
      error "spare_bad: the resized spare [$victim getName] was not caught"
    }
    puts "spare_bad: caught: $message"
  }
  no_flops {
    set dropped 0
    foreach inst [$block getInsts] {
      if {[string match ${spare_prefix}* [$inst getName]] && [[$inst getMaster] getName] eq $spare_flop} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
          }
        }
        odb::dbInst_destroy $inst
        incr dropped
      }
    }
    puts "spare_bad: $dropped spare flops removed"
    write_db $::env(OUT_DB)
  }
  default {
    error "spare_bad: unknown BAD '$::env(BAD)'"
  }
}
