source flow/load.tcl

# partition pins' gates
# The abstract gives an input's gate from the layer where the wire inside the block first reaches it (from
# Metal3 for most pins on Metal2). The sign-off's antenna check counts that gate on every layer, and so
# judges the top's Metal2 at such a pin against it. Each such gate is entered for every layer as well, so
# that the router repairs and checks the top by the same reading. The database keeps the entries.
foreach name $::env(BLOCKS) {
  set master [[ord::get_db] findMaster $name]
  set file [open $::env(BUILD)/../$name/views/$name.lef]
  set pin ""
  set entered 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { set first 1 }
    if {$pin ne "" && $first && [regexp {^\s*ANTENNAGATEAREA\s+(\S+)\s+LAYER} $line -> area]} {
      [[$master findMTerm $pin] getDefaultAntennaModel] addGateAreaEntry $area NULL
      set first 0
      incr entered
    }
  }
  close $file
  puts "$name: $entered pin gates entered for every layer"
}

# outline
# The width follows from the 38 south pads on a 90 um pitch, two 180 um corners and 140 um a side for
# bond pads and the seal ring. The core starts 340 um inside the die edge. Its 454 rows (1,716 um) hold
# the band stack of about 1,655 um at 53 % utilization.
initialize_floorplan -site CoreSite -die_area {0 0 4060.00 2396.52} -core_area {340.32 340.20 3719.52 2056.32}

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# pad ring
# Each side lists its pads west to east or south to north. A port name stands for the pad that drives
# or reads it, and side_KIND_N for the Nth supply pad of that kind on the side.
set block [ord::get_db_block]
proc pad_of {side entry} {
  if {[regexp {^(iovdd|iovss|vdd|vss)_(\d+)$} $entry -> kind index]} {
    return [$::block findInst u_pad_${side}_${kind}_$index]
  }
  foreach iterm [[[$::block findBTerm $entry] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
  }
  error "no pad reads or drives $entry"
}

set sides {
  south {
    iovdd_0 vss_0 nand0_rb_n nand0_re_n nand0_ce_n[0] nand0_ce_n[1] nand0_cle nand0_ale nand0_we_n nand0_wp_n
    nand0_dq[0] nand0_dq[1] nand0_dq[2] nand0_dq[3] nand0_dq[4] nand0_dq[5] nand0_dq[6] nand0_dq[7]
    vdd_0 vss_1 nand1_rb_n nand1_re_n nand1_ce_n[0] nand1_ce_n[1] nand1_cle nand1_ale nand1_we_n nand1_wp_n
    nand1_dq[0] nand1_dq[1] nand1_dq[2] nand1_dq[3] nand1_dq[4] nand1_dq[5] nand1_dq[6] nand1_dq[7]
    vdd_1 iovss_0
  }
  north {
    iovdd_0 vss_0 rec_clk rec_valid rec_ready
    rec_data[7] rec_data[6] rec_data[5] rec_data[4] rec_data[3] rec_data[2] rec_data[1] rec_data[0]
    vdd_0 pb_data[7] pb_data[6] pb_data[5] pb_data[4] pb_data[3] pb_data[2] pb_data[1] pb_data[0]
    pb_last pb_valid pb_clk iovss_0
  }
  west {iovss_0 vss_0 clk rst_n vdd_0 spi_sck spi_cs_n spi_mosi spi_miso irq iovdd_0}
  east {
    iovss_0 vss_0 test_mode scan_en scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2]
    vdd_0 iovdd_0
  }
}

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site sg13g2_ioSite -offset 140
set rows {south IO_SOUTH north IO_NORTH west IO_WEST east IO_EAST}

# Pads sit at even spacing between the corners, each centred in its share of the side. The south side is
# full at 90 um, which leaves 10 um for a filler between neighbours.
set die [$block getDieArea]
set span(south) [expr {[$die dx] / 1000.0 - 2 * 320}]
set span(north) $span(south)
set span(west) [expr {[$die dy] / 1000.0 - 2 * 320}]
set span(east) $span(west)
dict for {side entries} $sides {
  set pitch [expr {$span($side) / [llength $entries]}]
  set index 0
  foreach entry $entries {
    set pad [pad_of $side $entry]
    set start [expr {round(320 + $pitch * $index + ($pitch - 80) / 2)}]
    place_pad -row [dict get $rows $side] -location $start [$pad getName]
    incr index
  }
}
place_corners sg13g2_Corner
place_io_fill -row IO_NORTH sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_SOUTH sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_WEST sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_EAST sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200

# The pads' supply pins join the chip's supply nets before the ring is joined by abutment, which would
# otherwise give each supply bus a net of its own, apart from the core grid.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} u_pad_*
remove_io_rows

# port pins
# Each port gets one pin, on its pad's TopMetal1 pin under the bond pad, so that no signal port stands on
# TopMetal2. The bond pads themselves are the kit's TopMetal2 squares.
set pin_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
  foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
  set pad [pad_of - [$bterm getName]]
  foreach mpin [[[$pad findITerm pad] getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne $pin_layer} continue
      set transform [$pad getTransform]
      set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      $transform apply $rect
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $pin_layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      $pin setPlacementStatus FIRM
    }
  }
  if {[llength [$bterm getBPins]] != 1} { error "port [$bterm getName] has [llength [$bterm getBPins]] pins" }
}

# macros and partitions
# Bands from north to south: row A (map tables, pins south), band T (table engine), row B (state tables,
# pins north, with u_ftl0 west and u_ftl2 east of them), band D (u_ftl1), row C (page buffers, pins south)
# and band S. Band T is measured between the macro edges, so it holds both rows' 40 um pin-edge halos.
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($micron)}]
set right [expr {[$core xMax] / double($micron)}]
set bottom [expr {[$core yMin] / double($micron)}]
set top [expr {[$core yMax] / double($micron)}]
set halo 40.0
set band_t 200.0
set band_d 330.0

proc find_block {name} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && ([$inst getName] eq $name || [string match $name.* [$inst getName]])} { return $inst }
  }
  error "no macro or partition named $name"
}
proc size_of {name} {
  set master [[find_block $name] getMaster]
  list [expr {[$master getWidth] / double($::micron)}] [expr {[$master getHeight] / double($::micron)}]
}
proc put {name x y orient} {
  set inst [find_block $name]
  set x [expr {$::left + floor(($x - $::left) / 0.48) * 0.48}]
  set y [expr {$::bottom + floor(($y - $::bottom) / 3.78) * 3.78}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::micron)}] [expr {round($y * $::micron)}]
  $inst setPlacementStatus FIRM
  puts [format "%-10s %8.2f %8.2f %s" $name $x $y $orient]
}
proc keep_out {x0 y0 x1 y1} {
  odb::dbBlockage_create $::block [expr {round($x0 * $::micron)}] [expr {round($y0 * $::micron)}] \
    [expr {round($x1 * $::micron)}] [expr {round($y1 * $::micron)}]
}

# A row of four macros flush with both core edges, with equal channels between them. The channels carry
# the north pads' nets through row A and the page-buffer nets through row C, so only buffers may stand in
# them (a soft blockage).
proc macro_row {names y orient} {
  lassign [size_of [lindex $names 0]] width height
  set gap [expr {($::right - $::left - 4 * $width) / 3}]
  set index 0
  foreach name $names {
    set x [expr {$::left + $index * ($width + $gap)}]
    put $name $x $y $orient
    if {$index > 0} {
      set channel [keep_out [expr {$x - $gap}] $y $x [expr {$y + $height}]]
      $channel setSoft
    }
    incr index
  }
}

lassign [size_of u_map0] wide tall
set row_a [expr {$top - $tall}]
macro_row {u_map0 u_map1 u_map2 u_map3} $row_a R0

set row_b [expr {$row_a - $band_t - $tall}]
set middle [expr {($left + $right) / 2}]
put u_state0 [expr {$middle - 40 - $wide}] $row_b MX
put u_state1 [expr {$middle + 40}] $row_b MX

# The 80 um channel between the state macros carries u_ftl1's table nets up to band T, so it is kept for
# buffers like the channels of rows A and C.
set channel [keep_out [expr {$middle - 40}] $row_b [expr {$middle + 40}] [expr {$row_b + $tall}]]
$channel setSoft

lassign [size_of u_ftl0] ftl_wide ftl_tall
set ftl_y [expr {$row_b + ($tall - $ftl_tall) / 2}]
set west_gap [expr {$middle - 40 - $wide - $left}]
put u_ftl0 [expr {$left + ($west_gap - $ftl_wide) / 2}] $ftl_y R0
put u_ftl2 [expr {$middle + 40 + $wide + ($west_gap - $ftl_wide) / 2}] $ftl_y R0
put u_ftl1 [expr {$middle - $ftl_wide / 2}] [expr {$row_b - $band_d + ($band_d - $ftl_tall) / 2}] R0

lassign [size_of u_pbuf0a] short_wide short_tall
set row_c [expr {$row_b - $band_d - $short_tall}]
macro_row {u_pbuf0a u_pbuf0b u_pbuf1a u_pbuf1b} $row_c R0

# pin-edge keep-outs
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match u_ftl* [$inst getName]]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($micron)}]
  set x1 [expr {[$box xMax] / double($micron)}]
  if {[$inst getOrient] eq "MX"} {
    set y0 [expr {[$box yMax] / double($micron)}]
    keep_out $x0 $y0 $x1 [expr {$y0 + $halo}]
  } else {
    set y1 [expr {[$box yMin] / double($micron)}]
    keep_out $x0 [expr {$y1 - $halo}] $x1 $y1
  }
}

# partition pin edges
# Each partition brings about 175 pins out on its south edge, 120 on its west edge and 80 on its north
# edge, and its abstract blocks every routing layer. The first global route overflowed along those edges,
# so the 50 um above and below each copy, reaching 50 um past its ends, and 20 um west of it stay free of
# logic. Only buffers may stand there, as in the channels.
set clear 50.0
set west_clear 20.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(BLOCKS)} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($micron)}]
  set x1 [expr {[$box xMax] / double($micron)}]
  set y0 [expr {[$box yMin] / double($micron)}]
  set y1 [expr {[$box yMax] / double($micron)}]
  set strip_west [expr {max($x0 - $clear, $left)}]
  set strip_east [expr {min($x1 + $clear, $right)}]
  foreach area [list [list $strip_west $y1 $strip_east [expr {$y1 + $clear}]] \
      [list $strip_west [expr {$y0 - $clear}] $strip_east $y0] \
      [list [expr {$x0 - $west_clear}] $y0 $x0 $y1]] {
    [keep_out {*}$area] setSoft
  }
}
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

write_db $::env(BUILD)/1_floorplan.odb
write_def $::env(BUILD)/1_floorplan.def
