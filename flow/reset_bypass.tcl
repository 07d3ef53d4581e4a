# COMPACT RESET PATH
# In shift mode scan_mode takes the core reset from its pin, and in the compact outline that
# path runs through a chain of small buffers over the middle span to the synchronizer. With
# scan_mode held at 1, the buffer on the path with the most load for its drive goes up a size,
# one at a time, until the path keeps the given slack. The caller updates parasitics with
# update (empty where a SPEF is read). Returns the number of buffers sized.
proc size_reset_bypass {aim update} {
  set_case_analysis 1 [get_ports scan_mode]
  if {$update ne ""} {
    {*}$update
  }
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
  set resized 0
  for {set step 0} {$step < 20} {incr step} {
    set path [lindex [find_timing_paths -path_delay max -from [get_ports rst_core_n] -sort_by_slack] 0]
    if {$path eq "" || [get_property $path slack] >= $aim} {
      break
    }
    set worst ""
    set worst_load 0.0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set index [lsearch -exact $sizes [get_property $cell ref_name]]
      if {$index < 0 || $index == [llength $sizes] - 1} {
        continue
      }
      set load [expr {[get_property [get_nets -of_objects $pin] capacitance] / ($index + 1)}]
      if {$load > $worst_load} {
        set worst $cell
        set worst_load $load
        set next [lindex $sizes [expr {$index + 1}]]
      }
    }
    if {$worst eq ""} {
      break
    }
    replace_cell $worst $next
    if {$update ne ""} {
      {*}$update
    }
    incr resized
  }
  set ::reset_bypass_slack [get_property [lindex [find_timing_paths -path_delay max -from [get_ports rst_core_n]] 0] slack]
  set_case_analysis 0 [get_ports scan_mode]
  return $resized
}
