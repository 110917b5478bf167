read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set boxes [open $::env(LAYOUT_BOXES) w]

proc write_box {channel kind box} {
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc spare_used {inst} {
  # A spare is taken once one of its inputs leaves the island's tie net.
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A A1 A2 B B1 B2 D}
        && $net ne "NULL" && ![string match spare_*_low [$net getName]]} {
      return 1
    }
  }
  return 0
}

write_box $boxes die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    write_box $boxes macro [$inst getBBox]
  } elseif {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  } elseif {[string match spare_* [$inst getName]]} {
    write_box $boxes [expr {[spare_used $inst] ? "spare_used" : "spare"}] [$inst getBBox]
  } elseif {![string match TAPCELL* [[$inst getMaster] getName]]} {
    write_box $boxes cell [$inst getBBox]
  }
}
foreach obstruction [$block getObstructions] {
  write_box $boxes keepout [$obstruction getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    write_box $boxes pin [$pin getBBox]
  }
}
close $boxes
