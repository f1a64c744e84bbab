# A change names pins of cells that are already placed, spares and ties among them. Each edit records the
# nets whose pins it changes, which are the only nets routed again.
proc find_pin {name} {
  set slash [string last / $name]
  set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "change: no cell [string range $name 0 [expr {$slash - 1}]]" }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { error "change: no pin $name" }
  return $iterm
}
proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
}
# Spares, ties and their nets are dont_touch, which the database also holds against a change of
# connection, so each edit lifts it for its own step and sets it back.
proc edit {iterm net} {
  set inst [$iterm getInst]
  set held [list $inst [$inst isDoNotTouch]]
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL"} { lappend held $other [$other isDoNotTouch] }
  }
  foreach {object value} $held { $object setDoNotTouch 0 }
  if {$net eq "NULL"} { $iterm disconnect } else { $iterm connect $net }
  foreach {object value} $held { $object setDoNotTouch $value }
}
proc eco_disconnect {pin} {
  set iterm [find_pin $pin]
  touch [$iterm getNet]
  edit $iterm NULL
  puts "change: $pin disconnected"
}
proc eco_connect {pin net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { error "change: no net $net_name" }
  set iterm [find_pin $pin]
  touch [$iterm getNet]
  touch $net
  edit $iterm $net
  puts "change: $pin to $net_name"
}
proc eco_move_driver {from to} {
  set net [[find_pin $from] getNet]
  if {$net eq "NULL"} { error "change: $from drives nothing" }
  set name [$net getName]
  eco_disconnect $from
  eco_connect $to $name
}
