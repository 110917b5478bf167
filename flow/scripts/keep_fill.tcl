# A metal-only change keeps its start's filler cells.
# The change's edit takes the fill out and its route puts fill back in every
# free site, each of the regular threshold; where the start's final step had
# given a filler the low threshold beside a swapped cell (eco1's), the new
# fill differs from the start's on the threshold-voltage layers. Each filler
# of the routed database takes the master of the start's filler of the same
# name at the same place and orientation; a filler that the start lacks or
# holds elsewhere, or of another width, stops the script.
# FILL_START: the start's final database. FILL_DATABASE: the routed
# database, written back in place.
foreach name {FILL_START FILL_DATABASE} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "keep fill: $name is not a readable database"
  }
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(FILL_START)
set start_fill [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set start_fill [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

read_db $::env(FILL_DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set kept 0
set problems {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_fill $name]} {
    lappend problems "$name: no filler of that name in the start"
    continue
  }
  lassign [dict get $start_fill $name] start_master x y orient
  dict unset start_fill $name
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    lappend problems "$name: at [$inst getLocation] [$inst getOrient], in the start at $x $y $orient"
    continue
  }
  if {[$master getName] eq $start_master} {
    incr kept
    continue
  }
  set twin [$db findMaster $start_master]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
    lappend problems "$name: [$master getName] and the start's $start_master differ in width"
    continue
  }
  puts "filler $name: [$master getName] becomes $start_master, as in the start"
  $inst swapMaster $twin
  incr swapped
}
dict for {name value} $start_fill {
  lappend problems "$name: the start's filler ($value) is missing"
}
puts "fillers as in the start: $kept; given the start's master: $swapped; problems: [llength $problems]"
foreach problem [lrange $problems 0 19] {
  puts "problem: $problem"
}
if {[llength $problems]} {
  error "keep fill: the fill differs from the start's beyond a master"
}
write_db $::env(FILL_DATABASE)
