proc spread_pins {names edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  set origin [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
  set pitch [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
  if {$edge eq "north"} {
    set y [ord::dbu_to_microns [$die yMax]]
  } else {
    set y [ord::dbu_to_microns [$die yMin]]
  }
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$from + ($i + 0.5) * $step}]
    set x [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
    place_pin -pin_name [lindex $names $i] -layer M5 -location [list $x $y] \
      -pin_size {0.024 0.096} -force_to_die_boundary
  }
}

proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set centre [expr {($core_west + $core_east) / 2}]

# The request and control pins take the middle 150 um of each edge, and the
# data halves sit beside them over their macro groups.
set middle_west [expr {$centre - 75}]
set middle_east [expr {$centre + 75}]

# north edge, i/o agent
spread_pins [bus_bits ioa_rsp_data 0 255] north [expr {$core_west + 2}] [expr {$middle_west - 2}]
spread_pins [concat \
  ioa_req_valid ioa_req_ready [bus_bits ioa_req_hdr 0 63] [bus_bits ioa_req_data 0 511] \
  ioa_rsp_valid ioa_rsp_ready [bus_bits ioa_rsp_hdr 0 63]] \
  north $middle_west $middle_east
spread_pins [bus_bits ioa_rsp_data 256 511] north [expr {$middle_east + 2}] [expr {$core_east - 2}]

# south edge, mesh stop
spread_pins [bus_bits mesh_cpl_data 0 255] south [expr {$core_west + 2}] [expr {$middle_west - 2}]
spread_pins [concat \
  mesh_req_valid [bus_bits mesh_req_hdr 0 63] [bus_bits mesh_req_data 0 255]] \
  south $middle_west [expr {$centre - 10}]
spread_pins [concat \
  [bus_bits mesh_req_data 256 511] mesh_slc_crd_valid [bus_bits mesh_slc_crd_id 0 5] mesh_chn_crd_valid [bus_bits mesh_chn_crd_id 0 2] \
  mesh_cpl_crd_rtn mesh_cfg_crd_rtn mesh_hold mesh_cpl_valid [bus_bits mesh_cpl_hdr 0 63]] \
  south [expr {$centre + 10}] $middle_east
spread_pins [bus_bits mesh_cpl_data 256 511] south [expr {$middle_east + 2}] [expr {$core_east - 2}]

# clock, reset and test at the south centre
spread_pins [concat [bus_bits scan_in 0 15] rst_n clk scan_en [bus_bits scan_out 0 15]] \
  south [expr {$centre - 10}] [expr {$centre + 10}]
