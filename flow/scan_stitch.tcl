source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# a chain starts at a port or at a cell's output pin, given as INSTANCE/PIN
proc chain_start {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    set port [$::block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block [string map {[ _ ] _} $name]_net]
      $port connect $net
    }
    return $net
  }
  output_net [$::block findInst [string range $name 0 $slash-1]] [string range $name $slash+1 end]
}

# and ends at a port or at a cell's input pin, which leaves the tie cell that held it in the netlist
proc chain_end {name net} {
  set slash [string last / $name]
  if {$slash < 0} {
    set end [$::block findBTerm $name]
  } else {
    set end [[$::block findInst [string range $name 0 $slash-1]] findITerm [string range $name $slash+1 end]]
  }
  set old [$end getNet]
  $end disconnect
  $end connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
    odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
    odb::dbNet_destroy $old
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# clock root of a flop, through buffers and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_slgcp_* $master]} {
      set input [expr {[string match sg13g2_slgcp_* $master] ? "CLK" : "A"}]
      set net [[$cell findITerm $input] getNet]
    } else {
      return [$net getName]
    }
  }
}

proc inverted_clock {name} {
  set driver [[$::block findNet $name] getFirstOutput]
  expr {$driver ne "NULL" && [string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]}
}

# serpentine order in bands of four rows, so neighbours in a chain are neighbours on the die
proc serpentine {insts} {
  set band [expr {4 * 3.78 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc place_beside {inst other} {
  lassign [$other getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# scan units
# A synchronizer's second stage follows its first, so that the first stage feeds nothing else.
set flops [lmap inst [$block getInsts] { expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set partners {}
foreach {first second} $::env(SCAN_PAIRS) {
  foreach inst $flops {
    set name [$inst getName]
    if {![string match $first $name]} continue
    set mate [string map [list [string trim $first *] [string trim $second *]] $name]
    dict set partners $name [$block findInst $mate]
  }
}
set seconds [lmap mate [dict values $partners] { $mate getName }]
set units {}
foreach inst [serpentine $flops] {
  set name [$inst getName]
  if {$name in $seconds} continue
  lappend units [expr {[dict exists $partners $name] ? [list $inst [dict get $partners $name]] : [list $inst]}]
}

# balance
# Each chain takes an equal share of this level's flops, cut from the serpentine order. A pair never
# straddles a cut: where only one place is left, the next single flop comes first.
set chains $::env(SCAN_CHAINS)
set count [llength $chains]
set total [llength $flops]
set shares {}
for {set k 0} {$k < $count} {incr k} {
  lappend shares [expr {$total / $count + ($k < $total % $count)}]
}
set pieces {}
set piece {}
set k 0
while {[llength $units]} {
  set room [expr {[lindex $shares $k] - [llength [concat {*}$piece]]}]
  if {$room == 0} {
    lappend pieces $piece
    set piece {}
    incr k
    continue
  }
  set pick 0
  if {$room == 1 && [llength [lindex $units 0]] == 2} {
    set pick [lsearch -exact [lmap unit $units { llength $unit }] 1]
  }
  lappend piece [lindex $units $pick]
  set units [lreplace $units $pick $pick]
}
lappend pieces $piece

# stitch
set report [open $::env(BUILD)/scan_chains.txt w]
set chains_done {}
foreach chain $chains piece $pieces {
  lassign $chain scan_in scan_out segment
  # The partition's segment opens the chain, straight from the scan input pad, so that no copy's scan input
  # is a crossing from another clock. Flops on an inverted clock follow, so that no chain ends on a
  # half-cycle path into its scan output. A flop on an inverted clock takes a lockup latch before it, as at
  # any other crossing, because the rising-edge flop ahead of it would otherwise replace its bit before the
  # falling edge takes it. It takes none after it: its half-cycle path into the next rising edge is already
  # one stage, and a latch there holds one more.
  set order {}
  if {$segment ne ""} { lappend order [list $segment] }
  set roots [lsort -unique [lmap unit $piece { clock_root [lindex $unit 0] }]]
  set inverted [lmap root $roots { expr {[inverted_clock $root] ? $root : [continue]} }]
  foreach root [concat $inverted [lmap root $roots { expr {$root in $inverted ? [continue] : $root} }]] {
    set group [concat {*}[lmap unit $piece { expr {[clock_root [lindex $unit 0]] eq $root ? $unit : [continue]} }]]
    lappend order $group
  }

  set source [chain_start $scan_in]
  set clock ""
  set root ""
  set previous ""
  set length 0
  set latches 0
  foreach group $order {
    foreach element $group {
      set inst [$block findInst [expr {$element eq $segment ? $segment : [$element getName]}]]
      set is_segment [expr {$element eq $segment}]
      set here [[[$inst findITerm [expr {$is_segment ? "clk" : "CLK"}]] getNet] getName]
      set here_root [expr {$is_segment ? $here : [clock_root $inst]}]
      set crossing [expr {$here_root ne $root || $is_segment || $previous eq $segment}]
      if {$clock ne "" && $crossing && !([inverted_clock $root] && ![inverted_clock $here_root])} {
        set label [llength $chains_done]_[incr latches]
        set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$label]
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie_$label]
        place_beside $latch [$block findInst $previous]
        place_beside $tie [$block findInst $previous]
        [$latch findITerm D] connect $source
        [$latch findITerm GATE_N] connect [$block findNet $clock]
        [$latch findITerm RESET_B] connect [output_net $tie L_HI]
        set source [output_net $latch Q]
        puts $report "  lockup [$latch getName] after $previous"
      }
      if {$is_segment} {
        [$inst findITerm scan_in] connect $source
        set source [output_net $inst scan_out]
        puts $report "  segment $segment"
      } else {
        [$inst findITerm SCD] connect $source
        set source [output_net $inst Q]
        incr length
      }
      set clock $here
      set root $here_root
      set previous [$inst getName]
    }
  }

  chain_end $scan_out $source
  puts $report "chain $scan_in $scan_out flops $length lockups $latches"
  lappend chains_done $scan_out
}
close $report

# supplies of the added cells
global_connect

write_db $::env(BUILD)/5_stitch.odb
write_def $::env(BUILD)/5_stitch.def
write_verilog $::env(BUILD)/5_stitch.v
