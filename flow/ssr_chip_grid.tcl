source flow/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# A ring on TopMetal1 and TopMetal2 takes the five VDD and five VSS pads. Metal5 runs along the rows
# mid-row, as in the partition, TopMetal1 crosses the rows, and TopMetal2 carries power only. Both rings
# and their gaps fit in the 19.7 um between the core and the pads' inner edge, or the outer one is dropped.
# The rings run along the die on TopMetal2, whose lines wider than 5.0 um need 5.0 um of space over a run of
# more than 50 um (TM2.bR), so the gap there is 5.0 um; TopMetal1, which runs up the sides, keeps 3.0 um.
define_pdn_grid -name core
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 6.0 -spacings {3.0 5.0} -core_offsets 2.0 \
  -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -spacing 14.12 -pitch 30.24 -offset 8.95 -snap_to_grid
# The TopMetal1 offset keeps every strap clear of the SRAMs' edges. Where a strap straddled one, the
# SRAM grid's via and the rails' via stack met under it and broke the TopVia1 rules.
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 60.0 -offset 9.44 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 60.0 -offset 25.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# memories
# Metal5 straps cross the SRAMs' upright Metal4 supply pins and join the core grid's TopMetal1 above them.
define_pdn_grid -macro -name memories -cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# partitions
# each copy brings its own grid with supply pins on TopMetal1, which the TopMetal2 straps reach by vias alone
define_pdn_grid -macro -name partitions -cells {ftl_ctrl} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# pad straps, north and south
# There the ring runs along the pads' supply buses, and the generator joins it to the pads only on the
# west and east sides. Each core supply pad on the north and south sides gets straps of its own: VDD on
# TopMetal2 from the pad's TopMetal2 pin onto the outer ring, VSS on TopMetal1 from the pad's bus, between
# the core's TopMetal1 straps and under the VDD ring, with vias onto the inner ring.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
proc pin_boxes {inst pin layer} {
  set boxes {}
  foreach mpin [[[$inst findITerm $pin] getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $layer} continue
      set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      [$inst getTransform] apply $rect
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}
proc net_boxes {layer type} {
  set boxes {}
  foreach name {VDD VSS} {
    foreach swire [[$::block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box getWireShapeType] ne $type} continue
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}
# a pin's part nearest the ring, since each supply pin also has a strip at the pad's bond edge
proc nearest {boxes y0 y1} {
  set best {}
  foreach box $boxes {
    set distance [expr {abs([lindex $box 1] + [lindex $box 3] - $y0 - $y1)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $box
      set best_distance $distance
    }
  }
  return $best
}
set rings [net_boxes TopMetal2 RING]
set stripes [net_boxes TopMetal1 STRIPE]
set ring_via ""
foreach via [$block getVias] {
  if {[string match via6_7_6000_6000_* [$via getName]]} { set ring_via $via }
}
if {$ring_via eq ""} { error "no TopMetal1 to TopMetal2 via of the ring's width" }
set strap_width [expr {6 * $micron}]
set clearance [expr {4 * $micron}]
set pad_straps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  if {[$inst getOrient] ni {R0 MX}} continue
  set north [expr {[$inst getOrient] eq "MX"}]
  set name [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
  foreach ring $rings {
    lassign $ring ring_net rx0 ry0 rx1 ry1
    if {$ring_net eq $name && (($north && $ry0 > [[$inst getBBox] yMin] - 40 * $micron) || (!$north && $ry1 < [[$inst getBBox] yMax] + 40 * $micron))} break
  }
  set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
  # The VDD pin is 65 um wide, and TopMetal2 wider than 30 um in both directions needs slits (Slt.c.TM2):
  # three straps of 17 um, 7 um apart, span the pin.
  if {$name eq "VDD"} {
    lassign [nearest [pin_boxes $inst vdd TopMetal2] $ry0 $ry1] x0 y0 x1 y1
    if {$north} { set y0 $ry0 } else { set y1 $ry1 }
    set finger [expr {17 * $micron}]
    set gap [expr {(($x1 - $x0) - 3 * $finger) / 2}]
    if {$gap < 5 * $micron} { error "VDD pad pin of [$inst getName] too narrow for three straps" }
    foreach i {0 1 2} {
      set fx [expr {$x0 + $i * ($finger + $gap)}]
      odb::dbSBox_create $swire [$tech findLayer TopMetal2] $fx $y0 [expr {$fx + $finger}] $y1 STRIPE
      incr pad_straps
    }
    continue
  }
  lassign [nearest [pin_boxes $inst vss TopMetal1] $ry0 $ry1] bx0 by0 bx1 by1
  set y0 [expr {$north ? $ry0 : $by0}]
  set y1 [expr {$north ? $by1 : $ry1}]
  set x [expr {$bx0 + 5 * $micron}]
  while {$x + $strap_width <= $bx1 - 5 * $micron} {
    set blocked 0
    foreach stripe $stripes {
      lassign $stripe - sx0 sy0 sx1 sy1
      if {$sx1 + $clearance > $x && $sx0 - $clearance < $x + $strap_width && $sy0 < $y1 && $sy1 > $y0} {
        set blocked 1
        set x [expr {$sx1 + $clearance}]
        break
      }
    }
    if {$blocked} continue
    odb::dbSBox_create $swire [$tech findLayer TopMetal1] $x $y0 [expr {$x + $strap_width}] $y1 STRIPE
    odb::dbSBox_create $swire $ring_via [expr {$x + $strap_width / 2}] [expr {($ry0 + $ry1) / 2}] STRIPE
    incr pad_straps
    set x [expr {$x + $strap_width + $clearance}]
  }
}
puts "pad straps on the north and south sides: $pad_straps"

write_db $::env(BUILD)/3_grid.odb
write_def $::env(BUILD)/3_grid.def
