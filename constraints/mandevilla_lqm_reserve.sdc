# GUARD LOOP RESERVE
# Read by placement on top of the functional SDC and never by sign-off. The functional ECO
# lengthens the attenuation state loop, so every path into its state registers (atten_state
# and its one-hot copy group_select) is bounded 2.2 ns inside the clk_core period. The bound
# replaces the period on those paths and keeps the clock uncertainty and setup time, so the
# repair aims 2.2 ns below the sign-off required time there and nowhere else. The flow takes
# it back with unset_path_exceptions -to $guard_endpoints before each timing report.
set guard_endpoints [get_pins -quiet {u_backoff.atten_state*/D u_backoff.group_select*/D}]
if {[llength $guard_endpoints] != 22} {
  error "reserve: [llength $guard_endpoints] guard loop endpoints found, 22 expected"
}
set_max_delay [expr {7.272 - 2.2}] -to $guard_endpoints
