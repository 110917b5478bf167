# constraints of one mode, with the port budgets resolved on this layout
# The mode's constraints count the port delays from the register whose clock
# arrival is nearest the registers' mean, which is known only with the tree's
# parasitics and a propagated clock; they are therefore read a second time
# once the clock is propagated, and written out with that register named, so
# that the view needs no helper of the sign-off tool.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
read_db $::env(VIEWS_DATABASE)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(VIEWS_SPEF)
read_sdc constraints/hai_$mode.sdc
set_propagated_clock [all_clocks]
read_sdc constraints/hai_$mode.sdc
set_propagated_clock [all_clocks]

set file $views/hai_$mode.sdc
write_sdc -no_timestamp $file
set channel [open $file]
set text [read $channel]
close $channel
if {![regexp -- {-reference_pin} $text]} {
  error "$file: the port delays name no reference register"
}
puts "constraints of mode $mode written to $file"
