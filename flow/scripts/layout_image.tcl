read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set boxes [open $::env(LAYOUT_BOXES) w]

proc write_box {channel kind box} {
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

write_box $boxes die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    write_box $boxes macro [$inst getBBox]
  } elseif {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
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
