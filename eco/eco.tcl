proc eco_plain {name} {
  string map {\\ {}} $name
}

proc eco_net {block name} {
  # brackets in names are escaped in the database
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc eco_located {file} {
  # Lines of the locator: RTL signal, net, polarity, relation.
  set located {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[llength $line] == 4} {
      lappend located $line
    }
  }
  close $channel
  if {$located eq {}} {
    utl::error ECO 1 "$file names no net"
  }
  return $located
}

proc eco_register_outputs {block pattern} {
  # Output net and polarity of every flop whose register name matches, by
  # register name. Flat synthesis names a flop after its register and adds a
  # suffix from the first dollar sign.
  set outputs [dict create]
  foreach inst [$block getInsts] {
    set name [eco_plain [$inst getName]]
    set register [lindex [split $name $] 0]
    if {$register eq $name || ![string match $pattern $register]} {
      continue
    }
    foreach pin {QN Q} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set outputs $register [list [$iterm getNet] [expr {$pin eq "QN"}]]
        break
      }
    }
  }
  return $outputs
}

proc eco_map {name verilog work} {
  # The new logic is mapped like the flow's synthesis: ABC's speed script on
  # the slow corner's three flavors, with the flow's cells barred.
  set source [file join $work $name.v]
  set mapped [file join $work ${name}_mapped.v]
  set constraints [file join $work $name.constr]
  set channel [open $source w]
  puts $channel $verilog
  close $channel
  set channel [open $constraints w]
  puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
  puts $channel "set_load 3.898"
  close $channel

  set liberty {}
  foreach file $::env(ECO_LIBERTY) {
    lappend liberty -liberty $file
  }
  set dont_use {}
  foreach pattern $::env(ECO_DONT_USE) {
    lappend dont_use -dont_use $pattern
  }
  set script [file join $work $name.ys]
  set channel [open $script w]
  foreach file $::env(ECO_LIBERTY) {
    puts $channel "read_liberty -lib $file"
  }
  puts $channel "read_verilog $source"
  puts $channel "synth -flatten -top $name"
  puts $channel "abc -script $::env(SCRIPTS_DIR)/abc_speed.script $liberty $dont_use -constr $constraints -D 1250"
  puts $channel "opt_clean -purge"
  puts $channel "stat $liberty"
  puts $channel "check -assert -mapped"
  puts $channel "write_verilog -noattr -noexpr $mapped"
  close $channel
  exec yosys -q -l [file join $work $name.log] $script
  return $mapped
}

proc eco_insert {block mapped prefix ports} {
  # Instances of the mapped netlist join the database under the prefix. Ports
  # take the nets given in ports, and inner nets are created.
  set channel [open $mapped]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text {} text

  set aliases [dict create]
  foreach {- left right} [regexp -all -inline {assign\s+(\S+)\s*=\s*(\S+)\s*;} $text] {
    dict set aliases $left $right
  }
  set db [ord::get_db]
  set created {}
  set nets [dict create]
  foreach {- master name body} [regexp -all -inline {(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\)\s*;} $text] {
    set inst [odb::dbInst_create $block [$db findMaster $master] $prefix[string trim $name \\]]
    if {$inst eq "NULL"} {
      utl::error ECO 2 "cannot create $master $name"
    }
    foreach {- pin signal} [regexp -all -inline {\.(\w+)\(\s*([^)\s]+)\s*\)} $body] {
      while {[dict exists $aliases $signal]} {
        set signal [dict get $aliases $signal]
      }
      if {[dict exists $ports $signal]} {
        set net [dict get $ports $signal]
      } elseif {[dict exists $nets $signal]} {
        set net [dict get $nets $signal]
      } else {
        set net [odb::dbNet_create $block $prefix[string map {\\ {} [ _ ] _} $signal]]
        dict set nets $signal $net
      }
      [$inst findITerm $pin] connect $net
    }
    lappend created $inst
  }
  # an output port that the mapping drove through an assign
  dict for {left right} $aliases {
    if {[dict exists $ports $left] && [dict exists $nets $right]} {
      utl::error ECO 3 "port $left is only an alias of $right"
    }
  }
  return $created
}

proc eco_place_near {block insts} {
  # Each new cell starts at the mean of the cells that it connects to, new
  # ones by their own estimate, and legalization then finds it a free site.
  set new [dict create]
  foreach inst $insts {
    dict set new [$inst getName] 1
  }
  set core [$block getCoreArea]
  foreach inst $insts {
    dict set where [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  for {set round 0} {$round < 8} {incr round} {
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst} {
            continue
          }
          if {[dict exists $new [$peer getName]]} {
            lassign [dict get $where [$peer getName]] x y
          } else {
            lassign [$peer getLocation] x y
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {$xs ne {}} {
        dict set where [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
      }
    }
  }
  foreach inst $insts {
    $inst setLocation {*}[dict get $where [$inst getName]]
    $inst setPlacementStatus PLACED
  }
}

proc eco_move_loads {from to skip} {
  # Every load of net from, but the pins of the cells in skip, moves to net to.
  set moved 0
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] in $skip} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  foreach bterm [$from getBTerms] {
    utl::error ECO 4 "[$from getName] drives port [$bterm getName]"
  }
  return $moved
}

proc eco_finish {block before new_insts} {
  # Legalize the new cells alone, then route again every net that they touch.
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  # The new cells take the flow's padding of one site each side, which keeps
  # M1 pin access free. The repair stage's hold buffers stand without it, so
  # the check afterwards is made without padding.
  set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_placement_padding -global -left $pad -right $pad
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  check_placement -verbose
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  set touched [dict create]
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc eco_scan_step {net depth} {
  # The load of net that carries a scan chain on: a scan_out port, an SI pin,
  # or a buffer or inverter in front of one.
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list $bterm port]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm flop]
    }
  }
  if {$depth < 6} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [eco_output $inst]
      if {$output ne "NULL" && [lindex [eco_scan_step $output [expr {$depth + 1}]] 1] ne "none"} {
        return [list $iterm buffer]
      }
    }
  }
  return [list NULL none]
}

proc eco_scan_next {net} {
  # The pin after net in its chain, and the chain's index, found by
  # following the chain to its scan_out port.
  lassign [eco_scan_step $net 0] first kind
  if {$kind eq "none" || $kind eq "port"} {
    utl::error ECO 30 "[$net getName] is not followed by a flop in a scan chain"
  }
  set step $first
  while {$kind ne "port"} {
    set next [eco_output [$step getInst]]
    if {$kind eq "flop"} {
      set next [[[$step getInst] findITerm QN] getNet]
    }
    lassign [eco_scan_step $next 0] step kind
    if {$kind eq "none"} {
      utl::error ECO 31 "scan chain stops at [$next getName]"
    }
  }
  if {![regexp {scan_out\[(\d+)\]} [$step getName] -> chain]} {
    utl::error ECO 32 "chain ends at [$step getName]"
  }
  return [list $first $chain]
}

proc eco_scan_table {base table chain after last added} {
  # The flow's chain table with the added flops counted in their chain.
  set channel [open $base]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  set format "%-6s %-7s %-11s %-10s %-13s %-14s %s %s"
  set rows [list [lindex $lines 0]]
  set found 0
  foreach line [lrange $lines 1 end] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq $chain} {
      lset fields 1 [expr {[lindex $fields 1] + $added}]
      lset fields 2 [expr {[lindex $fields 2] + $added}]
      if {[lindex $fields 7] eq $after} {
        lset fields 7 $last
      }
      set line [format $format {*}$fields]
      incr found
    }
    lappend rows $line
  }
  if {$found != 1} {
    utl::error ECO 33 "chain $chain is not one row of $base"
  }
  file mkdir [file dirname $table]
  set channel [open $table w]
  puts $channel [join $rows \n]
  close $channel
}

proc eco_unclash_names {block} {
  # The base's scan-enable tree gives each buffer and its output net one
  # name, which Verilog readers refuse in a written netlist. Such nets take a
  # suffix, and their connections stay as they are.
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] 1
  }
  set renamed 0
  foreach net [$block getNets] {
    if {[dict exists $instances [$net getName]]} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  puts "nets renamed apart from cells: $renamed"
}

# metal-only changes
# The new logic is mapped onto the spare islands' gate kinds alone, each
# temporary cell then takes the nearest free spare of its kind, and the
# change reconnects only pins of cells that stand in the start database.

proc eco_map_spares {name verilog work} {
  set source [file join $work $name.v]
  set mapped [file join $work ${name}_mapped.v]
  set channel [open $source w]
  puts $channel $verilog
  close $channel

  set script [file join $work $name.ys]
  set channel [open $script w]
  foreach file $::env(ECO_LIBERTY) {
    puts $channel "read_liberty -lib $file"
  }
  puts $channel "read_verilog $source"
  puts $channel "synth -flatten -top $name"
  puts $channel "abc -g NAND,NOR,XOR,AOI4,OAI4"
  puts $channel "techmap -map [file join [file dirname [info script]] spare_cells.v]"
  puts $channel "opt_clean -purge"
  puts $channel "stat"
  puts $channel "check -assert -mapped"
  puts $channel "write_verilog -noattr -noexpr $mapped"
  close $channel
  exec yosys -q -l [file join $work $name.log] $script
  return $mapped
}

proc eco_spare_free {inst} {
  # A spare is free while every input is on its island's tie net and its
  # output is open.
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [[$iterm getMTerm] getName] ne "QN"} {
      return 0
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D A A1 A2 B B1 B2}
        && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
      return 0
    }
  }
  return 1
}

proc eco_free_spares {block} {
  # Free spares by master, with their places.
  set free [dict create]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]
        && [eco_spare_free $inst]} {
      dict lappend free [[$inst getMaster] getName] [list $inst {*}[$inst getLocation]]
    }
  }
  return $free
}

proc eco_take_spare {free_name master x y} {
  # The nearest free spare of a master to x, y, taken from the list.
  upvar $free_name free
  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    utl::error ECO 40 "no free spare $master left"
  }
  set best -1
  set best_distance 0
  set index 0
  foreach entry [dict get $free $master] {
    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set spare [lindex [dict get $free $master] $best 0]
  dict set free $master [lreplace [dict get $free $master] $best $best]
  return [list $spare $best_distance]
}

proc eco_release_pin {iterm} {
  # Takes a pin off its net, whose dont_touch (a spare tie) is lifted for it.
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
  return $net
}

proc eco_use_spares {block insts free_name} {
  # Each temporary cell, placed first by eco_place_near, hands its
  # connections to the nearest free spare of its master and is removed.
  # Returns the spares used and the nets whose pins changed.
  upvar $free_name free
  set used {}
  set nets [dict create]
  set total 0
  foreach inst [lsort -command eco_by_name $insts] {
    lassign [$inst getLocation] x y
    lassign [eco_take_spare free [[$inst getMaster] getName] $x $y] spare distance
    set total [expr {$total + $distance}]
    $spare setDoNotTouch 0
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
      set tie [eco_release_pin [$spare findITerm $pin]]
      if {$tie ne "NULL"} {
        dict set nets [$tie getName] $tie
      }
      [$spare findITerm $pin] connect $net
      dict set nets [$net getName] $net
    }
    lappend used $spare
  }
  if {[llength $used]} {
    utl::info ECO 41 [format "%d spares used, %.1f um on average from the cells' estimated places" \
      [llength $used] [expr {$total / 1000.0 / [llength $used]}]]
  }
  return [list $used $nets]
}

proc eco_by_name {a b} {
  string compare [$a getName] [$b getName]
}

proc eco_tie_off {block inst free_name} {
  # A cell that the change leaves without a reader stays in place with its
  # output open and its inputs on the nearest spare island's tie.
  upvar $free_name free
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
      lassign [[[$net getFirstOutput] getInst] getLocation] tie_x tie_y
      set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] $net
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      $best setDoNotTouch 0
      $iterm connect $best
      $best setDoNotTouch 1
    }
  }
  dict set nets [$best getName] $best
  return $nets
}
