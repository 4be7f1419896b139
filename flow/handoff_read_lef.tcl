set handoff_dir $::env(HANDOFF_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# abstract
set lef $handoff_dir/quitman.lef
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $lef
set master [[ord::get_db] findMaster quitman]
if { $master eq "NULL" } {
  error "$lef defines no macro quitman"
}
if { [$master getType] ne "BLOCK" } {
  error "$lef gives quitman the class [$master getType], not BLOCK"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr { double([$master getWidth]) / $dbu }]
set height [expr { double([$master getHeight]) / $dbu }]

set directions {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] ne "NULL" } {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if { [llength $layers] == 0 } {
    error "$lef: pin $name has no shape"
  }
  if { [$mterm getSigType] in {POWER GROUND} } {
    dict set supplies $name [list [$mterm getSigType] [lsort -unique $layers]]
  } else {
    dict set directions $name [string tolower [$mterm getIoType]]
  }
}
if { [lsort -stride 2 $supplies] ne {VDD {POWER M9} VSS {GROUND M9}} } {
  error "$lef gives the supply pins as {$supplies}, not VDD and VSS on M9"
}
puts [format "Read %s: quitman %.3f x %.3f um, %d signal pins, VDD and VSS on M9" \
  $lef $width $height [dict size $directions]]

# timing models
foreach corner {ss ff} {
  set model $handoff_dir/quitman_$corner.lib
  read_liberty $model
  set cell [get_lib_cells quitman_$corner/quitman]
  if { [llength $cell] != 1 } {
    error "$model has no cell quitman in a library quitman_$corner"
  }

  # the same signal pins as the abstract
  set pins {}
  foreach pin [get_lib_pins quitman_$corner/quitman/*] {
    if { ![$pin is_bus] && [get_full_name $pin] ni {VDD VSS} } {
      dict set pins [get_full_name $pin] [get_property $pin direction]
    }
  }
  foreach {name direction} $directions {
    if { ![dict exists $pins $name] } {
      error "$model has no pin $name"
    }
    if { [dict get $pins $name] ne $direction } {
      error "$model makes $name an [dict get $pins $name], the abstract an $direction"
    }
  }
  if { [dict size $pins] != [dict size $directions] } {
    error "$model has [dict size $pins] signal pins, the abstract [dict size $directions]"
  }

  # arcs
  # The clock tree arcs are told apart by their missing related pin, because OpenSTA crashes
  # when it reports them.
  set tree {}
  set roles {}
  foreach arcs [$cell timing_arc_sets] {
    if { [$arcs from] eq "NULL" } {
      lappend tree [[$arcs to] name]
    } else {
      dict lappend roles [[$arcs to] name] [$arcs role]
    }
  }
  if { [lsort $tree] ne {cfg_clk cfg_clk core_clk core_clk} } {
    error "$model gives insertion delay on {$tree}, not a minimum and a maximum on each clock"
  }
  # scan_out is held low in the functional mode that the views cover, so it has no arc.
  foreach {name direction} $directions {
    set found [expr { [dict exists $roles $name] ? [dict get $roles $name] : {} }]
    if { $direction eq "output" && ![string match {scan_out*} $name] && "Reg Clk to Q" ni $found } {
      error "$model has no clock-to-output arc to $name"
    }
    if { [regexp {^(bus_in_|obs_sample|reg_req$)} $name]
         && ("setup" ni $found || "hold" ni $found) } {
      error "$model has no setup and hold arcs on $name"
    }
  }

  # insertion delay as the model carries it
  set input [open $model]
  set text [read $input]
  close $input
  foreach clock {core_clk cfg_clk} {
    set pattern {pin\("CLOCK"\) \{(.*?)\n    \}}
    if { ![regexp [string map [list CLOCK $clock] $pattern] $text -> body] } {
      error "$model has no pin group for $clock"
    }
    set insertion {}
    foreach side {min max} {
      set pattern {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
      if { ![regexp [string map [list SIDE $side] $pattern] $body -> value] } {
        error "$model gives no $side insertion delay of a rising $clock"
      }
      lappend insertion [format "%.1f" $value]
    }
    puts "Read $model: $clock insertion delay [join $insertion { to }] ps, rising"
  }
  puts "Read $model: [dict size $pins] signal pins as in the abstract, arcs on [dict size $roles]"
}
