source flow/load.tcl

# scan twins
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
set enable [$port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $port connect $enable
}
# on a die the port is the bond side of its pad, so the flops take the pad's core side
foreach iterm [$enable getITerms] {
  set pad [$iterm getInst]
  if {[[$pad getMaster] isPad] && [$pad findITerm p2c] ne "NULL"} {
    set enable [[$pad findITerm p2c] getNet]
  }
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $twins $name]} continue
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $name]] [$inst getName]_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $enable
  set original [$inst getName]
  odb::dbInst_destroy $inst
  $twin rename $original
  incr swapped
}
puts "scan flops: $swapped"

# flops left without a twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master isSequential] && ![string match sg13g2_sdf* [$master getName]]} {
    puts "not on scan: [$inst getName] ([$master getName])"
  }
}

write_db $::env(BUILD)/2_scan.odb
write_def $::env(BUILD)/2_scan.def
