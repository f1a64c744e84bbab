lassign $argv top out sdc
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 8

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro [expr {[info exists ::env(MACRO_NAMES)] ? $::env(MACRO_NAMES) : ""}] {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# pads and special cells stay out of mapped logic
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_antennanp}

# the three copies and triplicated registers must stay apart
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set boxes {}
foreach box [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}] {
  lappend boxes -blackbox $box
  foreach corner_lib [glob -nocomplain $out/../../$box/views/${box}_slow.lib] { read_liberty $corner_lib }
}
read_rtl -top $top {*}$boxes {*}$sources
link_design $top

# pads stay even where the core reads nothing yet, as for the scan inputs before stitching
set pads [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_IOPad*" *]
if {[llength $pads]} { set_dont_touch $pads }

# the metal revision's tie cells stay one a bit, as the RTL instantiates them
set ties [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_tie*" *]
if {[llength $ties]} { set_dont_touch $ties }
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
write_verilog $out/synth.v
report_cell_usage
report_design_area
report_wns
report_tns
