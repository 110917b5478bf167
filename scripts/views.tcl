source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set views $::env(VIEWS_DIR)
set corner $::env(CORNERS)
file mkdir $views
read_db $::env(VIEWS_DATABASE)

# constraints without the boundary drive
# write_timing_model would count the neighbour's driving cell into every arc,
# so the views are written from the func constraints less set_driving_cell.
set common [open constraints/hai_common.sdc]
set text [read $common]
close $common
regsub -all -line {^set_driving_cell .*$} $text {} text
set stripped [open $views/hai_common_views.sdc w]
puts $stripped $text
close $stripped
set func [open constraints/hai_func.sdc]
set text [read $func]
close $func
regsub -all {constraints/hai_common\.sdc} $text $views/hai_common_views.sdc text
set sdc [open $views/hai_views.sdc w]
puts $sdc $text
close $sdc
read_sdc $views/hai_views.sdc
source $::env(LAYER_PARASITICS_FILE)

# parasitics
if {[info exists ::env(VIEWS_UNROUTED)]} {
  estimate_parasitics -placement
} elseif {[file exists $::env(VIEWS_SPEF)]} {
  read_spef $::env(VIEWS_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(VIEWS_SPEF)
  read_spef $::env(VIEWS_SPEF)
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# liberty of this corner
write_timing_model $views/hai_$corner.lib

# corner-free views, once
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/hai.lef
  write_verilog $views/hai.v
  write_sdc -no_timestamp $views/hai.sdc
}
