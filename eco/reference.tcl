source [file join [file dirname [info script]] eco.tcl]

# The base revision's synthesized netlist takes the same change as its
# layout, with flops as synthesis maps them.
# Several changes apply in turn, each with the nets located for it.
read_db $::env(ECO_REFERENCE)
set block [ord::get_db_block]
set logic_files $::env(ECO_LOGIC)
set located_files $::env(ECO_LOCATED)
if {[llength $logic_files] != [llength $located_files]} {
  utl::error ECO 50 "[llength $logic_files] changes but [llength $located_files] located files"
}
foreach logic $logic_files located $located_files {
  set ::env(ECO_LOCATED) $located
  source $logic
}
write_verilog $::env(ECO_REFERENCE_NETLIST)
