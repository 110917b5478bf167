read_db $::env(DATABASE)
set block [ord::get_db_block]

# a request pin on the south edge
set die [$block getDieArea]
place_pin -pin_name ioa_req_valid -layer M5 -pin_size {0.024 0.096} -force_to_die_boundary \
  -location [list [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]] 0]

# the west outer macro turned with its pins against the core edge
set outer ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"
      && ($outer eq "" || [lindex [$inst getLocation] 0] < [lindex [$outer getLocation] 0])} {
    set outer $inst
  }
}
set location [$outer getLocation]
$outer setPlacementStatus PLACED
$outer setOrient R0
$outer setLocation {*}$location
$outer setPlacementStatus FIRM
puts "[$outer getName] turned to R0"

write_db $::env(OUTPUT)
