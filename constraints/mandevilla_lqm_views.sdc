# The Liberty views are written from this file, which is the functional SDC
# without its set_driving_cell lines. A timing model writer can count a port's
# driving cell into every arc of that port, clock ports included, and the chip
# then adds its own drivers on top, so hold at the chip would read better than
# in flat timing. The router in use writes the same models with and without
# those lines, but the views must not depend on that. Every clock, budget and
# exception still comes from the functional SDC, which is read line by line.
set functional_sdc [file join [file dirname [info script]] mandevilla_lqm_func.sdc]
set sdc_file [open $functional_sdc]
set sdc_lines [split [read $sdc_file] "\n"]
close $sdc_file

set view_lines [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell\s}]
if {[llength $view_lines] == [llength $sdc_lines]} {
  error "views: $functional_sdc has no set_driving_cell line to leave out"
}
if {[lsearch -regexp $view_lines {set_driving_cell}] >= 0} {
  error "views: a set_driving_cell in $functional_sdc is not on a line of its own"
}
uplevel #0 [join $view_lines "\n"]
