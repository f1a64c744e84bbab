source flow/load.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# clock roots
# Each clock leaves its pad, a test clock mux or a clock gate on a net that reaches clock pins.
proc clock_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ni $nets} { lappend nets $net }
    }
  }
  return $nets
}
proc pad_of {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} { return [$iterm getInst] }
  }
}
set clock_pad [pad_of clk]
set clock_root [[$clock_pad findITerm p2c] getNet]
lassign [[$clock_pad findITerm p2c] getAvgXY] found pad_x pad_y

# branches off the clock root
# The SRAMs take their clock about 1.1 ns ahead of the registers around them, since A_DIN holds about
# 1.05 ns and A_ADDR about 0.85 ns after the clock at the slow corner. The tree that reaches them from the
# clock pad is faster than the register tree by only about half of that, so the SRAMs get a branch of their
# own from the pad and the register tree starts behind a delay. The MBIST clock gate gets a branch too, since
# the tree builder leaves a gated net unbalanced.
proc branch {name pins} {
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -load_pins_on_diff_nets \
    -location [list [expr {$::pad_x / double($::micron) + 20}] [expr {$::pad_y / double($::micron)}]] \
    -buffer_name ${name}_root -net_name $name
  return [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pins] -filter "direction == output"]]]
}
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $::env(BLOCKS)} continue
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]]} { lappend macro_clocks [$inst getName]/[[$iterm getMTerm] getName] }
  }
}
set branches [list [branch macro_clock [get_pins $macro_clocks]]]
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} { lappend gates [$inst getName]/CLK }
}
if {[llength $gates]} { lappend branches [branch gate_clock [get_pins $gates]] }

# In test mode the record and SPI registers take the core clock through their test clock muxes. Each
# mux's core clock input gets a branch too, delayed below so that those registers come level with the
# rest while shifting.
set test_muxes {}
foreach net [clock_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_mux2* [[[$driver getInst] getMaster] getName]]} continue
  set mux [[$driver getInst] getName]
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $clock_root} { set core_input [[$iterm getMTerm] getName] }
  }
  set other [expr {$core_input eq "A1" ? "A0" : "A1"}]
  lappend test_muxes [list $mux/$core_input $mux/$other $mux/X]
  lappend branches [branch [string map {. _} $mux]_core [get_pins $mux/$core_input]]
}

# scan enable and resets
# Placement repair left the scan enable and the synchronized resets on chains of buffers and inverters,
# up to 26 deep for the enable and 40 for a reset (5.5 ns). Their repeaters are taken out and the tree
# builder gives each net a balanced tree with the clocks. A net with a load that sees it inverted keeps
# its repeaters.
proc strip_repeaters {root} {
  set repeaters {}
  set loads {}
  set front [list [list $root 0]]
  while {[llength $front]} {
    lassign [lindex $front 0] net inverted
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend repeaters $inst
        lappend front [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend repeaters $inst
        lappend front [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } else {
        if {$inverted} { return {} }
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root
  }
  foreach inst $repeaters {
    set output [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    odb::dbInst_destroy $inst
    if {![llength [$output getITerms]]} { odb::dbNet_destroy $output }
  }
  puts "[$root getName]: [llength $repeaters] repeaters taken out, [llength $loads] loads"
  return $root
}
proc reset_pins {net} {
  set count 0
  set front [list $net]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        # a spare buffer's output is open
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} { lappend front $out }
      } elseif {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        incr count
      }
    }
  }
  return $count
}
set scan_enable [[[pad_of scan_en] findITerm p2c] getNet]
set treed [list $scan_enable]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  if {[llength [$net getITerms]] > 1 && [reset_pins $net] > 500} { lappend treed $net }
}
set treed [lmap net $treed { strip_repeaters $net }]
set treed [lsearch -all -inline -not $treed {}]

# trees
# No tree waits for a later one to spare hold cells: hold is repaired below, and a later rec_clk tree
# would only lengthen the hold of the record inputs.
estimate_parasitics -placement
set clock_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -clk_nets [concat [lmap net [clock_nets] { $net getName }] [lmap net $treed { $net getName }]] \
  -buf_list $clock_cells -sink_clustering_size 8 -max_skew 0.15 -no_tree_balance

# Timing repair takes the enable and reset trees for data and strings their buffers into chains, so they
# are kept as built.
foreach root $treed {
  set front [list $root]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set_dont_touch [get_cells [$inst getName]]
      lappend front [[$inst findITerm X] getNet]
    }
  }
}

# The tree builder hangs each branch's root on a leaf of the register tree, so the roots go back to the pad.
# A leaf buffer that fed a root alone is then left without loads, and it goes, with any buffer above it that
# the same leaves empty.
foreach name $branches {
  set input [[$block findInst $name] findITerm A]
  set leaf [$input getNet]
  $input disconnect
  $input connect $clock_root
  puts "branch $name taken from [$leaf getName] to the clock pad"
  while {$leaf ne $clock_root && [llength [$leaf getITerms]] == 1 && ![llength [$leaf getBTerms]]} {
    set driver [lindex [$leaf getITerms] 0]
    set buffer [$driver getInst]
    if {![$driver isOutputSignal] || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
    set above [[$buffer findITerm A] getNet]
    puts "[$buffer getName] left without loads, removed"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
    set leaf $above
  }
}
estimate_parasitics -placement

# timing of the trees
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $line -> clock early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}
proc mean_arrival {pins} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin]
    if {$time ne ""} { lappend times $time }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock]} continue
  lappend registers $pin
}

# Delay cells go in front of the pins, each time the one from which the gap that the script measures can come
# nearest to zero with at most two more cells, the larger cell on a tie, by their delays at the slow corner with
# a light load, until no cell brings the gap nearer to zero. A buffer is the finest step. A choice by the gap
# that one cell leaves by itself can overshoot by half the largest cell.
proc delay_behind {pins name gap_script} {
  set cells {sg13g2_dlygate4sd3_1 0.69 sg13g2_dlygate4sd2_1 0.33 sg13g2_dlygate4sd1_1 0.21 sg13g2_buf_1 0.15}
  set more {0.0}
  foreach {- first} $cells {
    lappend more $first
    foreach {- second} $cells { lappend more [expr {$first + $second}] }
  }
  set index 0
  while {$index < 8} {
    set gap [uplevel 1 $gap_script]
    set cell ""
    set best [expr {abs($gap)}]
    foreach {candidate delay} $cells {
      set reach ""
      foreach sum $more {
        set left [expr {abs($gap - $delay - $sum)}]
        if {$reach eq "" || $left < $reach} { set reach $left }
      }
      if {$reach < $best - 0.001} {
        set cell $candidate
        set best $reach
      }
    }
    if {$cell eq ""} break
    insert_buffer -buffer_cell $cell -load_pins $pins -load_pins_on_diff_nets \
      -buffer_name ${name}_delay[incr index] -net_name ${name}_delay$index
    estimate_parasitics -placement
  }
  return $gap
}

# The registers that feed or read the SRAMs' pins, against which their advance counts.
set macro_registers {}
foreach pin $macro_clocks {
  set sram [file dirname $pin]
  set inputs [get_pins $sram/A_* -filter "direction == input && name !~ *CLK"]
  set outputs [get_pins $sram/A_* -filter "direction == output"]
  foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells] [get_fanout -from $outputs -endpoints_only -only_cells]] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin] && [get_full_name $clock_pin] ni $macro_registers} { lappend macro_registers [get_full_name $clock_pin] }
  }
}
set macro_registers [get_pins $macro_registers]
proc macro_advance {} { expr {[mean_arrival $::macro_registers] - [mean_arrival [get_pins $::macro_clocks]]} }

# register tree behind its delay
set advance 1.1
puts [format "before the delay: SRAMs %.3f ns ahead of their registers at slow" [macro_advance]]
set tree_root [get_pins clkbuf_0_[$clock_root getName]/A]
delay_behind $tree_root register_clock { expr {$advance - [macro_advance]} }
set register_mean [mean_arrival $registers]
puts [format "after the delay: SRAMs %.3f ns ahead, registers at %.3f ns at slow" [macro_advance] $register_mean]

# gated branch
# The gate's registers come level with the rest behind delay cells on the branch.
foreach gate $gates {
  set gated [get_fanout -from [get_pins [file dirname $gate]/GCLK] -endpoints_only]
  delay_behind [get_pins $gate] [string map {. _} [file dirname $gate]] { expr {$register_mean - [mean_arrival $gated]} }
  puts [format "%s: registers behind it %.3f ns against %.3f" $gate [mean_arrival $gated] $register_mean]
}

# test clock muxes
# The registers behind a mux see the core clock as late as its core input plus what the outside clock
# takes from the other input to them, which the functional mode times.
foreach entry $test_muxes {
  lassign $entry core outside output
  set behind [get_fanout -from [get_pins $output] -endpoints_only]
  set core [get_pins $core]
  set outside [get_pins $outside]
  delay_behind $core [string map {. _ / _} [get_full_name $core]] {
    expr {$register_mean - ([mean_arrival $behind] - [clock_arrival $outside]) - [clock_arrival $core]}
  }
  puts [format "%s: registers behind it %.3f ns against %.3f in test mode" [get_full_name $core] \
    [expr {[mean_arrival $behind] - [clock_arrival $outside] + [clock_arrival $core]}] $register_mean]
}

# small clocks
# The tree builder leaves a clock net of a few registers as it is, and sign-off wants a tree on each.
foreach net [clock_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
  if {[string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} continue
  if {[[[$driver getInst] getMaster] isPad]} continue
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -buffer_name clock_leaf -net_name clock_leaf
  puts "buffer on [$net getName], driven by [[$driver getInst] getName]"
}

detailed_placement
estimate_parasitics -placement
puts [format "legalized: SRAMs %.3f ns ahead, registers at %.3f ns at slow" [macro_advance] [mean_arrival $registers]]

# timing behind the tree
# Port budgets count from the registers' mean clock arrival once the tree stands, so the constraints are
# read again. Hold gets 0.1 ns of margin, which the SRAM inputs needed at sign-off on this kit.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 3
report_design_area

# supplies of the added cells
global_connect

write_db $::env(BUILD)/7_cts.odb
write_def $::env(BUILD)/7_cts.def
write_verilog $::env(BUILD)/7_cts.v
