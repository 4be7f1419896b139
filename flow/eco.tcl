# constraints with the tree built
set ::clock_tree_built 1
source $::env(QUITMAN_FLOW_SDC)
set_propagated_clock [all_clocks]

# The stage reads no cell restrictions of its own. Without them repair drove a 116 um wire on the
# bus crossing with a hold buffer (HB1xp67), at 513 ps of slew.
if { ![info exists ::env(DONT_USE_CELLS)] || $::env(DONT_USE_CELLS) eq "" } {
  utl::error FLW 363 "the ECO needs DONT_USE_CELLS"
}
set_dont_use $::env(DONT_USE_CELLS)

# margins in ps
# A repair is made when setup or hold is below 3 ps, and aims at 10 ps, since the stage routes the
# whole block again (see below) and its slack then moves by a few ps.
set eco_setup_margin 3
set eco_hold_margin 3
set eco_repair_margin 10

# extracted parasitics, one SPEF read for each corner
# Extraction runs in a session of its own, because in this one it would drop the router's patches
# from the database that the stage writes.
set eco_spef $::env(RESULTS_DIR)/5_3_eco.spef
exec env ECO_ODB=$::env(RESULTS_DIR)/5_2_route.odb ECO_SPEF=$eco_spef \
  openroad -exit -no_init -threads $::env(NUM_CORES) [file join [file dirname [info script]] eco_extract.tcl] \
  >& $::env(LOG_DIR)/5_3_eco_extract.log
foreach corner {slow fast} {
  read_spef -corner $corner $eco_spef
}

proc eco_figures { } {
  return [list [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
lassign [eco_figures] setup hold slews caps
utl::info FLW 361 [format "ECO: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $setup $hold $slews $caps]
report_check_types -max_slew -max_capacitance -violators
if { $setup >= $eco_setup_margin && $hold >= $eco_hold_margin && $slews == 0 && $caps == 0 } {
  utl::info FLW 362 "ECO: nothing to repair"
  return
}

# cells as routed
set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repairs
# Only the pins and endpoints that miss are taken, with the small margins above, so that the
# routing of the rest stays as it is. Setup is repaired by sizing alone.
global_route -start_incremental
if { $slews > 0 || $caps > 0 } {
  repair_design -slew_margin 0 -cap_margin 0 -verbose
}
if { $setup < $eco_setup_margin } {
  repair_timing -setup -setup_margin $eco_repair_margin -skip_buffering -skip_gate_cloning -verbose
}
if { $hold < $eco_hold_margin } {
  repair_timing -hold -hold_margin $eco_repair_margin -verbose
}

# unbuffered inputs
# Repair leaves a net that a port drives as it is, and buffer_ports skipped the inputs under
# case analysis, so a signal input that meets logic directly gets a buffer at the port. The nets
# behind these buffers have no extracted parasitics, so they are repaired on placement estimates,
# with the flow's margins.
if { $slews > 0 || $caps > 0 } {
  set port_buffers 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if { [$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set loads [$net getITerms]
    if { [llength $loads] == 0 || ([llength $loads] == 1
         && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]) } {
      continue
    }
    lassign [$port getFirstPinLocation] placed x y
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name "[$port getName]_buffer"
    incr port_buffers
  }
  if { $port_buffers > 0 } {
    estimate_parasitics -placement
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  }
}

# legalized, with every cell free to make room
# With the other cells locked, the bus band had no free site near two resized buffers (DPL-0036).
# A cell that only changed flavour in place (RVT, LVT and SLVT twins share their size, pins and
# pin shapes) keeps its nets' global routing; its wires go with all others below.
proc flavour_base { name } {
  regsub {_ASAP7_75t_(R|L|SL)$} $name {} base
  return $base
}
set changed {}
set swapped 0
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $routed $name] } {
    lappend changed $inst
    continue
  }
  lassign [dict get $routed $name] master location
  if { $location ne [$inst getLocation] } {
    lappend changed $inst
  } elseif { $master ne [[$inst getMaster] getName] } {
    set before [[ord::get_db] findMaster $master]
    if { [flavour_base $master] eq [flavour_base [[$inst getMaster] getName]]
         && [$before getWidth] == [[$inst getMaster] getWidth]
         && [$before getHeight] == [[$inst getMaster] getHeight] } {
      incr swapped
    } else {
      lappend changed $inst
    }
  }
}
utl::info FLW 367 "ECO: $swapped cells changed flavour in place and keep their global routing"
check_placement -verbose
global_connect

# the nets of new, resized and moved cells get new global routing
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 340 "ECO: [llength $changed] cells new, resized or moved, [dict size $touched] nets with new global routing"
global_route -end_incremental

# detailed routing of the whole block
# On run R11, detailed routing of only the touched nets stopped at its start at a pin of an
# untouched cell (DRT-1231, a pin without an access point), and a second routing in the same
# session left 103 violations at the ports. The first detailed routing of the block, from the
# same pin access, had none. So every signal wire is destroyed, the global routing guides are
# kept, and the block is routed again as the flow's detailed routing stage does it.
set destroyed 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 366 "ECO: $destroyed signal nets to route again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/5_3_eco_maze.log \
  -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 341 "the ECO left nets unrouted"
}
