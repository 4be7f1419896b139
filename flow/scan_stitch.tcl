set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set cfg_chain 7

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Snake order over the group's bounding box. The columns are about sqrt(3 * area / flops) wide,
# which balances the step along a column against the sideways step inside it, and their count is
# even, so a group entered at its south edge is also left there.
proc scan_snake_order { insts from_east } {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [scan_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set width [expr { [tcl::mathfunc::max {*}$xs] - $x_low + 1 }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1 }]
  set pitch [expr { sqrt(3.0 * $width * $height / [llength $insts]) }]
  set columns [expr { max(2, 2 * int(round($width / $pitch / 2.0))) }]

  set keyed {}
  foreach inst $insts x $xs y $ys {
    set column [expr { int(($x - $x_low) * $columns / $width) }]
    if { $from_east } {
      set column [expr { $columns - 1 - $column }]
    }
    set along [expr { $column % 2 ? -$y : $y }]
    lappend keyed [list $column $along $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  return $sorted
}

proc scan_port_x { block name } {
  set port [$block findBTerm $name]
  if { $port == "NULL" } {
    error "scan_stitch: no port $name"
  }
  lassign [$port getFirstPinLocation] placed x y
  return [expr { $placed ? $x : 0 }]
}

# scan flops by clock
set core_flops {}
set cfg_flops {}
foreach {clock group} {core_clk core_flops cfg_clk cfg_flops} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [regexp {^SDFH} [[$inst getMaster] getName]] } {
      lappend $group $inst
    }
  }
}
set scan_flop_count 0
foreach inst [$block getInsts] {
  if { [regexp {^SDFH} [[$inst getMaster] getName]] } {
    incr scan_flop_count
  }
}
if { $scan_flop_count != [llength $core_flops] + [llength $cfg_flops] } {
  error "scan_stitch: $scan_flop_count scan flops, but [llength $core_flops] on core_clk and [llength $cfg_flops] on cfg_clk"
}

# chain lengths
set total [expr { [llength $core_flops] + [llength $cfg_flops] }]
set core_lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { $total / $chain_count + ($chain < $total % $chain_count) }]
  if { $chain == $cfg_chain } {
    set length [expr { $length - [llength $cfg_flops] }]
  }
  if { $length < 1 } {
    error "scan_stitch: chain $chain has no room for core_clk flops"
  }
  lappend core_lengths $length
}

# bands from west to east, handed to the chains in the order of their ports
set chain_x {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set x [expr { [scan_port_x $block "scan_in\[$chain\]"] + [scan_port_x $block "scan_out\[$chain\]"] }]
  lappend chain_x [list $chain $x]
}
set keyed {}
foreach inst $core_flops {
  lappend keyed [list [lindex [scan_center $inst] 0] $inst]
}
set by_x {}
foreach item [lsort -integer -index 0 $keyed] {
  lappend by_x [lindex $item 1]
}
set bands {}
set start 0
foreach item [lsort -integer -index 1 $chain_x] {
  set chain [lindex $item 0]
  set length [lindex $core_lengths $chain]
  dict set bands $chain [lrange $by_x $start [expr { $start + $length - 1 }]]
  incr start $length
}

# scan_mode behind a port buffer
# Port buffering skips inputs under case analysis, and the flow holds scan_mode at 0, so the port
# would drive its loads across the die: 17 pins over the slew limit in runs R10 to R12, which
# only the ECO stage on the routed database mended. With its own buffer here, the repairs of
# placement and of the later stages buffer the net behind it like any other.
set mode_port [$block findBTerm scan_mode]
set mode_port_net [$mode_port getNet]
if { $mode_port_net == "NULL" } {
  error "scan_stitch: scan_mode is not connected"
}
set mode_loads [$mode_port_net getITerms]
if { [llength $mode_loads] == 1
     && [regexp {^BUF} [[[[lindex $mode_loads 0] getInst] getMaster] getName]] } {
  set mode_net [[[[lindex $mode_loads 0] getInst] findITerm Y] getNet]
} else {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] scan_mode_buffer]
  set mode_net [odb::dbNet_create $block scan_mode_buffered]
  foreach iterm $mode_loads {
    $iterm disconnect
    $iterm connect $mode_net
  }
  [$buffer findITerm A] connect $mode_port_net
  [$buffer findITerm Y] connect $mode_net
  lassign [$mode_port getFirstPinLocation] placed x y
  set core [$block getCoreArea]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set chain_file [expr { [info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE) : "$::env(RESULTS_DIR)/scan_chains.txt" }]
set chain_list [open $chain_file w]

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set from_east [expr { [scan_port_x $block "scan_in\[$chain\]"] > [scan_port_x $block "scan_out\[$chain\]"] }]
  set order [scan_snake_order [dict get $bands $chain] $from_east]

  # chain input, behind the port buffer if there is one
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $previous
  }
  set loads [$previous getITerms]
  set buffer [expr { [llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL" }]
  if { $buffer == "NULL" || ![regexp {^BUF} [[$buffer getMaster] getName]] } {
    # The port has no load when the ports are buffered, so it gets its own buffer here.
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    lassign [$port getFirstPinLocation] placed x y
    $buffer setLocation $x [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
  }
  set previous [[$buffer findITerm Y] getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm Y] connect $previous
  }

  # cfg_clk flops first, then a lockup latch that holds their last bit for half a cycle
  set elements {}
  if { $chain == $cfg_chain && [llength $cfg_flops] } {
    set cfg_x 0
    foreach inst $cfg_flops {
      incr cfg_x [lindex [scan_center $inst] 0]
    }
    set cfg_from_east [expr { [scan_port_x $block "scan_in\[$chain\]"] > $cfg_x / [llength $cfg_flops] }]
    set cfg_order [scan_snake_order $cfg_flops $cfg_from_east]
    foreach inst $cfg_order {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$inst findITerm QN] getNet]
      lappend elements $inst
    }
    set last [lindex $cfg_order end]
    regexp {_(ASAP7_75t_\w+)$} [[$last getMaster] getName] -> vt
    set latch [odb::dbInst_create $block [$db findMaster DLLx1_$vt] scan_lockup_$chain]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
    [$latch findITerm Q] connect $previous
    lassign [$last getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    lappend elements $latch
  }

  # core_clk flops in snake order
  foreach inst $order {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
    lappend elements $inst
  }

  # chain output, in place of the tie that the port had
  set port [$block findBTerm "scan_out\[$chain\]"]
  set load $port
  set net [$port getNet]
  if { $net != "NULL" } {
    set driver [$net getFirstOutput]
    set source [expr { $driver == "NULL" ? "" : [[[$driver getInst] getMaster] getName] }]
    if { [regexp {^BUF} $source] && [llength [$net getITerms]] == 1 } {
      set load [[$driver getInst] findITerm A]
      set net [$load getNet]
      set driver [$net getFirstOutput]
      set source [expr { $driver == "NULL" ? "" : [[[$driver getInst] getMaster] getName] }]
    }
    if { $source != "" && ![regexp {^TIE} $source] } {
      error "scan_stitch: scan_out\[$chain\] is driven by $source, not by a tie"
    }
  }
  $load disconnect
  if { $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1 } {
    if { $driver != "NULL" } {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
  }

  # The port was tied when the ports were buffered, so it gets its own buffer here.
  if { $load eq $port } {
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $port_net
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $port_net
    set load [$buffer findITerm A]
    lassign [$port getFirstPinLocation] placed x y
    $buffer setLocation $x [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
  }
  # The chain's end reaches the port buffer through an AND with scan_mode, so scan_out stays low
  # outside scan test: some chains end on data registers that are unknown for a while after a
  # reset.
  set gated [odb::dbNet_create $block "scan_out_${chain}_gated"]
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $mode_net
  [$gate findITerm Y] connect $gated
  $load connect $gated
  $gate setLocation {*}[[$load getInst] getLocation]
  $gate setPlacementStatus PLACED

  set flop_count 0
  foreach inst $elements {
    set master [[$inst getMaster] getName]
    if { [regexp {^SDFH} $master] } {
      incr flop_count
    }
    puts $chain_list "$chain\t[$inst getName]\t$master"
  }
  puts "scan_stitch: chain $chain has $flop_count flops"
}
close $chain_list

global_connect
