source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco.tcl]

read_db $::env(ECO_BASE)/6_final.odb
set block [ord::get_db_block]
eco_unclash_names $block
remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

set free [eco_free_spares $block]
dict for {master entries} $free {
  puts "free spares: [llength $entries] $master"
}
source [file join [file dirname [info script]] eco2_logic.tcl]

# gates onto spares
eco_place_near $block $new_insts
lassign [eco_use_spares $block $new_insts free] used touched
set touched [dict merge $touched $spare_nets]
foreach flop $flops {
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach flop [dict values $data_flops] {
  set net [[$flop findITerm D] getNet]
  dict set touched [$net getName] $net
}

set kinds [dict create]
foreach spare [concat $used $flops] {
  dict incr kinds [[$spare getMaster] getName]
}
dict for {master count} $kinds {
  puts "spares used: $count $master"
}

# No cell of the start may be added, removed, moved, resized or swapped.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      incr changed
    }
    dict unset before $name
  } else {
    utl::error ECO 42 "cell $name is new"
  }
}
if {$changed || [dict size $before] != 0} {
  utl::error ECO 43 "$changed cells changed and [dict size $before] names left the start"
}
puts "cells added 0, removed 0, moved 0, resized 0"

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental

write_db $::env(RESULTS_DIR)/6_0_repair_placed.odb
set channel [open $::env(RESULTS_DIR)/6_0_repair_nets.txt w]
puts $channel [join [dict keys $touched] \n]
close $channel

# spare flop and the register it now holds, for the proofs
set channel [open $::env(RESULTS_DIR)/6_0_spare_registers.txt w]
foreach {spare register} $spare_registers {
  puts $channel [list $spare $register]
}
close $channel
