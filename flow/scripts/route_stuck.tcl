# A pin that a detailed route could not reach (DRT-1231): its shapes, its
# access points as the database holds them and as pin access finds them
# again, and the points of its net's kept wire near it.
read_db $::env(STUCK_DATABASE)
set block [ord::get_db_block]

proc microns {value} {
  format %.3f [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc box_text {box} {
  return "([microns [$box xMin]] [microns [$box yMin]]) to ([microns [$box xMax]] [microns [$box yMax]])"
}

proc place_point {inst x y} {
  # a point of the master in the block's coordinates
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] origin_x origin_y
  switch [$inst getOrient] {
    R0 {}
    MX {set y [expr {$height - $y}]}
    MY {set x [expr {$width - $x}]}
    R180 {set x [expr {$width - $x}]; set y [expr {$height - $y}]}
    default {error "orientation [$inst getOrient] of [$inst getName] not handled"}
  }
  return [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]]
}

proc pin_box {iterm} {
  # the pin's shapes in the block's coordinates
  set inst [$iterm getInst]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      lassign [place_point $inst [$geometry xMin] [$geometry yMin]] x0 y0
      lassign [place_point $inst [$geometry xMax] [$geometry yMax]] x1 y1
      lappend shapes [list [[$geometry getTechLayer] getName] [odb::new_Rect [expr {min($x0, $x1)}] \
        [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]]
    }
  }
  return $shapes
}

proc access_points {iterm} {
  # An access point is kept in the placed cell's own frame: the instance's
  # location is added, with no mirroring. (Mirrored as a master's point, the
  # access points of r16's two MX pins fell 9 and 27 nm off the pin's
  # shapes; unmirrored they lie on them.)
  set points {}
  lassign [[$iterm getInst] getLocation] origin_x origin_y
  foreach point [$iterm getPrefAccessPoints] {
    lassign [$point getPoint] x y
    set x [expr {$origin_x + $x}]
    set y [expr {$origin_y + $y}]
    lappend points "[[$point getLayer] getName] ([microns $x] [microns $y])"
  }
  return $points
}

proc wire_points_near {net shapes margin} {
  # points of the net's wire within margin of any of the pin's shapes
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set found {}
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step == $odb::dbWireDecoder_ITERM && [$decoder getITerm] ne "NULL"} {
      lappend found "wire joins [[[$decoder getITerm] getInst] getName]/[[[$decoder getITerm] getMTerm] getName]"
    }
    if {$step != $odb::dbWireDecoder_POINT && $step != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint] x y
    foreach shape $shapes {
      set box [lindex $shape 1]
      if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin
          && $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
        lappend found "[[$decoder getLayer] getName] ([microns $x] [microns $y])"
        break
      }
    }
  }
  return [lsort -unique $found]
}

set pins {}
foreach name [split [string trim $::env(STUCK_PINS)]] {
  if {$name eq ""} {
    continue
  }
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  # the router's messages print names without the database's escapes
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "instance of $name not found"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "pin $name not found"
  }
  lappend pins $name $iterm
}
if {$pins eq {}} {
  error "STUCK_PINS names no pin"
}

set margin [ord::microns_to_dbu 1.0]
set stored [dict create]
foreach {name iterm} $pins {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  puts "pin $name of [[$inst getMaster] getName] at ([microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]) [$inst getOrient], net [expr {$net eq "NULL" ? "none" : [$net getName]}]"
  foreach shape [pin_box $iterm] {
    puts "  shape [lindex $shape 0] [box_text [lindex $shape 1]]"
  }
  dict set stored $name [access_points $iterm]
  puts "  access points kept in the database: [join [dict get $stored $name] {, }]"
  if {$net ne "NULL"} {
    foreach point [wire_points_near $net [pin_box $iterm] $margin] {
      puts "  kept wire within 1 um: $point"
    }
  }
}

# access points found again on this database, as the router finds them
pin_access
foreach {name iterm} $pins {
  puts "pin $name: access points found again: [join [access_points $iterm] {, }]"
}
