read_db $::env(DATABASE)

# A metal-only change's spare flops take, in the written netlist alone, the
# names of the registers that they hold, so that the proofs find them.
if {[info exists ::env(ECO_REGISTERS)] && $::env(ECO_REGISTERS) ne ""} {
  set channel [open $::env(ECO_REGISTERS)]
  set renamed 0
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line spare register
    set inst [[ord::get_db_block] findInst $spare]
    if {$inst eq "NULL"} {
      error "spare flop $spare of $::env(ECO_REGISTERS) not found"
    }
    $inst rename $register
    incr renamed
  }
  close $channel
  if {$renamed == 0} {
    error "$::env(ECO_REGISTERS) names no spare flop"
  }
}
write_verilog $::env(NETLIST)
