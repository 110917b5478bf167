proc place_on_tracks {inst x y orient} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count pitch

  # Every signal pin of the macros is on M4, so their centres go onto M4 tracks.
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin [lindex [$mterm getMPins] 0]
      break
    }
  }
  set box [lindex [$pin getGeometry] 0]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set y [expr {[ord::microns_to_dbu $y] + $pin_y}]
  set y [expr {$origin + round(double($y - $origin) / $pitch) * $pitch - $pin_y}]

  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] $y
  $inst setPlacementStatus FIRM
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "macro pattern $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]

set ram [[ord::get_db] findMaster fakeram7_64x256]
set ram_width [ord::dbu_to_microns [$ram getWidth]]
set ram_height [ord::dbu_to_microns [$ram getHeight]]
set channel 30.0

# The lowest read-data pin sits 0.048 um above a macro's bottom edge, too close
# to the M4 obstruction of a macro abutted below it for any wire to reach it,
# so the two macros of a column stand a gap apart.
set gap 1.08
set bottom [expr {($core_south + $core_north - $gap) / 2 - $ram_height}]
set top [expr {$bottom + $ram_height + $gap}]

# read buffer
# Bits 255:0 of the four banks (u_low) form the west group and bits 511:256
# (u_high) the east group. Each group is two columns of two stacked macros,
# and the pins of both columns face the channel between them, so the outer
# columns are mirrored on the west side and the inner ones on the east side.
set west_outer $core_west
set west_inner [expr {$core_west + $ram_width + $channel}]
set east_inner [expr {$core_east - 2 * $ram_width - $channel}]
set east_outer [expr {$core_east - $ram_width}]

place_on_tracks [find_macro *g_bank*0*u_low*] $west_outer $bottom MY
place_on_tracks [find_macro *g_bank*1*u_low*] $west_outer $top MY
place_on_tracks [find_macro *g_bank*2*u_low*] $west_inner $bottom R0
place_on_tracks [find_macro *g_bank*3*u_low*] $west_inner $top R0
place_on_tracks [find_macro *g_bank*0*u_high*] $east_inner $bottom MY
place_on_tracks [find_macro *g_bank*1*u_high*] $east_inner $top MY
place_on_tracks [find_macro *g_bank*2*u_high*] $east_outer $bottom R0
place_on_tracks [find_macro *g_bank*3*u_high*] $east_outer $top R0

# register files
# They stand one above the other at the centre of the tracker region, with
# their pins facing west and east, since side by side they would leave less
# than a channel's width to the read buffer columns.
set regfile [[ord::get_db] findMaster fakeregfile_64x64]
set regfile_width [ord::dbu_to_microns [$regfile getWidth]]
set regfile_height [ord::dbu_to_microns [$regfile getHeight]]
set centre [expr {($core_west + $core_east - $regfile_width) / 2}]
set middle [expr {($core_south + $core_north) / 2}]
place_on_tracks [find_macro u_hdr_rf.*] $centre [expr {$middle + 0.5}] R0
place_on_tracks [find_macro u_sts_rf.*] $centre [expr {$middle - $regfile_height - 0.5}] MY
