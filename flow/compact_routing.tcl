# COMPACT ROUTING RESERVE
# Sourced after the base's layer adjustments. At the foot of each column of
# the compact outline about 300 nets cross the column's inner edge within
# 120 um, some 90% of the horizontal tracks, and the global route overflowed
# there by two to nine tracks through nine floorplans (run r27). The
# derivative keeps less reserve on Metal3, which no standard cell pin uses,
# and takes 0.1 on Metal4 and Metal5, the low end of the range that routed
# clean on the base.
source [file join [file dirname [info script]] outline.tcl]
if {$outline eq "compact"} {
  set_global_routing_layer_adjustment Metal3 0.4
  set_global_routing_layer_adjustment Metal4-Metal5 0.1
}
