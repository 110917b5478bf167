# A bad input for flow/scripts/spare_report.tcl: one spare gate's input
# loses its net, one spare flop is made dont_touch, and one unused spare gate
# loses its dont_touch. DATABASE: a database with spares; OUTPUT: the copy.
read_db $::env(DATABASE)
set block [ord::get_db_block]
proc first_spare {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "spare case: no instance $pattern in the database"
}
set gate [first_spare $block spare_0_nand2x1_*]
set flop [first_spare $block spare_0_flop_*]
set other [first_spare $block spare_1_invx2_*]
set tie_net [[$gate findITerm A] getNet]
$gate setDoNotTouch 0
$tie_net setDoNotTouch 0
[$gate findITerm A] disconnect
$tie_net setDoNotTouch 1
$gate setDoNotTouch 1
$flop setDoNotTouch 1
$other setDoNotTouch 0
puts "broken: [$gate getName]/A without a net, [$flop getName] dont_touch, [$other getName] not dont_touch"
write_db $::env(OUTPUT)
