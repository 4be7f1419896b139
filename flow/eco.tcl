# The stage reads no cell restrictions of its own. Without them repair drove a 116 um wire on the
# bus crossing with a hold buffer (HB1xp67), at 513 ps of slew.
if { ![info exists ::env(DONT_USE_CELLS)] || $::env(DONT_USE_CELLS) eq "" } {
  utl::error FLW 363 "the ECO needs DONT_USE_CELLS"
}
set_dont_use $::env(DONT_USE_CELLS)

# margins in ps
# The stage repairs when setup or hold is below 3 ps, or when a slew or capacitance limit is
# broken. It then takes every endpoint below 10 ps, since it routes the whole block again (see
# below) and slack moves by a few ps with that: by +3.5 ps on run R12's worst hold endpoint.
set eco_setup_margin 3
set eco_hold_margin 3
set eco_repair_margin 10

# After its routing the stage extracts and times the block again, and repairs once more if it is
# still below the margins. The figures after the last round are logged (FLW-0368) and left to
# sign-off.
set eco_rounds 2

# extracted parasitics, one SPEF read for each corner
# Extraction runs in a session of its own, because in this one it would drop the router's patches
# from the database that the stage writes.
set ::eco_extract_script [file join [file dirname [info script]] eco_extract.tcl]
proc eco_parasitics { odb spef log } {
  exec env ECO_ODB=$odb ECO_SPEF=$spef \
    openroad -exit -no_init -threads $::env(NUM_CORES) $::eco_extract_script >& $log
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::eco_spef $spef
}
eco_parasitics $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_3_eco.spef \
  $::env(LOG_DIR)/5_3_eco_extract.log

# constraints with the tree built, read once the extracted parasitics are in
# The port budgets count from the register nearest the mean clock arrival, which is chosen when
# the constraints are read. On run R12's routed database, read before the parasitics, they took a
# register whose clock came at least 7 ps after the mean at the fast corner, and the stage read
# hold +10.3 ps on an input path (bus_in_sample[183]) where sign-off's functional constraints
# read -3.1 ps on the same parasitics; read after them, -6.2 ps. OpenSTA can't replace such a
# delay safely, so the choice stands for every round of the stage.
set ::clock_tree_built 1
source $::env(QUITMAN_FLOW_SDC)
set_propagated_clock [all_clocks]

proc eco_figures { } {
  return [list [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

proc flavour_base { name } {
  regsub {_ASAP7_75t_(R|L|SL)$} $name {} base
  return $base
}

# pins over the slew limit, from the timer's report
proc eco_slew_pins { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin] } {
      lappend pins $pin
    }
  }
  set count [sta::max_slew_violation_count]
  if { $count > 0 && [llength $pins] == 0 } {
    utl::error FLW 371 "ECO: $count slew violations, but none read from the report"
  }
  return $pins
}

# A net whose load is over the slew limit gets a driver of the next faster flavour (RVT to LVT,
# LVT to SLVT), which shares its size, pins and pin shapes, so every wire stays. Repair by sizing
# or buffering works on its own wire estimates, which missed run R15's one pin at 324.5 ps (limit
# 320), behind a BUFx3 in LVT, and changes the routing.
proc eco_faster_drivers { } {
  set faster {R L L SL}
  set swapped 0
  foreach name [eco_slew_pins] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if { [llength $pin] == 0 } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt] } {
      continue
    }
    set twin [[ord::get_db] findMaster $stem[dict get $faster $vt]]
    if { $twin eq "NULL" } {
      continue
    }
    $inst swapMaster $twin
    utl::info FLW 372 "ECO: [$inst getName] $master to [$twin getName] for the slew at $name"
    incr swapped
  }
  return $swapped
}

# clock repair before each round (eco_clock.tcl)
source [file join [file dirname [info script]] eco_clock.tcl]

set block [ord::get_db_block]
for { set round 1 } { 1 } { incr round } {
  eco_clock_repair $round [expr { $round <= $eco_rounds }]
  set upsize [llength $::eco_clock_upsize]
  lassign [eco_figures] setup hold slews caps
  utl::info FLW 361 [format "ECO round %d: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations, %d clock leaf drivers to upsize" \
    $round $setup $hold $slews $caps $upsize]
  report_check_types -max_slew -max_capacitance -violators
  if { $setup >= $eco_setup_margin && $hold >= $eco_hold_margin && $slews == 0 && $caps == 0 && $upsize == 0 } {
    utl::info FLW 362 "ECO round $round: nothing to repair"
    break
  }

  # A load over the slew limit first gets a faster driver, outside incremental global routing,
  # which keeps every wire. Inside it, run R15's swap lost the wires of the driver's two nets (both
  # open at sign-off). If that closes the round, the routing stays as it is.
  if { $slews > 0 && [eco_faster_drivers] > 0 } {
    lassign [eco_figures] setup hold slews caps
    utl::info FLW 370 [format "ECO round %d after faster drivers: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
      $round $setup $hold $slews $caps]
    if { $setup >= $eco_setup_margin && $hold >= $eco_hold_margin && $slews == 0 && $caps == 0 && $upsize == 0 } {
      utl::info FLW 362 "ECO round $round: nothing more to repair, the routing is kept"
      break
    }
  }
  if { $round > $eco_rounds } {
    utl::warn FLW 368 [format "ECO: %d rounds left setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations, %d clock leaf drivers to upsize" \
      $eco_rounds $setup $hold $slews $caps $upsize]
    break
  }

  # cells as routed
  set routed {}
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # repairs
  # Setup is repaired by sizing alone. Both repairs take every endpoint below the repair margin,
  # since the routing below moves the slack of all paths a little.
  global_route -start_incremental
  if { $upsize > 0 } {
    eco_clock_upsize $round
  }
  if { $slews > 0 || $caps > 0 } {
    repair_design -slew_margin 0 -cap_margin 0 -verbose
  }
  repair_timing -setup -setup_margin $eco_repair_margin -skip_buffering -skip_gate_cloning -verbose
  repair_timing -hold -hold_margin $eco_repair_margin -verbose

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

  # legalized, with the cells on nets routed above M4 held in place
  # A moved cell's nets get new global routing, which takes the lower layers: on run R12's
  # database, legalization moved a bus crossing repeater by 0.16 um, its 96 um net went from M6
  # to M2 and M3, and its load's slew from under the limit to 514 ps. Cells whose size did not
  # change are therefore held where they touch such a net; the others stay free, since with every
  # other cell locked the bus band had no free site near two resized buffers (DPL-0036).
  # A cell that only changed flavour in place (RVT, LVT and SLVT twins share their size, pins
  # and pin shapes) keeps its nets' global routing; its wires go with all others below.
  set held {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set high 0
    foreach guide [$net getGuides] {
      if { [[$guide getLayer] getRoutingLevel] >= 5 } {
        set high 1
        break
      }
    }
    if { !$high } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $routed $name] } {
        continue
      }
      set before [[ord::get_db] findMaster [lindex [dict get $routed $name] 0]]
      if { [$before getWidth] == [[$inst getMaster] getWidth] } {
        dict set held $name $inst
      }
    }
  }
  dict for {name inst} $held {
    $inst setPlacementStatus LOCKED
  }
  utl::info FLW 369 "ECO round $round: [dict size $held] cells on nets above M4 held in place"
  set changed {}
  set swapped 0
  detailed_placement
  dict for {name inst} $held {
    $inst setPlacementStatus PLACED
  }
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
  utl::info FLW 367 "ECO round $round: $swapped cells changed flavour in place and keep their global routing"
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
  utl::info FLW 340 "ECO round $round: [llength $changed] cells new, resized or moved, [dict size $touched] nets with new global routing"
  global_route -end_incremental

  # A round that changed nothing ends the stage: another would repair on the same parasitics
  # again, and on run R15's database such a second round stopped in repair_design (RSZ-0074, no
  # tree from the global routes of an untouched net). A cell that changed flavour inside
  # incremental global routing loses its nets' wires, so such a round routes the block below.
  if { [llength $changed] == 0 && $swapped == 0 } {
    utl::warn FLW 368 "ECO: round $round changed nothing, and is left below its margins"
    break
  }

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
  utl::info FLW 366 "ECO round $round: $destroyed signal nets to route again"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc_$round.rpt \
    -output_maze $::env(RESULTS_DIR)/5_3_eco_maze_$round.log -verbose 1
  if { ![design_is_routed] } {
    utl::error FLW 341 "the ECO left nets unrouted"
  }

  # the new routing, extracted and timed for the next round
  set routed_db $::env(RESULTS_DIR)/5_3_eco_route_$round.odb
  write_db $routed_db
  eco_parasitics $routed_db $::env(RESULTS_DIR)/5_3_eco_route_$round.spef \
    $::env(LOG_DIR)/5_3_eco_extract_$round.log
}
