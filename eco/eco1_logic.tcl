# the hazard's last OR
# The locator gives the net that carries the tracker's hazard, or, where
# synthesis merged the hazard's last OR into its loads, the one part of it
# that every load reads. Where the hazard is spread over the issue's gates
# with no such part, it gives the free-entry flag instead, which the issue
# reads only beside the hazard's complement, so free_any & ~ordered holds a
# read as hazard | ordered does.
lassign [lindex [eco_located $::env(ECO_LOCATED)] 0] signal part_name polarity relation
set part [eco_net $block $part_name]
if {$signal ni {u_tracker.hazard u_tracker.free_any_q} || $part eq "NULL"} {
  utl::error ECO 10 "no hazard net located: $signal $part_name"
}
puts "hazard: $signal at $part_name ($polarity, $relation)"

# entry and request registers
set valid [eco_register_outputs $block {u_tracker.g_entry\[*\].g_live.valid_q}]
set write [eco_register_outputs $block {u_tracker.g_entry\[*\].g_live.write_q}]
set relaxed [eco_register_outputs $block {u_tracker.g_entry\[*\].g_live.relaxed_q}]
set request [eco_register_outputs $block {u_hash.request_header\[0\]}]
if {[dict size $request] != 1 || [dict size $valid] == 0 ||
    [dict size $valid] != [dict size $write] || [dict size $valid] != [dict size $relaxed]} {
  utl::error ECO 11 "registers not found: [dict size $valid] valid, [dict size $write] write, [dict size $relaxed] relaxed"
}
puts "tracker entries: [dict size $valid]"

# strict-ordering term
# ordered_read = ~request_write & |(valid_q & write_q & ~relaxed_q), from the
# flops' own outputs, in either polarity.
set ports [dict create]
set inputs {}
set terms {}

proc register_value {port output} {
  lassign $output net inverted
  return [expr {$inverted ? "~$port" : $port}]
}
dict set ports request_write [lindex [dict get $request {u_hash.request_header[0]}] 0]
lappend inputs request_write
dict for {register output} $valid {
  regexp {g_entry\[(\d+)\]} $register -> entry
  set write_register [string map {valid_q write_q} $register]
  set relaxed_register [string map {valid_q relaxed_q} $register]
  foreach {kind table name} [list valid $valid $register write $write $write_register relaxed $relaxed $relaxed_register] {
    if {![dict exists $table $name]} {
      utl::error ECO 12 "no flop for $name"
    }
    dict set ports ${kind}_$entry [lindex [dict get $table $name] 0]
    lappend inputs ${kind}_$entry
  }
  lappend terms "([register_value valid_$entry [dict get $valid $register]]\
    & [register_value write_$entry [dict get $write $write_register]]\
    & ~[register_value relaxed_$entry [dict get $relaxed $relaxed_register]])"
}
set request_value [register_value request_write [dict get $request {u_hash.request_header[0]}]]

# The term's output is taken in the polarity that the hazard part needs, and
# the free-entry flag needs the opposite.
set inverted [expr {($polarity eq "inverted") != ($signal eq "u_tracker.free_any_q")}]
set verilog "module eco1_ordered ([join $inputs {, }], ordered);\n"
append verilog "  input [join $inputs {, }];\n  output ordered;\n"
append verilog "  assign ordered = [expr {$inverted ? "~" : ""}](~$request_value & ([join $terms " |\n    "]));\n"
append verilog "endmodule\n"

set ordered [odb::dbNet_create $block eco1_ordered]
dict set ports ordered $ordered
set mapped [eco_map eco1_ordered $verilog $::env(ECO_WORK)]
set new_insts [eco_insert $block $mapped eco1_ $ports]

# hazard OR
# A true part takes OR2 with the term, a complemented one AND2 with its
# complement. Every load of the part then reads the new net, but for a
# flop's scan-in, which stays on the flag's own net.
set db [ord::get_db]
set master [$db findMaster [expr {$inverted ? "AND2x2_ASAP7_75t_SL" : "OR2x2_ASAP7_75t_SL"}]]
set gate [odb::dbInst_create $block $master eco1_hazard_gate]
set hazard [odb::dbNet_create $block eco1_hazard]
set skip $new_insts
foreach iterm [$part getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend skip [$iterm getInst]
  }
}
set moved [eco_move_loads $part $hazard $skip]
[$gate findITerm A] connect $part
[$gate findITerm B] connect $ordered
[$gate findITerm Y] connect $hazard
lappend new_insts $gate
puts "hazard loads moved to the new net: $moved"
puts "cells added: [llength $new_insts]"
