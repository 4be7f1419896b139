# clock repair
# The clock tree is built and balanced on placement estimates, and its routed arrivals differ
# from them: on run R20's routed database the stage 1 registers' leaves came 28 to 35 ps later
# against the mean clock arrival at the slow corner than the tree step had estimated. Sign-off holds the clock-pin slew at the typical
# corner to 60 ps and the registers on port paths to within 50 ps of the mean clock arrival at
# every corner. Before each round the stage therefore writes the database, times it at the slow,
# typical and fast corners, each in an openroad session of its own (clock_check.tcl), on the same
# extracted parasitics, and gives a leaf driver the next faster flavour where a port register on
# its net is later than the skew target, and the next slower flavour where one is earlier than
# that. A leaf driver that is already in SLVT passes a late register's step to
# the buffer that drives it. Flavour twins share size, pins and pin shapes, so their wires stay.
# A leaf driver with a pin over the slew target at the typical corner gets the next larger size
# in the round's repairs, which route the block again: on run R20's routed database the faster
# flavour (RVT to LVT) took only 3.6 ps off the worst pin's 48.1 ps. In the last round, which
# does not route, it gets the faster flavour instead. The targets leave room for the
# routing of a later round, which moves the clock wires too.
set ::eco_clock_slew_target 54.0
set ::eco_clock_skew_target 30.0
set ::eco_clock_passes 3
set ::eco_clock_script [file join [file dirname [info script]] clock_check.tcl]
set ::eco_clock_libs [dict create \
  slow $::env(SLOW_LIB_FILES) typ $::env(QUITMAN_TYP_LIB_FILES) fast $::env(FAST_LIB_FILES)]

# {corner {means {clock ps} ports {{clock pin ps leaf driver} ...} slews {{pin ps leaf driver} ...}}}
proc eco_clock_figures { tag } {
  set odb $::env(RESULTS_DIR)/5_3_eco_clock.odb
  write_db $odb
  # the three sessions side by side
  set script ""
  dict for { corner libs } $::eco_clock_libs {
    set out $::env(RESULTS_DIR)/5_3_eco_clock_${tag}_$corner.txt
    file delete $out
    append script "CLOCK_CHECK_ODB='$odb' CLOCK_CHECK_SPEF='$::eco_spef' CLOCK_CHECK_LIBS='$libs'\
      CLOCK_CHECK_SDC='$::env(QUITMAN_FLOW_SDC)' CLOCK_CHECK_OUT='$out'\
      openroad -exit -no_init -threads 2 '$::eco_clock_script'\
      > '$::env(LOG_DIR)/5_3_eco_clock_${tag}_$corner.log' 2>&1 &\n"
  }
  append script "wait\n"
  exec sh -c $script
  set figures {}
  dict for { corner libs } $::eco_clock_libs {
    set out $::env(RESULTS_DIR)/5_3_eco_clock_${tag}_$corner.txt
    if { ![file exists $out] } {
      utl::error FLW 381 "ECO: the clock figures at the $corner corner were not written, see 5_3_eco_clock_${tag}_$corner.log"
    }
    set means {}
    set ports {}
    set slews {}
    set file [open $out]
    foreach line [split [read $file] "\n"] {
      set fields [split $line "\t"]
      switch -- [lindex $fields 0] {
        mean { dict set means [lindex $fields 1] [lindex $fields 2] }
        port { lappend ports [lrange $fields 1 end] }
        slew { lappend slews [lrange $fields 1 end] }
        "" {}
        default { utl::error FLW 382 "ECO: unread line in $out: $line" }
      }
    }
    close $file
    if { [llength $ports] == 0 || [llength $slews] == 0 } {
      utl::error FLW 383 "ECO: no port registers or no clock pins in $out"
    }
    dict set figures $corner [dict create means $means ports $ports slews $slews]
  }
  return $figures
}

proc eco_clock_driver { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" || ![regexp {^BUF.*_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]] } {
    return "NULL"
  }
  return $inst
}

# the next flavour of a cell in a direction (faster or slower), or NULL
proc eco_flavour_twin { inst direction } {
  regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem vt
  set next [dict get {faster {R L L SL SL {}} slower {R {} L R SL L}} $direction $vt]
  if { $next eq "" } {
    return "NULL"
  }
  return [[ord::get_db] findMaster $stem$next]
}

# the next larger buffer of the same flavour, or NULL
proc eco_larger_buffer { inst } {
  set sizes {BUFx4 BUFx8 BUFx12 BUFx16f}
  regexp {^(BUF[^_]+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt
  set index [lsearch -exact $sizes $size]
  if { $index < 0 || $index == [llength $sizes] - 1 } {
    return "NULL"
  }
  return [[ord::get_db] findMaster [lindex $sizes [expr { $index + 1 }]]_ASAP7_75t_$vt]
}

# Leaf drivers whose slew is still over the target in SLVT, for the round's repairs to upsize
set ::eco_clock_upsize {}

proc eco_clock_repair { round can_route } {
  set ::eco_clock_upsize {}
  for { set pass 1 } { $pass <= $::eco_clock_passes + 1 } { incr pass } {
    set figures [eco_clock_figures ${round}_$pass]
    # {driver {kind reason}}: kind is slew or skew
    set faster {}
    set slower {}
    set worst_slew {0 -}
    foreach entry [dict get $figures typ slews] {
      lassign $entry pin slew leaf driver
      if { $slew > [lindex $worst_slew 0] } {
        set worst_slew [list $slew $pin]
      }
      if { $slew > $::eco_clock_slew_target && ![dict exists $faster $driver] } {
        dict set faster $driver [list slew "slew [format %.1f $slew] ps at $pin"]
      }
    }
    set summary [format "typical clock-pin slew %.1f ps (%s)" {*}$worst_slew]
    dict for { corner entry } $figures {
      set means [dict get $entry means]
      set worst {0 -}
      foreach port [dict get $entry ports] {
        lassign $port clock pin arrival leaf driver
        if { ![dict exists $means $clock] } {
          utl::error FLW 384 "ECO: no mean arrival of clock '$clock' at $pin"
        }
        set offset [expr { $arrival - [dict get $means $clock] }]
        if { abs($offset) > abs([lindex $worst 0]) } {
          set worst [list $offset $pin]
        }
        set reason "$corner [format %+.1f $offset] ps at $pin"
        if { $offset > $::eco_clock_skew_target && ![dict exists $faster $driver] } {
          dict set faster $driver [list skew $reason]
        } elseif { $offset < -$::eco_clock_skew_target && ![dict exists $slower $driver] } {
          dict set slower $driver [list skew $reason]
        }
      }
      append summary [format ", %s port register %+.1f ps (%s)" $corner {*}$worst]
    }
    utl::info FLW 385 "ECO round $round, clock pass $pass: $summary"
    if { [dict size $faster] == 0 && [dict size $slower] == 0 } {
      return
    }
    if { $pass > $::eco_clock_passes } {
      utl::warn FLW 386 "ECO round $round: $::eco_clock_passes clock passes left [dict size $faster] leaf drivers late or slow and [dict size $slower] early"
      return
    }
    set swapped 0
    set parents {}
    foreach direction {faster slower} {
      dict for { name item } [set $direction] {
        lassign $item kind reason
        set other [expr { $direction eq "faster" ? $slower : $faster }]
        if { [dict exists $other $name] } {
          utl::warn FLW 387 "ECO: $name has port registers both early and late, left as it is"
          continue
        }
        set inst [eco_clock_driver $name]
        if { $inst eq "NULL" } {
          utl::warn FLW 388 "ECO: clock leaf driver $name is no buffer, left as it is: $reason"
          continue
        }
        set twin [eco_flavour_twin $inst $direction]
        if { $kind eq "slew" && ($can_route || $twin eq "NULL") } {
          # a larger buffer, which needs new routing
          if { [lsearch -exact $::eco_clock_upsize $name] < 0 } {
            lappend ::eco_clock_upsize $name
          }
          continue
        }
        if { $twin eq "NULL" && $direction eq "faster" } {
          # the buffer above, once for all its leaves
          set input "NULL"
          foreach iterm [$inst getITerms] {
            if { [$iterm isInputSignal] } {
              set input [$iterm getNet]
            }
          }
          set driver [expr { $input eq "NULL" ? "NULL" : [$input getFirstOutput] }]
          set parent [expr { $driver eq "NULL" ? "NULL" : [eco_clock_driver [[$driver getInst] getName]] }]
          if { $parent eq "NULL" || [dict exists $parents [$parent getName]] } {
            continue
          }
          dict set parents [$parent getName] 1
          set inst $parent
          set twin [eco_flavour_twin $inst $direction]
        }
        if { $twin eq "NULL" } {
          utl::warn FLW 389 "ECO: no $direction flavour for [$inst getName] ([[$inst getMaster] getName]): $reason"
          continue
        }
        utl::info FLW 390 "ECO: [$inst getName] [[$inst getMaster] getName] to [$twin getName]: $reason"
        $inst swapMaster $twin
        incr swapped
      }
    }
    if { $swapped == 0 } {
      if { [llength $::eco_clock_upsize] == 0 } {
        utl::warn FLW 386 "ECO round $round: no clock driver left to change, [dict size $faster] leaf drivers late or slow and [dict size $slower] early"
      }
      return
    }
  }
}

# in a round's repairs: the leaf drivers still over the slew target get the next larger size
proc eco_clock_upsize { round } {
  set resized 0
  foreach name $::eco_clock_upsize {
    set inst [eco_clock_driver $name]
    if { $inst eq "NULL" } {
      continue
    }
    set larger [eco_larger_buffer $inst]
    if { $larger eq "NULL" } {
      utl::warn FLW 391 "ECO round $round: no larger buffer than [[$inst getMaster] getName] for $name"
      continue
    }
    utl::info FLW 392 "ECO round $round: $name [[$inst getMaster] getName] to [$larger getName] for the clock-pin slew"
    $inst swapMaster $larger
    incr resized
  }
  return $resized
}
