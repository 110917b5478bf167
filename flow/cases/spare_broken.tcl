# A bad input for flow/scripts/spare_report.tcl: one spare gate's input
# loses its net, one spare flop is clocked from a clock gate and made
# dont_touch, and one unused spare gate loses its dont_touch. DATABASE: a
# database with spares and clock gates; OUTPUT: the copy.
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
set gated ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    break
  }
}
if {$gated eq "" || $gated eq "NULL"} {
  error "spare case: no clock gate with an output net in the database"
}
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $gated
$flop setDoNotTouch 1
$other setDoNotTouch 0
puts "broken: [$gate getName]/A without a net, [$flop getName] on [$gated getName] and dont_touch, [$other getName] not dont_touch"
write_db $::env(OUTPUT)
