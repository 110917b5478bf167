read_db $::env(DATABASE)
set block [ord::get_db_block]

# clock tree buffers
# Zero-delay simulation lets a flop on a deeper clock branch sample data that
# its neighbour launched on the same edge, so the netlist for the shift test
# gets an ideal clock: every buffer between clk and the clock pins is taken
# out. Clock gates stay, and a clock inverter stops the test.
set clock [[$block findBTerm clk] getNet]
set queue [list $clock]
set buffers {}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      # The tree builder hangs unconnected inverters on leaves as dummy loads.
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          error "clock inverter [$inst getName] on [$net getName]"
        }
      }
      continue
    }
    if {[regexp {^(BUF|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
      set output [[lindex [lmap term [$inst getITerms] {
        expr {[$term isOutputSignal] ? $term : [continue]}
      }] 0] getNet]
      if {[string match BUF* $master] && $output ne "NULL"} {
        lappend buffers [list $inst [$net getName] $output]
      }
    }
  }
}

foreach entry [lreverse $buffers] {
  lassign $entry buffer input_name output
  set input [$block findNet $input_name]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
puts "[llength $buffers] clock buffers taken out"

write_verilog $::env(NETLIST)
