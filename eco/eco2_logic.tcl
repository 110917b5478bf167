set db [ord::get_db]

# A metal-only change (ECO_SPARES = 1) maps onto the spare kinds and takes
# spare flops from the free list that its script made.
set spares [expr {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES) eq "1"}]
proc map_logic {name verilog} {
  if {$::spares} {
    return [eco_map_spares $name $verilog $::env(ECO_WORK)]
  }
  return [eco_map $name $verilog $::env(ECO_WORK)]
}
set spare_nets [dict create]
set spare_registers {}

# located nets
set located [dict create]
foreach line [eco_located $::env(ECO_LOCATED)] {
  lassign $line signal net_name polarity relation
  if {[dict exists $located $signal]} {
    continue
  }
  set net [eco_net $block $net_name]
  if {$net eq "NULL"} {
    utl::error ECO 20 "$signal: no net $net_name"
  }
  dict set located $signal [list $net $polarity $relation]
}

proc located_net {signal} {
  # A port's net is read behind its input buffer, so that the new loads and
  # their wire stay off the port's own long net (eco2 from spares in run r15
  # put two NANDs 22 um from ioa_rsp_ready's buffer and took the port's slew
  # from 84 to 138 ps).
  if {![dict exists $::located $signal]} {
    utl::error ECO 21 "$signal was not located"
  }
  set net [lindex [dict get $::located $signal] 0]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength [$net getBTerms]] == 1 && [llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

proc located_value {port signal} {
  # the RTL value of a located net, as a Verilog term of its port
  lassign [dict get $::located $signal] net polarity
  return [expr {$polarity eq "inverted" ? "~$port" : $port}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error ECO 22 "[$net getName] has no driver"
}

# error bit of every beat
# The frozen netlist ANDs the beat's last flag into the entry error mux in one
# cell. The locator found the input and constant that leave the mux alone,
# and that cell is replaced by its cofactor.
lassign [dict get $located {u_rsp.fetched_beat[543]}] error_net kind rewrite
if {$kind ne "rewrite" || ![regexp {^(\w+)=([01]):(.*)$} $rewrite -> held constant function]} {
  utl::error ECO 23 "no rewrite located for the error bit: $kind $rewrite"
}
set error_driver [driver_of $error_net]
set error_cell [$error_driver getInst]
set ports [dict create]
set inputs {}
foreach iterm [$error_cell getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {[$iterm isInputSignal] && $pin ne $held} {
    dict set ports $pin [$iterm getNet]
    lappend inputs $pin
  }
}
set expression [string map {* & + |} [string map {! ~} $function]]
set verilog "module eco2_error ([join $inputs {, }], error);\n  input [join $inputs {, }];\n  output error;\n"
append verilog "  assign error = $expression;\nendmodule\n"
puts "error bit: [$error_cell getName] ([[$error_cell getMaster] getName]) becomes $expression"
if {$spares} {
  set spare_nets [dict merge $spare_nets [eco_tie_off $block $error_cell free]]
} else {
  odb::dbInst_destroy $error_cell
}
dict set ports error $error_net
set new_insts [eco_insert $block [map_logic eco2_error $verilog] eco2_error_ $ports]

# status flops
# The new flops sit on the clock leaf, scan-enable leaf and chain of the read
# data's bit 3 flop, so that no clock cell is added and the chain's order of
# clock branches stays as it was.
# A netlist from before the scan swap gets plain flops and no chain.
set anchor [[driver_of [located_net {u_cfg.cfg_rsp_data[3]}]] getInst]
set scan [string match SDFH* [[$anchor getMaster] getName]]
set clock [[$anchor findITerm CLK] getNet]
set flop_master [$db findMaster [expr {$scan ? "SDFHx1_ASAP7_75t_L" : "DFFHQNx1_ASAP7_75t_L"}]]
set flops {}
set flop_names [list {u_cfg.poisoned_q$_SDFF_PP0_}]
for {set bit 0} {$bit < 4} {incr bit} {
  lappend flop_names "u_cfg.poisoned_count_q\\\[$bit\\\]\$_SDFFE_PP0P_"
}
# Spare flops keep their clock leaf, scan-enable net and place in their
# chain, and the logic reads their QN net, which also carries the chain on.
# They keep their names too, since the sign-off's frozen clock tree names its
# sinks, and the register each one holds is listed in spare_registers.
lassign [$anchor getLocation] anchor_x anchor_y
foreach name $flop_names {
  if {$spares} {
    lassign [eco_take_spare free [$flop_master getName] $anchor_x $anchor_y] flop distance
    set tie [eco_release_pin [$flop findITerm D]]
    dict set spare_nets [$tie getName] $tie
    puts [format "%s on spare %s, %.1f um from the read data flop" $name [$flop getName] [expr {$distance / 1000.0}]]
    lappend spare_registers [$flop getName] $name
    $flop setDoNotTouch 0
    lappend flops $flop
    continue
  }
  set flop [odb::dbInst_create $block $flop_master $name]
  [$flop findITerm CLK] connect $clock
  if {$scan} {
    [$flop findITerm SE] connect [[$anchor findITerm SE] getNet]
  }
  set state [odb::dbNet_create $block eco2_[string map {\\ {} [ _ ] _ $ _} [lindex [split $name $] 0]]_n]
  [$flop findITerm QN] connect $state
  lappend flops $flop
}
if {!$spares} {
  puts "clock leaf [$clock getName]"
}

# next state and read data
# poisoned_q and poisoned_count_q follow the status register's rules, and
# read data bits 3 and 20 to 23 of address 0x20 take them. A read data flop
# keeps its old next state ORed with the new field.
set ports [dict create]
set inputs {}
foreach {port signal} {
  reset rst
  write_valid u_cfg.cfg_wr_valid
  read_valid u_cfg.cfg_rd_valid
  clear_data_3 {u_cfg.cfg_wdata[3]}
  clear_data_20 {u_cfg.cfg_wdata[20]}
  output_valid u_rsp.output_valid
  response_ready ioa_rsp_ready
  last_beat {u_rsp.output_beat[526]}
  poisoned_beat {u_rsp.output_beat[543]}
} {
  dict set ports $port [located_net $signal]
  lappend inputs $port
  set value($port) [located_value $port $signal]
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set ports address_$bit [located_net "u_cfg.cfg_addr\[$bit\]"]
  lappend inputs address_$bit
  set value(address_$bit) [located_value address_$bit "u_cfg.cfg_addr\[$bit\]"]
}
set status_address [join [lmap bit {0 1 2 3 4 5 6 7} {
  expr {$bit == 5 ? $value(address_$bit) : "~$value(address_$bit)"}
}] " & "]

foreach flop $flops port {poisoned_state count_state_0 count_state_1 count_state_2 count_state_3} {
  dict set ports $port [[$flop findITerm QN] getNet]
  lappend inputs $port
}
set data_flops [dict create]
foreach bit {3 20 21 22 23} {
  set flop [[driver_of [located_net "u_cfg.cfg_rsp_data\[$bit\]"]] getInst]
  dict set data_flops $bit $flop
  dict set ports data_$bit [[$flop findITerm D] getNet]
  lappend inputs data_$bit
}

set outputs {poisoned_next count_next_0 count_next_1 count_next_2 count_next_3 data_next_3 data_next_20 data_next_21 data_next_22 data_next_23}
set verilog "module eco2_status ([join [concat $inputs $outputs] {, }]);\n"
append verilog "  input [join $inputs {, }];\n  output [join $outputs {, }];\n"
append verilog "  wire rst = $value(reset);\n"
append verilog "  wire status = $status_address;\n"
append verilog "  wire status_write = $value(write_valid) & status;\n"
append verilog "  wire status_read = $value(read_valid) & status;\n"
append verilog "  wire poisoned = $value(output_valid) & ~rst & $value(response_ready) & $value(last_beat) & $value(poisoned_beat);\n"
append verilog "  wire poisoned_q = ~poisoned_state;\n"
append verilog "  wire \[3:0\] count = ~{count_state_3, count_state_2, count_state_1, count_state_0};\n"
append verilog "  wire \[3:0\] count_next = rst ? 4'd0 : (status_write & $value(clear_data_20)) ? {3'd0, poisoned} :\n"
append verilog "    (poisoned & (count != 4'hf)) ? count + 4'd1 : count;\n"
append verilog "  assign poisoned_next = ~rst & (poisoned | (poisoned_q & ~(status_write & $value(clear_data_3))));\n"
append verilog "  assign {count_next_3, count_next_2, count_next_1, count_next_0} = count_next;\n"
append verilog "  assign data_next_3 = data_3 | (status_read & poisoned_q);\n"
foreach bit {20 21 22 23} {
  append verilog "  assign data_next_$bit = data_$bit | (status_read & count\[[expr {$bit - 20}]\]);\n"
}
append verilog "endmodule\n"

foreach port $outputs {
  dict set ports $port [odb::dbNet_create $block eco2_$port]
}
lappend new_insts {*}[eco_insert $block [map_logic eco2_status $verilog] eco2_status_ $ports]

foreach flop $flops port {poisoned_next count_next_0 count_next_1 count_next_2 count_next_3} {
  [$flop findITerm D] connect [dict get $ports $port]
}
dict for {bit flop} $data_flops {
  set data [$flop findITerm D]
  $data disconnect
  $data connect [dict get $ports data_next_$bit]
}
if {!$spares} {
  lappend new_insts {*}$flops
}

# scan chain
# The five flops follow the anchor in its chain. The chain's row in the
# table grows by five flops and five inversions, since SDFH has QN only.
set anchor_out [[$anchor findITerm QN] getNet]
if {$scan && !$spares} {
  lassign [eco_scan_next $anchor_out] successor chain
  set previous $anchor_out
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $successor disconnect
  $successor connect $previous
  eco_scan_table $::env(ECO_SCAN_TABLE) [file join $::env(REPORTS_DIR) scan_chains.rpt] $chain \
    [$anchor getName] [[lindex $flops end] getName] [llength $flops]
  puts "scan chain $chain: [llength $flops] flops after [$anchor getName]"
}
if {!$spares} {
  puts "cells added: [expr {[llength $new_insts] - 1}] ([llength $new_insts] new, 1 removed)"
}
