set check "boundary timing"
set partitions $::env(PARTITIONS)
source [file join [file dirname [info script]] timing_setup.tcl]
if {$failures} { stop "$failures faults in loading $::env(DESIGN)" }

# setup at the slow corner and hold at the fast one
set checks {slow {setup max} fast {hold min}}
if {![dict exists $checks $corner]} { stop "no check is compared at the $corner corner" }
lassign [dict get $checks $corner] name delay
set limit 0.050

# the views' slacks, written by the session before this one
set reference {}
if {$partitions ne "views"} {
  if {![file exists $::env(VIEWS_SLACKS)]} { stop "$::env(VIEWS_SLACKS) is missing" }
  set file [open $::env(VIEWS_SLACKS)]
  foreach line [split [string trim [read $file]] \n] {
    if {[catch {llength $line} words] || $words != 7 || [lindex $line 1] ni {input output clock}} {
      stop "$::env(VIEWS_SLACKS) has a line that does not parse: $line"
    }
    dict set reference [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  if {![dict size $reference]} { stop "$::env(VIEWS_SLACKS) holds no pin" }
}

# worst path through each pin of each copy
# The arrival is read where the path meets the copy, at the view's pin or at the first or last cell of the
# netlist behind it. A clock pin starts the view's arcs but lies on no data path of the netlist, so it is
# named and not timed.
proc worst_through {copy pin direction} {
  set path [lindex [find_timing_paths -through $pin -path_delay $::delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { return {none - - - -} }
  set inside {}
  foreach point [get_property $path points] {
    if {[string match $copy/* [get_full_name [get_property $point pin]]]} {
      lappend inside [get_property $point arrival]
    }
  }
  set arrival [lindex $inside [expr {$direction eq "input" ? 0 : "end"}]]
  set last [lindex [get_property $path points] end]
  list [format %.3f [get_property $path slack]] [format %.3f $arrival] [format %.3f [get_property $last arrival]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set rows {}
dict for {block paths} $copies {
  foreach copy $paths {
    foreach pin [get_pins $copy/*] {
      set pin_name [get_full_name $pin]
      set direction [get_property $pin direction]
      if {$direction ni {input output}} continue
      if {$partitions eq "views"} {
        set clock [get_property $pin is_clock]
      } elseif {[dict exists $reference $pin_name]} {
        set clock [expr {[lindex [dict get $reference $pin_name] 0] eq "clock"}]
      } else {
        fail "$pin_name is not in $::env(VIEWS_SLACKS)"
        continue
      }
      if {$clock} {
        dict set rows $pin_name {clock none - - - -}
      } else {
        dict set rows $pin_name [list $direction {*}[worst_through $copy $pin $direction]]
      }
    }
  }
}
if {![dict size $rows]} { fail "no pin of a partition's copy is found" }

set file [open $::env(SLACKS) w]
dict for {pin row} $rows { puts $file [list $pin {*}$row] }
close $file
puts "[dict size $rows] pins written to $::env(SLACKS)"

# the netlists against the views
if {$partitions ne "views"} {
  foreach pin [dict keys $reference] {
    if {![dict exists $rows $pin]} { fail "$pin of the views is not in the netlists" }
  }
  set compared 0
  set clock_pins 0
  set untimed 0
  set bins {under_10 0 under_25 0 under_50 0 under_100 0 under_200 0 over_200 0}
  set over {}
  set differences {}
  dict for {pin row} $rows {
    set views [dict get $reference $pin]
    set flat_slack [lindex $row 1]
    set view_slack [lindex $views 1]
    if {[lindex $views 0] eq "clock"} {
      incr clock_pins
    } elseif {$flat_slack eq "none" && $view_slack eq "none"} {
      incr untimed
    } elseif {$flat_slack eq "none" || $view_slack eq "none"} {
      lappend over [list $pin $views $row -]
      fail "$pin is timed in only one of the views and the netlists"
    } else {
      incr compared
      set difference [expr {$view_slack - $flat_slack}]
      lappend differences $difference
      set picoseconds [expr {abs($difference) * 1000.0}]
      foreach bin [dict keys $bins] {
        if {$bin eq "over_200" || $picoseconds < [string range $bin 6 end]} {
          dict incr bins $bin
          break
        }
      }
      if {abs($difference) <= $limit} continue
      lappend over [list $pin $views $row [format %+.3f $difference]]
      # a view that promises more slack than the netlist gives would pass sign-off wrongly
      if {$difference > 0} {
        fail [format "the view promises %.3f ns more %s slack at %s than the netlist gives" $difference $name $pin]
      }
    }
  }

  set file [open $::env(DIFFERENCES) a]
  set optimistic [llength [lmap difference $differences { expr {$difference > 0 ? 1 : [continue]} }]]
  set median [expr {$compared ? [lindex [lsort -real $differences] [expr {$compared / 2}]] * 1000 : 0}]
  puts $file [format "%s %s %d pins, %d compared, %d untimed, %d clock, %d over %.0f ps, %d with more slack\
    in the views, median difference %+.0f ps, differences in ps %s" $mode $name [dict size $rows] $compared \
    $untimed $clock_pins [llength $over] [expr {$limit * 1000}] $optimistic $median $bins]
  foreach entry $over {
    lassign $entry pin views row difference
    lassign $views direction view_slack view_arrival view_end view_start view_endpoint
    lassign $row direction flat_slack flat_arrival flat_end flat_start flat_endpoint
    puts $file "  $mode $name $pin $direction views $view_slack netlists $flat_slack difference $difference"
    puts $file "    views: at the pin $view_arrival, at the end $view_end, from $view_start to $view_endpoint"
    puts $file "    netlists: at the pin $flat_arrival, at the end $flat_end, from $flat_start to $flat_endpoint"
  }
  close $file
}

if {$failures} {
  puts "boundary timing failed: $failures faults in $mode at $corner"
  exit 1
}
puts "boundary timing passed: $partitions in $mode at $corner"
