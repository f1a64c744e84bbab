# Each tie of a metal_tie wrapper gets a tie of the other kind, with its output open, placed on the same
# site for detailed placement to set beside it. A change of value moves the bit's net from one to the other
# on the metal and via layers alone.
proc opposite_ties {block placed} {
  set db [ord::get_db]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *.u_tie.g_*.u_cell $name]} continue
    set other [expr {[[$inst getMaster] getName] eq "sg13g2_tielo" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set opposite [odb::dbInst_create $block [$db findMaster $other] ${name}_opposite]
    if {$placed} {
      $opposite setLocation {*}[$inst getLocation]
      $opposite setPlacementStatus PLACED
    }
    $opposite setDoNotTouch 1
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
    }
    puts "metal tie $name ([[$inst getMaster] getName]) with $other beside it"
  }
}
