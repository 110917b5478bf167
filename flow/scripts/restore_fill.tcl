# A metal-only change adds, moves and resizes no cell, but its route fills
# every free site again, and the new fill can split a gap other than its
# start's did. Every filler of the change's database gives way to its
# start's fill, the same cells by name, master, place and orientation, with
# their supply pins on the start's nets.
foreach name {FILL_START FILL_DATABASE} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "restore fill: $name is not a readable database"
  }
}

# the start's fill
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(FILL_START)
set start_fill {}
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set supplies {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend supplies [[$iterm getMTerm] getName] [$net getName]
    }
  }
  lappend start_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus] $supplies]
}

# the change's fill out
read_db $::env(FILL_DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

# the start's fill in
set restored 0
foreach filler $start_fill {
  lassign $filler name master_name x y orient status supplies
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "restore fill: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "restore fill: $name is taken by a cell that is not a filler"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  foreach {pin net_name} $supplies {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "restore fill: no net $net_name for $name/$pin"
    }
    [$inst findITerm $pin] connect $net
  }
  incr restored
}
puts "fillers removed: $removed; restored from the start: $restored"
write_db $::env(FILL_DATABASE)
