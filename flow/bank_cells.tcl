# SRAM BANKS
set bank_of_sram [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_(\w+)\.g_bank\[(\d)\]\.u_bank\.u_mem$} [string map {\\ ""} [$inst getName]] -> unit bank]} {
    set group [[ord::get_db_block] findGroup ${unit}_bank$bank]
    if {$group eq "NULL"} {
      error "bank_cells: no fence for [$inst getName]"
    }
    dict set bank_of_sram $inst $group
  }
}
if {[dict size $bank_of_sram] != 6} {
  error "bank_cells: found [dict size $bank_of_sram] SRAMs with a bank fence, not 6"
}

proc bank_of {inst} {
  if {[dict exists $::bank_of_sram $inst]} {
    return [dict get $::bank_of_sram $inst]
  }
  set group [$inst getGroup]
  if {$group ne "NULL" && [regexp {_bank\d$} [$group getName]]} {
    return $group
  }
  return ""
}

# FENCE ADOPTION
# The tree builder and the repairs cannot put cells into the exclusive bank
# fences, and the rest of each channel is blocked, so they place the drivers
# of the upper banks' registers and SRAM pins below the SRAM column. Every such
# net then climbs past the lower banks in the narrow strips beside the column.
# A buffer, inverter or tie cell whose loads all lie in one bank (its fence or
# its SRAM) joins that bank's fence at the middle of its loads, repeated
# upwards, so that fewer nets enter each channel.
proc adopt_bank_cells {} {
  set moved 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"
          || ![regexp {^sg13g2_(buf|inv|tie|dlygate)} [[$inst getMaster] getName]]} {
        continue
      }
      set target ""
      set x_sum 0
      set y_sum 0
      set loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$iterm getNet] getBTerms]] > 0} {
          set loads 0
          break
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load getInst] eq $inst} {
            continue
          }
          set group [bank_of [$load getInst]]
          if {$group eq "" || ($target ne "" && $group ne $target)} {
            set loads -1
            break
          }
          set target $group
          lassign [$load getAvgXY] found x y
          incr x_sum $x
          incr y_sum $y
          incr loads
        }
        if {$loads < 0} {
          break
        }
      }
      if {$loads <= 0} {
        continue
      }
      set fence [lindex [[$target getRegion] getBoundaries] 0]
      set master [$inst getMaster]
      set x [expr {max([$fence xMin], min($x_sum / $loads, [$fence xMax] - [$master getWidth]))}]
      set y [expr {max([$fence yMin], min($y_sum / $loads, [$fence yMax] - [$master getHeight]))}]
      $target addInst $inst
      $inst setLocation $x $y
      incr moved
      set changed 1
    }
  }
  return $moved
}

