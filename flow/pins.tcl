global die_width die_height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die dx]) / $dbu }]
set die_height [expr { double([$die dy]) / $dbu }]

proc track_grid { layer_name direction } {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if { $direction eq "x" } {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  list [expr { double($origin) / $dbu }] [expr { double($step) / $dbu }]
}

proc place_row { names layer edge centre step } {
  global die_width die_height
  if { $edge eq "west" || $edge eq "east" } {
    lassign [track_grid $layer y] origin pitch
  } else {
    lassign [track_grid $layer x] origin pitch
  }
  set size {0.024 0.192}
  if { $edge eq "west" || $edge eq "east" } {
    set size {0.192 0.024}
  }
  set spacing [expr { $step * $pitch }]
  set first [expr { $centre - 0.5 * $spacing * ([llength $names] - 1) }]
  set first [expr { $origin + round(($first - $origin) / $pitch) * $pitch }]
  set position $first
  foreach name $names {
    switch $edge {
      west  { set location [list 0.096 $position] }
      east  { set location [list [expr { $die_width - 0.096 }] $position] }
      south { set location [list $position 0.096] }
      north { set location [list $position [expr { $die_height - 0.096 }]] }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    set position [expr { $position + $spacing }]
  }
  list $first [expr { $position - $spacing }]
}

proc bus_pins { direction } {
  set names {}
  for { set sample 0 } { $sample < 16 } { incr sample } {
    for { set bit 0 } { $bit < 16 } { incr bit } {
      lappend names "bus_${direction}_sample\[[expr { 16 * $sample + $bit }]\]"
    }
    lappend names "bus_${direction}_dither\[$sample\]"
  }
  return $names
}

proc bits { name width } {
  set names {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# sample bus, west in and east out, sample j of both at the same height
place_row [bus_pins in] M4 west [expr { $die_height / 2 }] 2
place_row [bus_pins out] M4 east [expr { $die_height / 2 }] 2

# observation samples
place_row [bits obs_sample 14] M5 north [expr { $die_width / 2 }] 4

# register port and clocks, core_clk alone at the centre of the south edge
set port_west [concat {reg_req reg_we} [bits reg_addr 12] [bits reg_wdata 32] {cfg_rst_n cfg_clk}]
set port_east [concat {core_rst_n scan_mode scan_en reg_ack} [bits reg_rdata 32]]
lassign [track_grid M5 x] origin pitch
set centre [expr { $origin + round(($die_width / 2 - $origin) / $pitch) * $pitch }]
set clock_gap [expr { 16 * $pitch }]
place_pin -pin_name core_clk -layer M5 -location [list $centre 0.096] \
  -pin_size {0.024 0.192} -force_to_die_boundary
set west_span [place_row $port_west M5 south \
  [expr { $centre - $clock_gap - 2 * $pitch * ([llength $port_west] - 1) }] 4]
set east_span [place_row $port_east M5 south \
  [expr { $centre + $clock_gap + 2 * $pitch * ([llength $port_east] - 1) }] 4]

# One pair of scan pins in each eighth of the south edge, where its chain is stitched.
# A pair that falls on the register port moves just clear of it.
set port_start [expr { [lindex $west_span 0] - 8 * $pitch }]
set port_end [expr { [lindex $east_span 1] + 8 * $pitch }]
for { set chain 0 } { $chain < 8 } { incr chain } {
  set x [expr { ($chain + 0.5) * $die_width / 8 }]
  if { $x > $port_start - 4 * $pitch && $x < $port_end + 4 * $pitch } {
    set x [expr { $x < $centre ? $port_start - 4 * $pitch : $port_end + 4 * $pitch }]
  }
  place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] M5 south $x 4
}
