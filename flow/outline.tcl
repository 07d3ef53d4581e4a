# OUTLINE
# The base and both ECO revisions share the base outline. The compact derivative
# runs the same stages with OUTLINE=compact in the environment, which selects its
# outline, floorplan and spare fabric where a script differs between the two.
set outline [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "" ? $::env(OUTLINE) : "base"}]
if {$outline ni {base compact}} {
  error "outline: OUTLINE is '$outline', not base or compact"
}
