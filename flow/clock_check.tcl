# Clock figures of a routed database at one corner, for the ECO stage's clock repair.
# Run in a session of its own for each corner, with that corner's Liberty files alone, since
# with several corners loaded the arrivals of one corner can't be told from those of another.
#   CLOCK_CHECK_ODB    routed database
#   CLOCK_CHECK_SPEF   its extracted parasitics
#   CLOCK_CHECK_LIBS   Liberty files of the corner
#   CLOCK_CHECK_SDC    the flow's constraints
#   CLOCK_CHECK_OUT    the figures, one line each, tab-separated:
#     mean   CLOCK  PS                         mean clock arrival of the clock's registers
#     port   CLOCK  PIN  PS  LEAF  DRIVER       clock arrival at a register on a port path
#     slew   PIN    PS   LEAF  DRIVER            slew at a register clock pin
# Arrivals are the midpoint of the early and the late arrival of the active (rising) edge, as
# the constraints' mean arrival takes them. The SRAM clock pins are not registers here.
foreach lib $::env(CLOCK_CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_CHECK_ODB)
set ::clock_tree_built 1
source $::env(CLOCK_CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_CHECK_SPEF)
report_worst_slack -max

set block [ord::get_db_block]

proc midpoint_arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if { $early eq "NULL" || $late eq "NULL" } {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr { 0.5e12 * ([$early arrival] + [$late arrival]) }]
}

# the port that a clock net comes from, through buffers, inverters and clock gates
proc clock_root { net } {
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL"
           && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc leaf_driver { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return "-"
  }
  return [[$driver getInst] getName]
}

# registers: every flop and the lockup latch has a clock pin named CLK
proc register_clock_pin { inst } {
  return [$inst findITerm CLK]
}

# Registers on port paths: those that a signal input reaches through gates alone, other than at a
# scan input, and those whose output reaches a signal output through gates alone. Clocks, resets,
# scan ports and the scan mode select are left out: they are held or unclocked in the functional
# mode, or reach registers only at their scan inputs or reset pins.
set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL"
       || [regexp {^(scan_|core_rst_n$|cfg_rst_n$)} $name] } {
    continue
  }
  set direction [$bterm getIoType]
  set level [list $net]
  set seen {}
  while { [llength $level] > 0 } {
    set next {}
    foreach level_net $level {
      if { [dict exists $seen $level_net] } {
        continue
      }
      dict set seen $level_net 1
      foreach iterm [$level_net getITerms] {
        set inst [$iterm getInst]
        if { [[$inst getMaster] isBlock] } {
          continue
        }
        set clock_pin [register_clock_pin $inst]
        if { $direction eq "INPUT" } {
          if { ![$iterm isInputSignal] } {
            continue
          }
          if { $clock_pin ne "NULL" } {
            if { [[$iterm getMTerm] getName] ni {SI SE} } {
              dict set port_registers [$inst getName] $clock_pin
            }
            continue
          }
          foreach other [$inst getITerms] {
            if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
              lappend next [$other getNet]
            }
          }
        } else {
          if { ![$iterm isOutputSignal] } {
            continue
          }
          if { $clock_pin ne "NULL" } {
            dict set port_registers [$inst getName] $clock_pin
            continue
          }
          foreach other [$inst getITerms] {
            if { [$other isInputSignal] && [$other getNet] ne "NULL" } {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set level $next
  }
}

set out [open $::env(CLOCK_CHECK_OUT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $out "mean\t$name\t[format %.2f [mean_clock_arrival $name]]"
}
dict for { inst_name iterm } $port_registers {
  set net [$iterm getNet]
  set root [clock_root $net]
  set pin [get_pins "$inst_name/CLK"]
  puts $out [format "port\t%s\t%s\t%.2f\t%s\t%s" $root [get_full_name $pin] [midpoint_arrival $pin] \
    [$net getName] [leaf_driver $net]]
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { [[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  set net [$iterm getNet]
  set slew [get_property $pin slew_max]
  puts $out [format "slew\t%s\t%.2f\t%s\t%s" [get_full_name $pin] $slew [$net getName] [leaf_driver $net]]
}
close $out
utl::info FLW 380 "clock figures of [dict size $port_registers] port registers written to $::env(CLOCK_CHECK_OUT)"
