# INPUTS
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $::env(IN_DB)

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# FILL
# Decap cells are left out because they break rule M1.b of the kit's deck.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect

# CHECKS
check_placement -verbose -report_file_name $report_dir/finish_placement.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/finish_grid_$net.rpt
}

set antennas [check_antennas -report_file $report_dir/finish_antennas.rpt]
if {$antennas > 0} {
  error "finish: $antennas antenna violations"
}

set drc_file $report_dir/finish_drc.rpt
file delete $drc_file
drt::check_drc -output_file $drc_file
if {![file exists $drc_file]} {
  error "finish: the rule check wrote no report"
}
set drc_count 0
set report [open $drc_file]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr drc_count
  }
}
close $report
puts "finish: $antennas antenna violations, $drc_count rule violations"
if {$drc_count > 0} {
  error "finish: $drc_count rule violations after fill"
}

# OUTPUTS
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells $fillers $::env(OUT_NETLIST)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
