read_db $::env(IN_DB)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps run north to south over the whole core and are the
# block's supply pins. TopMetal2 is left to the chip grid. There is no ring,
# because the chip grid lands on the straps directly.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 20.0
# Each stack from a rail to a strap is held to four cuts across. With stacks
# as wide as the strap, a gcell under a strap kept 5 of its 18 vertical
# tracks, and the global router overflowed there.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# SRAM GRIDS
# The SRAM supplies are Metal4 pins running north to south. Metal5 straps
# cross every one of them and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 16.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# The cells are not placed yet, so only the straps, rails and SRAM pins are checked here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(OUT_DB)
if {[info exists ::env(OUT_DEF)]} {
  write_def $::env(OUT_DEF)
}
