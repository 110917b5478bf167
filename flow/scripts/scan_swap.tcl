set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan input tie
# Every SI is tied low until the chains are stitched by location after global
# placement. The tie net is kept from buffering, since it goes away then.
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_in_tie]
set tie_net [odb::dbNet_create $block scan_in_tie]
[$tie findITerm L] connect $tie_net

# flip-flop swap
# SDFH has the D, CLK and QN pins of DFFHQN, so the swap keeps every net.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach flop $flops {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
}

set_dont_touch [get_nets scan_in_tie]
utl::info FLW 910 "Swapped [llength $flops] flip-flops for scan flip-flops."

# The swap takes the synchronizer's flop out of the reset bound, leaving the
# bound on every path from rst_n, so the constraints are read again.
read_sdc $::env(FLOW_SDC_FILE)
