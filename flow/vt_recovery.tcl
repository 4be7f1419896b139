set project [file normalize [file dirname [info script]]/..]

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set start_database [setting VT_START $project/build/flow/results/asap7/quitman/base/6_final.odb]
set results [setting VT_RESULTS $project/build/vt/results/asap7/quitman/base]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
file mkdir $results
set started [clock seconds]

# Parasitics come from the SPEF that the flow's final report extracted from the routed database,
# with OpenROAD's extractor and the platform's rules. Extracting here would drop the router's
# patches from the database that is written. VT_PARASITICS=placement estimates the wires from
# placement instead, which only serves to try the recovery before the layout is routed.
set parasitics [setting VT_PARASITICS extracted]
if { $parasitics ni {extracted placement} } {
  error "VT_PARASITICS is extracted or placement, not $parasitics"
}
set spef [setting VT_SPEF [file rootname $start_database].spef]

# margins in ps above the sign-off limits
set setup_margin [setting VT_SETUP_MARGIN 15]
set hold_margin [setting VT_HOLD_MARGIN 10]
set max_rounds [setting VT_ROUNDS 12]

# Slew is held this far below Liberty's limit in ps, a tenth of the library's 320 ps, and
# capacitance within its limit.
set slew_margin [setting VT_SLEW_MARGIN 32]

# The delay that a swap adds is measured with every candidate swapped at once, and is then taken
# 1.2 times, for the slower edge that it hands to the next stage.
set delay_factor 1.2

# An endpoint that starts below a margin may not lose more than this, in ps, which covers the
# rounding of the timer between updates.
set noise 0.01

proc elapsed { } {
  return [format "%.1f min" [expr { ([clock seconds] - $::started) / 60.0 }]]
}

# libraries by corner
foreach corner {SS TT FF} {
  set libraries($corner) {}
  foreach vt {RVT LVT SLVT} {
    lappend libraries($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  foreach library $libraries($corner) {
    read_liberty $library
  }
}

# The SRAMs have one typical view, which serves every corner under the derate of the constraints.
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
  foreach corner {SS TT FF} {
    lappend libraries($corner) $lib_dir/$macro.lib
  }
}

read_db $start_database
set db [ord::get_db]
set block [ord::get_db_block]

# parasitics
# A swap changes no wire, so one set of parasitics serves every round and corner.
if { $parasitics eq "placement" } {
  set spef $results/vt_recovery_placement.spef
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
}
if { ![file exists $spef] } {
  error "no parasitics in $spef"
}
read_spef -name layout $spef

# modes and corners
# Each mode is timed at the three corners with the constraints that sign-off reads. The
# constraints go to the mode created last, and a mode's corners must be defined before its
# constraints, which take the port budgets from the clock arrivals. The timer is reset once the
# second mode's corners are added.
set scenes {}
set ::clock_tree_built 1
foreach mode {func shift} {
  set_mode $mode
  foreach corner {SS TT FF} {
    set scene ${mode}_[string tolower $corner]
    define_scene $scene -mode $mode -liberty $libraries($corner) -spef layout
    lappend scenes $scene
  }
  sta::delays_invalid
  sta::arrivals_invalid

  # The port budget procedures keep one list of the ports they have given a reference pin, and
  # refuse a second delay on such a port. Each mode sets its own delays, so the list starts empty.
  if { [namespace exists ::clock_arrival] } {
    set ::clock_arrival::referenced {}
  }
  read_sdc $project/constraints/quitman_$mode.sdc
  set_propagated_clock [all_clocks]

  # OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, which
  # would leave every register behind a gate untimed in scan shift. The enable is left free in
  # that mode instead, so the shift paths are timed together with the capture paths.
  if { $mode eq "shift" } {
    unset_case_analysis [get_ports scan_en]
  }
}
report_parasitic_annotation
utl::info FLW 340 "timing loaded after [elapsed]"

# worst slack of each scene in ps
proc scene_slacks { } {
  set figures {}
  foreach scene $::scenes {
    foreach side {max min} {
      dict set figures $scene $side [expr { [sta::worst_slack_scene $scene $side] * 1e12 }]
    }
  }
  return $figures
}

proc report_scenes { label figures } {
  foreach scene $::scenes {
    utl::info FLW 341 [format "%-6s %-9s setup %8.1f ps  hold %8.1f ps" $label $scene \
      [dict get $figures $scene max] [dict get $figures $scene min]]
  }
}

# endpoints below a margin, each with its worst slack over the scenes in ps and its pin
proc endpoints_below { side margin } {
  set found {}
  set ends [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 1000000 \
    -endpoint_path_count 1]
  foreach end $ends {
    set name [get_full_name [$end pin]]
    set slack [expr { [$end slack] * 1e12 }]
    if { ![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0] } {
      dict set found $name [list $slack [$end pin]]
    }
  }
  return $found
}

set start_slacks [scene_slacks]
report_scenes start $start_slacks
set start_below(max) [endpoints_below max $setup_margin]
set start_below(min) [endpoints_below min $hold_margin]
utl::info FLW 342 "[dict size $start_below(max)] endpoints below the setup margin and\
  [dict size $start_below(min)] below the hold margin at the start"

# electrical
# A swap changes the drive of a cell and the load of its inputs, and so the slew on its nets and
# the capacitance limit of its outputs; fanout does not change. Liberty's slew and capacitance
# checks are read from the timer's report over every scene, where each pin appears once with its
# worst scene. Each check is a dictionary from the kind and pin to the limit, the value and the
# slack. A line that does not parse stops the recovery.
proc parse_electrical { text } {
  set found {}
  set kind ""
  set lines [split $text \n]
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [string trim [lindex $lines $index]]
    if { $line eq "" } {
      continue
    }
    switch -regexp -matchvar heading -- $line {
      {^max (slew|capacitance)$} {
        set kind [lindex $heading 1]
        set expected {{^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} {^-+$}}
        foreach pattern $expected {
          incr index
          while { $index < [llength $lines] && [string trim [lindex $lines $index]] eq "" } {
            incr index
          }
          if { ![regexp $pattern [string trim [lindex $lines $index]]] } {
            error "unexpected heading in the $kind check: [lindex $lines $index]"
          }
        }
        continue
      }
    }
    if { $kind eq "" || ![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} \
      $line -> pin limit value slack] } {
      error "unparsed line in the electrical checks: $line"
    }
    dict set found [list $kind $pin] [list $limit $value $slack]
  }
  return $found
}

proc electrical_report { arguments } {
  sta::redirect_string_begin
  if { [catch { report_check_types {*}$arguments } message] } {
    sta::redirect_string_end
    error $message
  }
  return [parse_electrical [sta::redirect_string_end]]
}

# margin of each kind, in its limit's units
proc electrical_margin { kind } {
  return [expr { $kind eq "slew" ? $::slew_margin : 0.0 }]
}

# every pin within the margin of its limit
# The report sorts the slew checks by slack and gives the first of them, so it is read again with
# more until the last is above the margin. The capacitance checks are read as violators.
proc electrical_close { } {
  set found [electrical_report {-max_capacitance -violators -max_count 1000000}]
  for {set count 500} {1} {set count [expr { $count * 2 }]} {
    if { $count > 1024000 } {
      error "more pins within the slew margin than the report gives"
    }
    sta::redirect_string_begin
    if { [catch { report_check_types -max_slew -max_count $count } message] } {
      sta::redirect_string_end
      error $message
    }
    set slews [parse_electrical [sta::redirect_string_end]]
    if { [dict size $slews] < $count
         || [lindex [dict get $slews [lindex [dict keys $slews] end]] 2] >= $::slew_margin } {
      break
    }
  }
  dict for {key value} $slews {
    if { [lindex $value 2] < $::slew_margin } {
      dict set found $key $value
    }
  }
  return $found
}

# slack of one pin's check in its limit's units
proc electrical_slack { kind name } {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" || $pin eq "" } {
    error "no pin $name"
  }
  set found [electrical_report [list -max_slew -max_capacitance -net [get_nets -of_objects $pin] \
    -max_count 100000]]
  if { ![dict exists $found [list $kind $name]] } {
    error "no $kind check on $name"
  }
  return [lindex [dict get $found [list $kind $name]] 2]
}

set start_electrical [electrical_close]
set start_violating 0
dict for {key value} $start_electrical {
  if { [lindex $value 2] < 0 } {
    incr start_violating
  }
}
utl::info FLW 356 "[dict size $start_electrical] pins within $slew_margin ps of their slew limit or\
  over their capacitance limit, $start_violating over a limit, at the start"

# Fill, decap, taps and endcaps have no timing and stay as they are, and the netlist leaves them
# out as the flow does.
proc physical_only { master } {
  foreach pattern {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} {
    if { [string match $pattern [$master getType]] } {
      return 1
    }
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      return 0
    }
  }
  return 1
}

proc flavour { master } {
  if { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> found] } {
    return $found
  }
  return ""
}

# the same cell in another flavour, with the same size and pins
proc twin { master flavour } {
  if { ![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base] } {
    return "NULL"
  }
  set other [$::db findMaster ${base}_ASAP7_75t_$flavour]
  if { $other eq "NULL" || [$other getWidth] != [$master getWidth]
       || [$other getHeight] != [$master getHeight] } {
    return "NULL"
  }
  set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  if { [lsort [lmap mterm [$other getMTerms] { $mterm getName }]] ne $pins } {
    return "NULL"
  }
  return $other
}

# clock network
# Clock buffers, clock gates and registers stay as built, so the tree keeps its skew and slew.
# A register's clock pin load changes with its flavour.
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    dict set clock_nets [$net getName] 1
  }
}

# cells
# Every standard cell and macro is recorded for the report. The candidates are the LVT and SLVT
# logic cells off the clock network.
set cells {}
set candidates {}
foreach inst [get_cells *] {
  set odb_inst [sta::sta_to_db_inst $inst]
  set master [$odb_inst getMaster]
  set name [$odb_inst getName]
  if { [$master isBlock] } {
    dict set cells $name [dict create inst $inst kind macro start [$master getName]]
    continue
  }
  if { [physical_only $master] } {
    continue
  }
  set kind logic
  if { [string match ICG* [$master getName]] } {
    set kind clock
  } elseif { [$master isSequential] } {
    set kind register
  } else {
    foreach iterm [$odb_inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [dict exists $clock_nets [$net getName]] } {
        set kind clock
        break
      }
    }
  }
  dict set cells $name [dict create inst $inst kind $kind start [$master getName]]
  if { $kind ne "logic" || [$odb_inst isDoNotTouch] || [flavour $master] ni {L SL}
       || [twin $master R] eq "NULL" || [twin $master L] eq "NULL" } {
    continue
  }
  dict set candidates $name [dict create inst $inst odb $odb_inst start [$master getName] \
    refused {}]
}
utl::info FLW 343 "[dict size $clock_nets] clock nets, [dict size $cells] cells and macros,\
  [dict size $candidates] LVT and SLVT logic cells off the clock network to try"

# known-risk paths
# Each group is a set of register-to-register paths, given by start and end cell names. The logic
# cells and registers on the worst setup path to each of its endpoints at the start are the
# group's cells.
set groups {
  lms_loop {
    {u_predictor/* u_predictor/*}
    {u_predictor/residual_* u_lms/group_*}
    {u_lms/* u_lms/g_weight*}
  }
  weight_gather {
    {u_lms/g_weight*.weight* u_predictor/*}
  }
  bus_crossing {
    {u_bus_pipe/stage1_* u_bus_pipe/bus_out_*}
  }
  delay_line_reads {
    {u_history/* u_regen/*}
    {u_history/g_bank*u_macro u_history/*}
  }
}

proc cells_matching { pattern } {
  set found {}
  dict for {name entry} $::cells {
    if { [string match $pattern $name] && [dict get $entry kind] in {register macro} } {
      lappend found [dict get $entry inst]
    }
  }
  if { [llength $found] == 0 } {
    error "no register or macro matches $pattern"
  }
  return $found
}

# worst setup and hold path to each endpoint of a group over every scene, each as the check, its
# slack in ps, its scene, whether it starts or ends at an SRAM, and its cells
# A path found by the timer lives only until the next search, so each is read at once. A search
# from a set of cells costs a full update, so each pair is searched once for both checks.
proc group_paths { group } {
  set found {}
  foreach pair [dict get $::groups $group] {
    lassign $pair from to
    foreach end [find_timing_paths -path_delay min_max -from [cells_matching $from] \
      -to [cells_matching $to] -group_path_count 1000000 -endpoint_path_count 1] {
      set path [$end path]
      set names {}
      set sram 0
      foreach pin [$path pins] {
        set db_pin [sta::sta_to_db_pin $pin]
        if { $db_pin eq "NULL" } {
          continue
        }
        set inst [$db_pin getInst]
        lappend names [$inst getName]
        if { [[$inst getMaster] isBlock] } {
          set sram 1
        }
      }
      lappend found [list [$end min_max] [expr { [$end slack] * 1e12 }] [lindex [$path tag] 1] \
        $sram [lsort -unique $names]]
    }
  }
  if { [llength $found] == 0 } {
    error "no timed path in the group $group"
  }
  return $found
}

# worst setup and hold slack of each group, with the scene and whether an SRAM is on the path,
# and the logic cells and registers on its worst setup paths
proc group_figures { } {
  set figures {}
  dict for {group pairs} $::groups {
    set paths [group_paths $group]
    set names {}
    foreach side {max min} {
      set worst ""
      foreach path $paths {
        lassign $path path_side slack scene sram cell_names
        if { $path_side ne $side } {
          continue
        }
        if { $worst eq "" || $slack < [lindex $worst 0] } {
          set worst [list $slack $scene $sram]
        }
        if { $side eq "max" } {
          lappend names {*}$cell_names
        }
      }
      dict set figures $group $side $worst
    }
    set kept {}
    foreach name [lsort -unique $names] {
      if { [dict get $::cells $name kind] in {logic register} } {
        lappend kept $name
      }
    }
    dict set figures $group cells $kept
  }
  return $figures
}

set start_groups [group_figures]
set group_cells {}
dict for {group figures} $start_groups {
  foreach name [dict get $figures cells] {
    dict lappend group_cells $name $group
  }
  utl::info FLW 349 [format "%s: %d cells on its worst paths, setup %.1f ps (%s), hold %.1f ps (%s)" \
    $group [llength [dict get $figures cells]] {*}[lrange [dict get $figures max] 0 1] \
    {*}[lrange [dict get $figures min] 0 1]]
}
utl::info FLW 351 "known-risk paths timed after [elapsed]"

# whether the worst path of each scene starts or ends at an SRAM
proc scene_paths { } {
  set figures {}
  foreach scene $::scenes {
    foreach side {max min} {
      set worst ""
      foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 \
        -endpoint_path_count 1] {
        set sram 0
        foreach pin [[$end path] pins] {
          set db_pin [sta::sta_to_db_pin $pin]
          if { $db_pin ne "NULL" && [[[$db_pin getInst] getMaster] isBlock] } {
            set sram 1
          }
        }
        if { $worst eq "" || [$end slack] < [lindex $worst 0] } {
          set worst [list [$end slack] $sram]
        }
      }
      dict set figures $scene $side [lindex $worst 1]
    }
  }
  return $figures
}
set start_paths [scene_paths]
utl::info FLW 352 "worst path of each scene traced after [elapsed]"

# depth
# The longest chain of logic cells through each candidate, between registers, macros and ports.
# Each cell of a path may spend its share of the path's slack, slack over depth, so that the
# swaps of one round together never spend more than the path has.
set logic_ids {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![$master isSequential] && ![physical_only $master] } {
    dict set logic_ids [$inst getId] 0
  }
}
set fanout {}
set fanin_count $logic_ids
dict for {id unused} $logic_ids {
  set loads {}
  foreach iterm [[odb::dbInst_getInst $block $id] getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" || [dict exists $clock_nets [$net getName]] } {
      continue
    }
    foreach load [$net getITerms] {
      set load_id [[$load getInst] getId]
      if { [$load isInputSignal] && [dict exists $logic_ids $load_id] } {
        lappend loads $load_id
      }
    }
  }
  set loads [lsort -unique -integer $loads]
  dict set fanout $id $loads
  foreach load_id $loads {
    dict incr fanin_count $load_id
  }
}
set order {}
set ready [dict keys [dict filter $fanin_count value 0]]
while { [llength $ready] > 0 } {
  set next {}
  foreach id $ready {
    lappend order $id
    foreach load_id [dict get $fanout $id] {
      dict incr fanin_count $load_id -1
      if { [dict get $fanin_count $load_id] == 0 } {
        lappend next $load_id
      }
    }
  }
  set ready $next
}
set forward {}
foreach id $order {
  if { ![dict exists $forward $id] } {
    dict set forward $id 1
  }
  set depth [expr { [dict get $forward $id] + 1 }]
  foreach load_id [dict get $fanout $id] {
    if { ![dict exists $forward $load_id] || [dict get $forward $load_id] < $depth } {
      dict set forward $load_id $depth
    }
  }
}
set backward {}
set deepest 1
foreach id [lreverse $order] {
  set depth 1
  foreach load_id [dict get $fanout $id] {
    if { [dict exists $backward $load_id] } {
      set depth [expr { max($depth, [dict get $backward $load_id] + 1) }]
    }
  }
  dict set backward $id $depth
  set deepest [expr { max($deepest, [dict get $forward $id] + $depth - 1) }]
}

# A cell on a combinational loop gets no order. It takes the deepest depth, so it spends least.
utl::info FLW 344 "[llength $order] of [dict size $logic_ids] logic cells ordered, the longest\
  chain has $deepest cells, after [elapsed]"
dict for {name entry} $candidates {
  set id [[dict get $entry odb] getId]
  set depth $deepest
  if { [dict exists $backward $id] } {
    set depth [expr { [dict get $forward $id] + [dict get $backward $id] - 1 }]
  }
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [dict get $entry inst]] {
    switch [get_property $pin direction] {
      input { lappend inputs $pin }
      output { lappend outputs $pin }
    }
  }
  dict set candidates $name depth $depth
  dict set candidates $name inputs $inputs
  dict set candidates $name outputs $outputs
}

proc late_arrival { pin } {
  set worst 0.0
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if { [string is double -strict $arrival] && $arrival > $worst && $arrival < 1e6 } {
      set worst $arrival
    }
  }
  return $worst
}

# late stage delay of a cell in ps, from its latest input to its latest output
proc stage_delay { entry } {
  set latest_input 0.0
  foreach pin [dict get $entry inputs] {
    set latest_input [expr { max($latest_input, [late_arrival $pin]) }]
  }
  set latest_output 0.0
  foreach pin [dict get $entry outputs] {
    set latest_output [expr { max($latest_output, [late_arrival $pin]) }]
  }
  return [expr { max(0.0, $latest_output - $latest_input) }]
}

set typical [lindex [get_scenes func_tt] 0]

# leakage of a cell at TT in W
proc leakage { inst } {
  return [lindex [sta::instance_power $inst $::typical] 2]
}

# worst setup slack of a cell's outputs over every scene in ps
proc cell_slack { entry } {
  set worst 1e6
  foreach pin [dict get $entry outputs] {
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] } {
      set worst [expr { min($worst, $slack) }]
    }
  }
  return $worst
}

proc swap_to { entry flavour } {
  set inst [dict get $entry odb]
  set master [twin [$inst getMaster] $flavour]
  if { $master ne [$inst getMaster] } {
    $inst swapMaster $master
  }
}

proc all_leakage { } {
  set figures {}
  dict for {name entry} $::cells {
    dict set figures $name [leakage [dict get $entry inst]]
  }
  return $figures
}
set start_leakage [all_leakage]
report_power -scene func_tt

# stage delays and leakage in each flavour
# Each candidate is measured as it is, with the SLVT ones in LVT, and with all in RVT, and is
# then put back. Delays are read at the slow corner, which is the latest.
dict for {name entry} $candidates {
  dict set candidates $name delay [dict get $entry start] [stage_delay $entry]
  dict set candidates $name leakage [dict get $entry start] [leakage [dict get $entry inst]]
}
foreach flavour {L R} {
  dict for {name entry} $candidates {
    if { $flavour eq "R" || [flavour [[dict get $entry odb] getMaster]] eq "SL" } {
      swap_to $entry $flavour
    }
  }
  dict for {name entry} $candidates {
    set master [[[dict get $entry odb] getMaster] getName]
    if { ![dict exists $entry delay $master] } {
      dict set candidates $name delay $master [stage_delay $entry]
      dict set candidates $name leakage $master [leakage [dict get $entry inst]]
    }
  }
}
dict for {name entry} $candidates {
  [dict get $entry odb] swapMaster [$db findMaster [dict get $entry start]]
}
set check_slacks [scene_slacks]
foreach scene $scenes {
  foreach side {max min} {
    if { abs([dict get $check_slacks $scene $side] - [dict get $start_slacks $scene $side]) > $noise } {
      error "timing in $scene ($side) differs from the start after the trial swaps were undone"
    }
  }
}
utl::info FLW 345 "each candidate measured in its flavours after [elapsed]"

# target, cost in ps and leakage saved in W of a swap
proc swap_cost { entry flavour } {
  set current [[[dict get $entry odb] getMaster] getName]
  set target [[twin [[dict get $entry odb] getMaster] $flavour] getName]
  set added [expr { [dict get $entry delay $target] - [dict get $entry delay $current] }]
  set saved [expr { [dict get $entry leakage $current] - [dict get $entry leakage $target] }]
  return [list $target [expr { max(0.0, $added) * $::delay_factor }] $saved]
}

# endpoints below a margin, or below where they started if that was lower, with the shortfall
proc new_violations { } {
  set found {}
  foreach {side margin} [list max $::setup_margin min $::hold_margin] {
    dict for {name entry} [endpoints_below $side $margin] {
      lassign $entry slack pin
      set floor $margin
      if { [dict exists $::start_below($side) $name] } {
        set start [lindex [dict get $::start_below($side) $name] 0]
        set floor [expr { min($margin, $start - $::noise) }]
      }
      if { $slack < $floor } {
        lappend found [list $side $name $slack [expr { $floor - $slack }] $pin]
      }
    }
  }
  return $found
}

# pins of the slew and capacitance checks below their margin, or below where they started if that
# was lower, each as its kind, pin, slack and floor
proc electrical_violations { } {
  set found {}
  dict for {key value} [electrical_close] {
    lassign $key kind name
    lassign $value limit current slack
    set floor [electrical_margin $kind]
    if { [dict exists $::start_electrical $key] } {
      set floor [expr { min($floor, [lindex [dict get $::start_electrical $key] 2] - $::noise) }]
    }
    if { $slack < $floor } {
      lappend found [list $kind $name $slack $floor]
    }
  }
  return $found
}

# cells on the worst path to an endpoint, with the other loads of its nets
proc path_cells { side pin } {
  set names {}
  set ends [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      if { $db_pin eq "NULL" } {
        continue
      }
      lappend names [[$db_pin getInst] getName]
      set net [$db_pin getNet]
      if { $net ne "NULL" } {
        foreach iterm [$net getITerms] {
          lappend names [[$iterm getInst] getName]
        }
      }
    }
  }
  return [lsort -unique $names]
}

# worst slack of an endpoint over every scene in ps
proc endpoint_slack { side pin } {
  set worst 1e6
  foreach end [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr { min($worst, [$end slack] * 1e12) }]
  }
  return $worst
}

# cells of the fan-in cone of an endpoint through logic, and the other loads of its nets, each
# with its distance in nets from the endpoint
proc fanin_cone { pin } {
  set db_pin [sta::sta_to_db_pin $pin]
  if { $db_pin ne "NULL" } {
    set nets [list [$db_pin getNet]]
  } else {
    set nets [list [[$::block findBTerm [get_full_name $pin]] getNet]]
  }
  set distances {}
  set seen {}
  for {set distance 1} {[llength $nets] > 0} {incr distance} {
    set next {}
    foreach net $nets {
      if { $net eq "NULL" || [dict exists $seen [$net getName]]
           || [dict exists $::clock_nets [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![dict exists $distances [$inst getName]] } {
          dict set distances [$inst getName] $distance
        }
        if { [$iterm isOutputSignal] && [dict exists $::logic_ids [$inst getId]] } {
          foreach input [$inst getITerms] {
            if { [$input isInputSignal] } {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $distances
}

proc timing_holds { side pin floor } {
  return [expr { [endpoint_slack $side $pin] >= $floor }]
}

proc electrical_holds { kind name floor } {
  return [expr { [electrical_slack $kind $name] >= $floor }]
}

# The round's swaps in the cone of a failing pin go back nearest first, one distance at a time,
# until the check holds again: an endpoint back at its floor, or a slew or capacitance back within
# its margin. The nearest are the cells on the pin's own net, its driver and the other loads. Each
# is then put back, farthest first, unless the check fails again. Returns the swaps that stay
# undone.
proc undo_in_cone { pin holds } {
  set by_distance {}
  dict for {name distance} [fanin_cone $pin] {
    if { [dict exists $::round_swaps $name] } {
      dict lappend by_distance $distance $name
    }
  }
  set undone {}
  foreach distance [lsort -integer [dict keys $by_distance]] {
    foreach name [dict get $by_distance $distance] {
      swap_to [dict get $::candidates $name] [lindex [dict get $::round_swaps $name] 0]
      lappend undone $name
    }
    if { [{*}$holds] } {
      break
    }
  }
  set needed {}
  foreach name [lreverse $undone] {
    lassign [dict get $::round_swaps $name] current flavour
    swap_to [dict get $::candidates $name] $flavour
    if { ![{*}$holds] } {
      swap_to [dict get $::candidates $name] $current
      lappend needed $name
    }
  }
  return $needed
}

# rounds
# Each round takes every swap that the budget allows, RVT first and else LVT, and applies them
# with the best leakage saved per ps first.
for {set round 1} {$round <= $max_rounds} {incr round} {
  set chosen {}
  dict for {name entry} $candidates {
    set current [flavour [[dict get $entry odb] getMaster]]
    if { $current eq "R" } {
      continue
    }
    set budget [expr { ([cell_slack $entry] - $setup_margin) / [dict get $entry depth] }]
    foreach flavour {R L} {
      if { $flavour eq $current || $flavour in [dict get $entry refused] } {
        continue
      }
      lassign [swap_cost $entry $flavour] target cost saved
      if { $cost <= $budget && $saved > 0 } {
        lappend chosen [list $name $current $flavour $cost $saved [expr { $saved / max($cost, 0.1) }]]
        break
      }
    }
  }
  if { [llength $chosen] == 0 } {
    utl::info FLW 346 "round $round finds no swap within its budget"
    break
  }
  set round_swaps {}
  foreach item [lsort -real -decreasing -index 5 $chosen] {
    lassign $item name current flavour cost saved ratio
    swap_to [dict get $candidates $name] $flavour
    dict set round_swaps $name [list $current $flavour $cost $saved $ratio]
  }

  # failures
  # The swaps of the round on the worst path to a failing endpoint go back, least leakage per ps
  # first, until their cost covers the shortfall, or all of them for hold and in the last passes.
  # A flavour that went back is not tried again on that cell.
  # A swap beside the path can fail an endpoint too. A slower edge on a side input raises the
  # output slew of the path cell, and with it the next delay or the setup time of a register, so
  # a path without swaps hands the failure to its fan-in cone.
  # A pin that a round takes within its slew or capacitance margin sends the round's swaps in its
  # cone back the same way, its own net first, once the endpoints of the pass are served.
  set undone 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    set violations [new_violations]
    if { [llength $violations] == 0 && [llength [electrical_violations]] == 0 } {
      break
    }
    set pass_undone 0
    set counts {max 0 min 0}
    foreach violation $violations {
      lassign $violation side endpoint slack shortfall pin
      dict incr counts $side
      set suspects {}
      foreach name [path_cells $side $pin] {
        if { [dict exists $round_swaps $name] } {
          lappend suspects [list $name {*}[dict get $round_swaps $name]]
        }
      }
      if { [llength $suspects] == 0 } {
        set needed [undo_in_cone $pin [list timing_holds $side $pin [expr { $slack + $shortfall }]]]
        foreach name $needed {
          dict set candidates $name refused [concat [dict get $candidates $name refused] \
            [lindex [dict get $round_swaps $name] 1]]
          dict unset round_swaps $name
        }
        incr pass_undone [llength $needed]
        utl::info FLW 355 [format "round %d, pass %d: no swap on the worst path to %s (%s %.2f ps),\
          %d of its fan-in cone undone" $round $pass $endpoint \
          [expr { $side eq "max" ? "setup" : "hold" }] $slack [llength $needed]]
        continue
      }
      set recovered 0.0
      foreach suspect [lsort -real -increasing -index 5 $suspects] {
        lassign $suspect name current flavour cost saved ratio
        if { $side eq "max" && $pass <= 3 && $recovered >= 1.5 * $shortfall } {
          break
        }
        swap_to [dict get $candidates $name] $current
        dict set candidates $name refused [concat [dict get $candidates $name refused] $flavour]
        dict unset round_swaps $name
        set recovered [expr { $recovered + $cost }]
        incr pass_undone
      }
    }
    set electrical [electrical_violations]
    foreach violation $electrical {
      lassign $violation kind name slack floor
      set needed [undo_in_cone [sta::find_pin $name] [list electrical_holds $kind $name $floor]]
      foreach cell $needed {
        dict set candidates $cell refused [concat [dict get $candidates $cell refused] \
          [lindex [dict get $round_swaps $cell] 1]]
        dict unset round_swaps $cell
      }
      incr pass_undone [llength $needed]
      utl::info FLW 357 [format "round %d, pass %d: %s at %s %.2f from its limit, %d of its cone\
        undone" $round $pass $kind $name $slack [llength $needed]]
    }
    incr undone $pass_undone
    utl::info FLW 353 "round $round, pass $pass: [dict get $counts max] setup and\
      [dict get $counts min] hold endpoints below and [llength $electrical] slew or capacitance\
      pins within the margin, $pass_undone swaps undone"
    if { $pass_undone == 0 } {
      break
    }
  }

  # A failure that not even the fan-in cone explains ends the recovery, with that round undone.
  set violations [new_violations]
  set electrical [electrical_violations]
  if { [llength $violations] > 0 || [llength $electrical] > 0 } {
    dict for {name swap} $round_swaps {
      swap_to [dict get $candidates $name] [lindex $swap 0]
    }
    foreach violation [lrange $violations 0 9] {
      lassign $violation side endpoint slack
      utl::warn FLW 347 [format "round %d undone, %s slack %.1f ps at %s" $round $side $slack $endpoint]
    }
    foreach violation [lrange $electrical 0 9] {
      lassign $violation kind name slack
      utl::warn FLW 358 [format "round %d undone, %s slack %.2f at %s" $round $kind $slack $name]
    }
    break
  }

  set saved 0.0
  dict for {name swap} $round_swaps {
    set saved [expr { $saved + [lindex $swap 3] }]
  }
  set slacks [scene_slacks]
  utl::info FLW 348 [format "round %d: %d swaps kept, %d undone, %.2f uW saved, setup %.1f ps at\
    func_ss, hold %.1f ps at func_ff, after %s" $round [dict size $round_swaps] $undone \
    [expr { $saved * 1e6 }] [dict get $slacks func_ss max] [dict get $slacks func_ff min] [elapsed]]
  if { [dict size $round_swaps] < 0.002 * [dict size $candidates] } {
    break
  }
}

set end_slacks [scene_slacks]
report_scenes start $start_slacks
report_scenes end $end_slacks
if { [llength [new_violations]] > 0 } {
  error "the recovered layout has endpoints below the margins"
}
set end_electrical [electrical_close]
foreach kind {slew capacitance} {
  foreach {label figures} [list start $start_electrical end $end_electrical] {
    set worst ""
    dict for {key value} $figures {
      if { [lindex $key 0] eq $kind && ($worst eq "" || [lindex $value 2] < [lindex $worst 1]) } {
        set worst [list [lindex $key 1] [lindex $value 2]]
      }
    }
    if { $worst ne "" } {
      utl::info FLW 359 "$label: worst $kind slack [lindex $worst 1] at [lindex $worst 0]"
    }
  }
}
if { [llength [electrical_violations]] > 0 } {
  error "the recovered layout has slew or capacitance pins within the margin"
}

# figures for the report
set end_leakage [all_leakage]
report_power -scene func_tt
set end_groups [group_figures]
set end_paths [scene_paths]

set output [open $results/vt_cells.tsv w]
puts $output "cell\tkind\tstart\tend\tstart_leakage_w\tend_leakage_w\tgroups"
dict for {name entry} $cells {
  set groups_of {}
  if { [dict exists $group_cells $name] } {
    set groups_of [join [dict get $group_cells $name] ,]
  }
  set master [[[sta::sta_to_db_inst [dict get $entry inst]] getMaster] getName]
  puts $output [join [list $name [dict get $entry kind] [dict get $entry start] $master \
    [dict get $start_leakage $name] [dict get $end_leakage $name] $groups_of] "\t"]
}
close $output

set output [open $results/vt_timing.tsv w]
puts $output "paths\tscene\tcheck\tstart_ps\tend_ps\tsram"
foreach scene $scenes {
  foreach side {max min} {
    set sram [expr { [dict get $start_paths $scene $side] || [dict get $end_paths $scene $side] }]
    puts $output [join [list all $scene [expr { $side eq "max" ? "setup" : "hold" }] \
      [format %.2f [dict get $start_slacks $scene $side]] \
      [format %.2f [dict get $end_slacks $scene $side]] $sram] "\t"]
  }
}
dict for {group figures} $end_groups {
  foreach side {max min} {
    lassign [dict get $start_groups $group $side] start start_scene start_sram
    lassign [dict get $figures $side] end end_scene end_sram
    puts $output [join [list $group $end_scene [expr { $side eq "max" ? "setup" : "hold" }] \
      [format %.2f $start] [format %.2f $end] [expr { $start_sram || $end_sram }]] "\t"]
  }
}
close $output

# database, then the DEF and netlist as the flow's final step writes them
write_db $results/6_final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $results/6_final.def
set physical {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if { [physical_only $master] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/6_final.v
set changes {}
dict for {name entry} $candidates {
  set end [[[dict get $entry odb] getMaster] getName]
  if { $end ne [dict get $entry start] } {
    dict incr changes "[flavour [$db findMaster [dict get $entry start]]] to [flavour [$db findMaster $end]]"
  }
}
dict for {change count} $changes {
  utl::info FLW 354 "$count cells from $change"
}
utl::info FLW 350 "written to $results after [elapsed]"
