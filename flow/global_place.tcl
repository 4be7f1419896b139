source [file join [file dirname [info script]] scan_stitch.tcl]

# every endpoint constrained
if { ![check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops] } {
  utl::error FLW 310 "the placed design has unconstrained endpoints, unclocked registers or loops"
}
