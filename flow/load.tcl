set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(THREADS)

# corners
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
set suffixes {
  slow {1p08V_125C 1p08V_125C 1p08V_3p0V_125C}
  typ {1p20V_25C 1p20V_25C 1p2V_3p3V_25C}
  fast {1p32V_m40C 1p32V_m55C 1p32V_3p6V_m40C}
}
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $suffixes $corner] cells memories pads
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_$cells.lib
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_${corner}_$memories.lib
  }
  if {$::env(PADS)} {
    read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_io_${corner}_$pads.lib
  }
  foreach block $::env(BLOCKS) {
    read_liberty -corner $corner $::env(BUILD)/../$block/views/${block}_$corner.lib
  }
}

# design
# The flow platform's LEF views of the kit are read, as sign-off reads them. The kit's own technology LEF
# names a TopVia1 rule that those views lack, so a DEF written with it can't be read there.
if {$::env(FROM) eq ""} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $::env(MACROS) { read_lef $platform/lef/$macro.lef }
  if {$::env(PADS)} {
    read_lef $platform/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
  }
  foreach block $::env(BLOCKS) { read_lef $::env(BUILD)/../$block/views/$block.lef }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
} else {
  read_db $::env(BUILD)/$::env(FROM).odb
}
# constraints, with what they failed to match kept for check_design.tcl
with_output_to_variable sdc_messages { read_sdc $::env(SDC) }
puts -nonewline $sdc_messages
source $platform/setRC.tcl

# via resistance
# The platform's RC settings give each via a tenth of its cut resistance, for the estimates and in the
# database, where extraction reads it. The technology LEF's own values are set back, as sign-off extracts
# with them: one long net with many vias read 1.7 kOhm here against sign-off's 4.0 kOhm, and failed its
# slew limit there alone.
set layer ""
set file [open $platform/lef/sg13g2_tech.lef]
foreach line [split [read $file] \n] {
  if {[regexp {^LAYER (\S+)} $line -> name]} { set layer $name; set cut 0 }
  if {$layer ne "" && [regexp {^\s+TYPE\s+CUT\s*;} $line]} { set cut 1 }
  if {$layer ne "" && $cut && [regexp {^\s+RESISTANCE\s+([0-9.Ee+-]+)\s*;} $line -> ohms]} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
  if {[regexp {^END } $line]} { set layer "" }
}
close $file
if {$::env(FROM) ne ""} { set_routing_layers -signal $::env(SIGNAL_LAYERS) }
