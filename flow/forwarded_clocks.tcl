# forwarded clocks before the tree
# Each clock forwarded on an output port reaches the board through its toggle register and pad. While the
# core clock is ideal the timer gives it no latency at all, so the arrival through that register and pad is
# set as its source latency. A latency can't differ by corner, so it is taken at the corner in
# latency_corner: slow for setup, fast for hold. After the tree the clocks are propagated instead.
if {![info exists latency_corner]} { set latency_corner slow }
foreach clock [get_clocks -quiet -filter "is_generated==1" *] {
  set port [get_property $clock sources]
  set pad [get_cells -filter "ref_name =~ sg13g2_IOPad*" -of_objects [get_nets -of_objects $port]]
  foreach {delay edge} {max -late min -early} {
    set path [find_timing_paths -through [get_pins [get_full_name $pad]/pad] -unconstrained -path_delay $delay -corner $latency_corner]
    set_clock_latency -source $edge [get_property $path arrival] $clock
    puts [format "forwarded clock %s %s latency %.3f at %s" [get_name $clock] [string trimleft $edge -] [get_property $path arrival] $latency_corner]
  }
}
