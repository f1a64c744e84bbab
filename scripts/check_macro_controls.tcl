set check "macro controls"
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_count 10
set table_macros {u_map0 u_map1 u_map2 u_map3 u_state0 u_state1}
set engine u_tables
set write_pins {A_WEN A_ADDR[*] A_DIN[*]}

set failures 0
proc fail {text} {
  puts "$::check failed: $text"
  incr ::failures
}
proc stop {text} {
  puts "$::check failed: $text"
  exit 1
}

# Each command runs with its messages captured, and an error or warning among them fails the check.
proc load {subject command} {
  sta::redirect_string_begin
  set status [catch $command result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$status} { stop "$subject: $result" }
  foreach line [split $messages \n] {
    if {[regexp -nocase {warning|error} $line]} { fail "$subject: $line" }
  }
  return $result
}

# libraries and netlist
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $::env(MACROS) {
  lappend libraries $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
if {$::env(PADS)} {
  lappend libraries $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
}
foreach block $::env(BLOCKS) {
  lappend libraries $::env(BUILD)/../$block/views/${block}_slow.lib
}
foreach file [list {*}$libraries $::env(NETLIST)] {
  if {![file exists $file]} { stop "$file is missing" }
  load $file [list [expr {[string match *.lib $file] ? "read_liberty" : "read_verilog"}] $file]
}
if {[load "link" [list link_design $::env(DESIGN)]] ne "1"} { stop "$::env(DESIGN) does not link" }
if {$failures} { stop "$failures faults in loading $::env(DESIGN)" }

# An instance without a library cell would hide its connections from the walk.
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} { fail "[get_full_name $inst] ([get_property $inst ref_name]) has no library cell" }
}
if {$failures} { stop "$failures instances cannot be followed" }

# library facts of each cell, from its timing arcs
# Outputs of clock-to-output and latch arcs are register outputs, the pins of set/clear arcs are the
# asynchronous pins and the other pins checked against a clock are the data pins.
proc facts {cell} {
  set name [$cell name]
  if {[info exists ::facts($name)]} { return $::facts($name) }
  set through {}
  set outputs {}
  set async {}
  set clocks {}
  set checked {}
  foreach arcs [$cell timing_arc_sets] {
    set from [$arcs from]
    if {$from eq "NULL"} continue
    set from [$from name]
    set to [[$arcs to] name]
    switch -- [$arcs role] {
      "combinational" - "tristate enable" - "tristate disable" {
        dict lappend through $to $from
      }
      "Reg Clk to Q" - "Latch En to Q" - "Latch D to Q" {
        if {$to ni $outputs} { lappend outputs $to }
      }
      "Reg Set/Clr" {
        set edges [lsort -unique [lmap arc [$arcs timing_arcs] { $arc from_edge_name }]]
        switch -- $edges {
          fall { dict set async $from 1 }
          rise { dict set async $from 0 }
          default { stop "$name/$from sets or clears on edges $edges" }
        }
      }
      "setup" - "hold" {
        if {$from ni $clocks} { lappend clocks $from }
        if {$to ni $checked} { lappend checked $to }
      }
    }
  }
  set data [lmap pin $checked { expr {[dict exists $async $pin] ? [continue] : $pin} }]
  set constants {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port function] in {0 1}} { dict set constants [$port name] [$port function] }
  }
  $ports finish
  set ::facts($name) [dict create through $through outputs $outputs async $async clocks $clocks data $data \
    constants $constants buffer [$cell is_buffer] inverter [$cell is_inverter]]
}

proc drivers {net} {
  set pins [sta::net_driver_pins $net]
  if {![llength $pins]} { fail "[get_full_name $net] has no driver" }
  return $pins
}

# the constant on a net, through buffers and inverters from a tie cell, or "" for none
proc constant {net} {
  set pins [sta::net_driver_pins $net]
  if {[llength $pins] != 1} { return "" }
  set pin [lindex $pins 0]
  if {[$pin is_top_level_port]} { return "" }
  set inst [$pin instance]
  set cell [facts [$inst liberty_cell]]
  set port [$pin port_name]
  if {[dict exists $cell constants $port]} { return [dict get $cell constants $port] }
  if {![dict get $cell buffer] && ![dict get $cell inverter]} { return "" }
  set input [$inst find_pin [lindex [dict get $cell through $port] 0]]
  set value [constant [$input net]]
  if {$value eq "" || [dict get $cell buffer]} { return $value }
  expr {!$value}
}

# Registers and input ports behind a net through combinational cells alone, as {register NAME} and
# {port NAME}. With async set, a register is passed through its set and clear pins as well, which finds
# the ports that reach it through any register.
proc sources {net {async 0}} {
  set key "$async [get_full_name $net]"
  if {[info exists ::sources($key)]} {
    if {$::sources($key) eq "walking"} { stop "combinational loop through [get_full_name $net]" }
    return $::sources($key)
  }
  set ::sources($key) walking
  set found {}
  foreach pin [drivers $net] {
    if {[$pin is_top_level_port]} {
      dict set found [list port [get_full_name $pin]] 1
      continue
    }
    set inst [$pin instance]
    set cell [facts [$inst liberty_cell]]
    set port [$pin port_name]
    if {[dict exists $cell constants $port]} {
      continue
    } elseif {$port in [dict get $cell outputs]} {
      set name [get_full_name $inst]
      set ::register($name) $inst
      if {!$async} {
        dict set found [list register $name] 1
        continue
      }
      set inputs [dict keys [dict get $cell async]]
    } elseif {[dict exists $cell through $port]} {
      set inputs [dict get $cell through $port]
    } else {
      fail "[get_full_name $pin] is neither a register output nor reached through any arc of [$inst cell_name]"
      continue
    }
    foreach input [lsort -unique $inputs] {
      set input_net [[$inst find_pin $input] net]
      if {$input_net eq "NULL"} continue
      foreach source [sources $input_net $async] { dict set found $source 1 }
    }
  }
  set ::sources($key) [dict keys $found]
}

# asynchronous pins of a register that no constant holds inactive, with what drives each
proc unheld {name} {
  set inst $::register($name)
  set faults {}
  dict for {port inactive} [dict get [facts [$inst liberty_cell]] async] {
    set net [[$inst find_pin $port] net]
    if {$net eq "NULL"} {
      dict set faults $port "open"
      continue
    }
    set value [constant $net]
    if {$value eq $inactive} continue
    if {$value ne ""} {
      dict set faults $port "tied to its active level $value"
      continue
    }
    set ports [lsort [lmap source [sources $net 1] { lindex $source 1 }]]
    dict set faults $port [expr {[llength $ports] ? "from [join $ports {, }]" : "from no input port"}]
  }
  return $faults
}

proc register_count {sources} {
  llength [lmap source $sources { expr {[lindex $source 0] eq "register" ? 1 : [continue]} }]
}

# the macros
set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
set macros [lmap inst $macros { expr {[get_property $inst ref_name] in $::env(MACROS) ? $inst : [continue]} }]
if {[llength $macros] != $macro_count} { stop "[llength $macros] SRAM macros found, $macro_count expected" }

# rule 1, every register that drives a macro input
set examined 0
set clock_pins 0
set tied 0
set reaches {}
foreach macro $macros {
  set cell [facts [$macro liberty_cell]]
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set port [$pin port_name]
    set pin_name [get_full_name $pin]
    if {$port in [dict get $cell clocks]} {
      incr clock_pins
      continue
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      fail "rule 1: $pin_name is open"
      continue
    }
    if {[constant $net] ne ""} {
      incr tied
      continue
    }
    incr examined
    set found [sources $net]
    if {![register_count $found]} { fail "rule 1: no register reaches $pin_name" }
    foreach source $found {
      lassign $source kind name
      if {$kind eq "port"} {
        fail "rule 1: input port $name reaches $pin_name through combinational cells alone"
      } elseif {[get_property $::register($name) ref_name] in $::env(BLOCKS)} {
        fail "rule 1: an output of $name reaches $pin_name, and the partition's view does not show its registers"
      } else {
        dict lappend reaches $name $pin_name
      }
    }
  }
}
puts "rule 1: $macro_count macros, $examined input pins examined ($clock_pins clock pins and $tied pins tied to a\
  constant left out), [dict size $reaches] registers examined"
if {!$examined || [dict size $reaches] < $examined / 4} {
  fail "rule 1: [dict size $reaches] registers for $examined macro pins is too few to be the macros' input registers"
}

set violators 0
dict for {name pins} $reaches {
  set more [expr {[llength $pins] > 1 ? " and [expr {[llength $pins] - 1}] more pins" : ""}]
  dict for {port driver} [unheld $name] {
    incr violators
    puts "rule 1: $name $port reaches [lindex $pins 0]$more, $driver"
  }
}
if {$violators} { fail "rule 1: $violators asynchronous pins of macro input registers are not held inactive" }

# rule 2, the table engine's registers behind the wrappers' write path
set examined 0
set wrappers {}
set outside {}
set writers {}
foreach prefix $table_macros {
  set macro [lmap inst $macros { expr {[string match $prefix\[./\]* [get_full_name $inst]] ? $inst : [continue]} }]
  if {[llength $macro] != 1} {
    fail "rule 2: [llength $macro] macros in $prefix"
    continue
  }
  foreach pattern $write_pins {
    set pins [get_pins -quiet -of_objects $macro -filter "lib_pin_name =~ $pattern"]
    if {![llength $pins]} { fail "rule 2: no pin $pattern on [get_full_name $macro]" }
    foreach pin $pins {
      incr examined
      set pin_name [get_full_name $pin]
      set net [$pin net]
      set found [expr {$net eq "NULL" ? {} : [sources $net]}]
      if {![register_count $found]} {
        fail "rule 2: no wrapper register drives $pin_name"
        continue
      }
      set engine_found 0
      foreach source $found {
        lassign $source kind wrapper
        if {$kind ne "register"} continue
        set inst $::register($wrapper)
        if {[get_property $inst ref_name] in $::env(BLOCKS)} {
          fail "rule 2: $pin_name is reached from partition $wrapper, not from a wrapper register"
          continue
        }
        dict set wrappers $wrapper 1
        foreach port [dict get [facts [$inst liberty_cell]] data] {
          set data_net [[$inst find_pin $port] net]
          if {$data_net eq "NULL"} continue
          foreach behind [sources $data_net] {
            lassign $behind kind name
            if {$kind eq "register" && [string match $engine\[./\]* $name]} {
              incr engine_found
              dict lappend writers $name $pin_name
            } else {
              dict set outside $behind 1
            }
          }
        }
      }
      if {!$engine_found} { fail "rule 2: no register of $engine reaches the wrapper register behind $pin_name" }
    }
  }
}
set outside_registers [register_count [dict keys $outside]]
puts "rule 2: [llength $table_macros] table macros, $examined write-path pins examined, [dict size $wrappers]\
  wrapper registers, [dict size $writers] registers of $engine examined, $outside_registers registers and\
  [expr {[dict size $outside] - $outside_registers}] input ports outside $engine reach the same wrapper\
  registers (reads only, not judged)"

set violators 0
dict for {name pins} $writers {
  set pins [lsort -unique $pins]
  set more [expr {[llength $pins] > 1 ? " and [expr {[llength $pins] - 1}] more pins" : ""}]
  dict for {port driver} [unheld $name] {
    incr violators
    puts "rule 2: $name $port reaches the wrapper register behind [lindex $pins 0]$more, $driver"
  }
}
if {$violators} { fail "rule 2: $violators asynchronous pins of write-stage registers are not held inactive" }

if {$failures} {
  puts "macro controls failed: $failures faults in [file tail $::env(NETLIST)]"
  exit 1
}
puts "macro controls passed: [file tail $::env(NETLIST)]"
