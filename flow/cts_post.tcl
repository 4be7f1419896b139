set block [ord::get_db_block]

# buffers below a net, breadth first
proc tree_buffers { net } {
  set found {}
  set level [list $net]
  set depth 0
  while { [llength $level] > 0 } {
    set next {}
    foreach level_net $level {
      foreach iterm [$level_net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { ![regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]] } {
          continue
        }
        lappend found [list $inst $depth]
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend next [$out getNet]
          }
        }
      }
    }
    set level $next
    incr depth
  }
  return $found
}

proc drives_buffer { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal]
         && [regexp {^(BUF|CLKBUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# late clock arrival at a register's clock pin, rising edge
proc clock_arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  return [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
}

# the clock gate above a register clock pin, or root
proc clock_group { pin } {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [input_net $inst]
  }
  return root
}

# mean arrival of each group of core_clk registers, and of all of them, in ps
proc group_arrivals { } {
  estimate_parasitics -placement
  report_worst_slack -max
  set sums {}
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set arrival [expr { [clock_arrival $pin] * 1e12 }]
    dict lappend sums [clock_group $pin] $arrival
    set total [expr { $total + $arrival }]
    incr count
  }
  set means {}
  dict for {group values} $sums {
    dict set means $group [list [expr { [tcl::mathfunc::double [expr [join $values +]]] / [llength $values] }] [llength $values]]
  }
  return [list [expr { $total / $count }] $means]
}

proc new_clock_buffer { block name driver_net location } {
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach iterm [$driver_net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# leaves across macros
# A leaf whose registers lie on two sides of a macro gets a copy of its buffer for each side but
# the one with the most registers, fed from the same net, so that no leaf wire runs round a macro.
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lappend macro_boxes [list [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
      [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]]
  }
}

proc macro_side { box x y } {
  lassign $box x0 y0 x1 y1
  set outside [list [expr { $x0 - $x }] W [expr { $x - $x1 }] E [expr { $y0 - $y }] S [expr { $y - $y1 }] N]
  set best_side ""
  set best 0
  foreach { distance side } $outside {
    if { $best_side eq "" || $distance > $best } {
      set best $distance
      set best_side $side
    }
  }
  return $best_side
}

set split_leaves 0
set split_buffers 0
foreach port {core_clk cfg_clk} {
  foreach item [tree_buffers [[$block findBTerm $port] getNet]] {
    set driver [lindex $item 0]
    set leaf [output_net $driver]
    if { $leaf eq "NULL" || [drives_buffer $leaf] } {
      continue
    }
    set sinks {}
    foreach iterm [$leaf getITerms] {
      if { [$iterm isInputSignal] } {
        lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
      }
    }
    if { [llength $sinks] < 2 } {
      continue
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set low_x [tcl::mathfunc::min {*}$xs]
    set high_x [tcl::mathfunc::max {*}$xs]
    set low_y [tcl::mathfunc::min {*}$ys]
    set high_y [tcl::mathfunc::max {*}$ys]
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if { $high_x <= $x0 || $low_x >= $x1 || $high_y <= $y0 || $low_y >= $y1 } {
        continue
      }
      set sides {}
      foreach sink $sinks {
        dict lappend sides [macro_side $box [lindex $sink 1] [lindex $sink 2]] $sink
      }
      if { [dict size $sides] < 2 } {
        continue
      }
      set largest ""
      dict for { side members } $sides {
        if { $largest eq "" || [llength $members] > [llength [dict get $sides $largest]] } {
          set largest $side
        }
      }
      set in_net [input_net $driver]
      dict for { side members } $sides {
        set sum_x 0
        set sum_y 0
        foreach sink $members {
          set sum_x [expr { $sum_x + [lindex $sink 1] }]
          set sum_y [expr { $sum_y + [lindex $sink 2] }]
        }
        set centre [list [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]]
        if { $side eq $largest } {
          $driver setLocation {*}$centre
          continue
        }
        set name "[$driver getName]_$side"
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        set copy_net [odb::dbNet_create $block "[$leaf getName]_$side"]
        $copy_net setSigType CLOCK
        foreach iterm [$copy getITerms] {
          if { [$iterm isInputSignal] } {
            $iterm connect $in_net
          } elseif { [$iterm isOutputSignal] } {
            $iterm connect $copy_net
          }
        }
        foreach sink $members {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation {*}$centre
        $copy setPlacementStatus PLACED
        incr split_buffers
      }
      incr split_leaves
      break
    }
  }
}
global_connect
utl::info FLW 336 "$split_leaves leaves across a macro split by $split_buffers copies of their buffers"

# group balancing
# The tree builder leaves the ungated registers about 60 ps behind the large gated groups, which
# costs hold buffers on every scan and data path between them. Delay buffers that it put on the
# ungated registers' own trunk are taken out first, then gated groups still early get buffers
# at their clock gate's output.
set buffer_delay 20.0
lassign [group_arrivals] mean means
utl::info FLW 332 [format "core_clk registers at %.1f ps on average, ungated %.1f ps" $mean [lindex [dict get $means root] 0]]
set ungated_pin ""
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if { [clock_group $pin] eq "root" } {
    set ungated_pin $pin
    break
  }
}
set removed 0
while { [lindex [dict get $means root] 0] - $mean > $buffer_delay / 2 } {
  set net [[sta::sta_to_db_pin $ungated_pin] getNet]
  set candidate "NULL"
  while { $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
    set inst [[$net getFirstOutput] getInst]
    if { [string match delaybuf* [$inst getName]] && [llength [$net getITerms]] == 2 } {
      set candidate $inst
    }
    set net [input_net $inst]
  }
  if { $candidate eq "NULL" } {
    break
  }
  set in_net [input_net $candidate]
  set out_net [output_net $candidate]
  foreach iterm [$out_net getITerms] {
    if { [$iterm getInst] ne $candidate } {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $candidate
  odb::dbNet_destroy $out_net
  incr removed
  lassign [group_arrivals] mean means
}
set added 0
for {set pass 0} {$pass < 3} {incr pass} {
  set pass_added 0
  dict for {group entry} $means {
    lassign $entry group_mean group_count
    if { $group eq "root" } {
      continue
    }
    set count [expr { int(round(($mean - $group_mean) / $buffer_delay)) }]
    set gate [$block findInst $group]
    for {set index 0} {$index < $count} {incr index} {
      set name "[regsub -all {[^A-Za-z0-9]+} $group _]_delay_${pass}_$index"
      new_clock_buffer $block $name [output_net $gate] [$gate getLocation]
      incr pass_added
    }
  }
  if { $pass_added == 0 } {
    break
  }
  incr added $pass_added
  lassign [group_arrivals] mean means
}

utl::info FLW 333 [format "took out %d delay buffers and added %d behind clock gates, ungated registers now at %.1f ps against %.1f" \
  $removed $added [lindex [dict get $means root] 0] $mean]
dict for {group entry} $means {
  utl::info FLW 334 [format "%-50s %5d registers %+6.1f ps" $group [lindex $entry 1] [expr { [lindex $entry 0] - $mean }]]
}

# SRAM clock pins
# Each macro gets a buffer of its own, fed from the net one level above the leaf buffer nearest to
# it, so it is clocked about one buffer ahead of the registers around it. That serves the macros'
# 50 ps input hold, and their outputs, which come 218 ps after the clock, gain the same time for
# setup. Hung straight on a tree net, the clock pins (25 fF each) slowed that branch by 250 ps.
# The buffers stand outside the bus band, where the grid has only every other M6 strap.
set band_y0 [[$block getCoreArea] yMax]
set band_y1 [[$block getCoreArea] yMin]
foreach bterm [$block getBTerms] {
  if { [string match "bus_*" [$bterm getName]] } {
    set band_y0 [expr { min($band_y0, [[$bterm getBBox] yMin] - 3 * $dbu) }]
    set band_y1 [expr { max($band_y1, [[$bterm getBBox] yMax] + 3 * $dbu) }]
  }
}
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend sram_pins [list $inst_name $net_name] $pin_name
}
dict for {key pin_names} $sram_pins {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] ok pin_x pin_y

  set best "NULL"
  set best_distance 0
  foreach item [tree_buffers $net] {
    set buffer [lindex $item 0]
    set out [output_net $buffer]
    if { $out eq "NULL" || [drives_buffer $out] } {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best eq "NULL" || $distance < $best_distance } {
      set best $buffer
      set best_distance $distance
    }
  }
  set target $net
  if { $best ne "NULL" } {
    set target [input_net $best]
    set driver [$target getFirstOutput]
    if { $driver ne "NULL" && [regexp {^(BUF|CLKBUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      set target [input_net [$driver getInst]]
    }
  }

  set name "sram_clkbuf_[regsub -all {[^A-Za-z0-9]+} $inst_name _]"
  set clock_net [odb::dbNet_create $block "${name}_net"]
  $clock_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  [$buffer findITerm A] connect $target
  [$buffer findITerm Y] connect $clock_net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $clock_net
  }
  set box [$inst getBBox]
  set step [expr { 3 * $dbu }]
  set x [expr { $pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - $step : [$box xMax] + $step }]
  set y $pin_y
  if { $y > $band_y0 && $y < $band_y1 } {
    set y [expr { $y - $band_y0 < $band_y1 - $y ? $band_y0 - $dbu : $band_y1 + $dbu }]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 330 [format "%s (%s) on %s through %s" $inst_name [join $pin_names " "] \
    [$target getName] $name]
}
global_connect

# trunk rule
# Nets that drive other tree buffers get double spacing on M5 and M6. Widths stay at the minimum,
# since neither layer allows a width between one and five times it.
set rule [$block findNonDefaultRule clock_trunk]
if { $rule eq "NULL" } {
  create_ndr -name clock_trunk -spacing {M5 0.048 M6 0.064}
}
set trunk_nets {}
foreach port {core_clk cfg_clk} {
  set root [[$block findBTerm $port] getNet]
  if { [drives_buffer $root] } {
    lappend trunk_nets $root
  }
  foreach item [tree_buffers $root] {
    set out [output_net [lindex $item 0]]
    if { $out ne "NULL" && [drives_buffer $out] } {
      lappend trunk_nets $out
    }
  }
}
set trunk_count 0
foreach net [lsort -unique $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk_count
}
utl::info FLW 331 "double spacing on $trunk_count clock trunk nets"

# scan order by clock leaf
# Each chain keeps its flops, but they are taken leaf by leaf, in the order in which the placed
# chain first reached each leaf, so that most shift paths start and end on one clock net. Shift
# hold between leaves and clock gates cost most of the hold buffers before.
set chain_elements {}
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt]
foreach line [split [read $chain_file] "\n"] {
  set fields [split $line "\t"]
  if { [llength $fields] == 3 } {
    lassign $fields chain name master
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 339 "scan chain element $name not in the design"
    }
    dict lappend chain_elements $chain $inst
  }
}
close $chain_file
if { [dict size $chain_elements] != 8 } {
  utl::error FLW 337 "expected 8 scan chains in scan_chains.txt, found [dict size $chain_elements]"
}

proc remove_dangling { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if { $loads > 0 || $driver eq "NULL"
         || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] } {
      return
    }
    set inst [$driver getInst]
    set next [input_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set restitched 0
set chain_list [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
dict for { chain elements } $chain_elements {
  # chain 7 starts with the cfg_clk flops and the lockup latch, which stay as they are
  set head {}
  set flops $elements
  foreach inst $elements {
    if { [string match DLL* [[$inst getMaster] getName]] } {
      set cut [lsearch -exact $elements $inst]
      set head [lrange $elements 0 $cut]
      set flops [lrange $elements [expr { $cut + 1 }] end]
    }
  }
  set head_net [[[lindex $flops 0] findITerm SI] getNet]

  # the chain's end, at the scan_mode gate ahead of the scan_out port buffer
  set gate [$block findInst "scan_out_gate_$chain"]
  if { $gate eq "NULL" } {
    utl::error FLW 360 "scan_out\[$chain\] has no scan_mode gate"
  }
  set tail_load [$gate findITerm A]
  set old_tail_net [$tail_load getNet]

  set leaves {}
  set by_leaf {}
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if { ![dict exists $by_leaf $leaf] } {
      lappend leaves $leaf
    }
    dict lappend by_leaf $leaf $inst
  }
  set order {}
  foreach leaf $leaves {
    lappend order {*}[dict get $by_leaf $leaf]
  }

  set old_nets {}
  set previous $head_net
  foreach inst $order {
    set input [$inst findITerm SI]
    set old [$input getNet]
    if { $old ne $previous } {
      lappend old_nets $old
      $input disconnect
      $input connect $previous
      incr restitched
    }
    set previous [[$inst findITerm QN] getNet]
  }
  if { $old_tail_net ne $previous } {
    lappend old_nets $old_tail_net
    $tail_load disconnect
    $tail_load connect $previous
  }
  foreach net [lsort -unique $old_nets] {
    remove_dangling $net
  }
  foreach inst [concat $head $order] {
    puts $chain_list "$chain\t[$inst getName]\t[[$inst getMaster] getName]"
  }
}
close $chain_list
global_connect
utl::info FLW 338 "scan chains taken leaf by leaf, $restitched scan inputs moved"

# scan inputs fed from the output stage
# The chain also takes the stage 2 flops, whose outputs drive the bus_out ports through an
# inverter and the port buffer under a 500 ps output budget. Hold repair at global routing then
# inserted hundreds of buffers on these nets and left their SI pins failing, so each such SI pin
# gets a buffer of its own first, which repair can then size and extend.
set isolation_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set isolated 0
foreach port [$block getBTerms] {
  if { [$port getIoType] ne "OUTPUT" || [set port_net [$port getNet]] eq "NULL" } {
    continue
  }
  set nets [list $port_net]
  set net $port_net
  for {set level 0} {$level < 3} {incr level} {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set net [input_net [$driver getInst]]
    lappend nets $net
  }
  foreach net $nets {
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] ne "SI" } {
        continue
      }
      set flop [$iterm getInst]
      set name "scan_isolation_$isolated"
      set scan_net [odb::dbNet_create $block "${name}_net"]
      set buffer [odb::dbInst_create $block $isolation_master $name]
      $iterm disconnect
      $iterm connect $scan_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $scan_net
      $buffer setLocation {*}[$flop getLocation]
      $buffer setPlacementStatus PLACED
      incr isolated
    }
  }
}
global_connect
utl::info FLW 335 "$isolated scan inputs behind their own buffer"

# constraints with the tree built, and repair at both corners
# Port budgets then count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(QUITMAN_FLOW_SDC)
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
set result [catch { detailed_placement } message]
if { $result != 0 } {
  save_progress 4_1_error
  error "detailed placement after the clock tree's repair failed: $message"
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
