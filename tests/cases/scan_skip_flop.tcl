read_db $::env(DATABASE)
set block [ord::get_db_block]

proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  error "no scan input on [$net getName]"
}

# Chain 5 loses its tenth flop: the eleventh takes its scan input from the ninth.
set net [[$block findBTerm "scan_in\[5\]"] getNet]
for {set position 1} {$position < 10} {incr position} {
  set net [[[next_flop $net] findITerm QN] getNet]
}
set skipped [next_flop $net]
set after [next_flop [[$skipped findITerm QN] getNet]]
set si [$after findITerm SI]
$si disconnect
$si connect $net
puts "[$after getName] now follows the ninth flop of chain 5, [$skipped getName] is left out"

write_db $::env(OUTPUT)
