set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set enable_port [$block findBTerm scan_en]
set scan_enable [$enable_port getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $enable_port connect $scan_enable
}

# flops by leaf name
# Synthesis names the stages after the wrappers, such as u_reg_port/answer_sync/first[1]$_DFF_P_,
# with dots in place of the slashes in a flat netlist.
set flops {}
set stage_names {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(DFF|SDF|DHL|DLL)} $master] } {
    continue
  }
  lappend flops $inst
  if { [regexp {^(.+)[./](first|second|q)(\\?\[[0-9]+\\?\])?(\$.*)?$} [$inst getName] -> parent leaf index] } {
    dict set stage_names $parent$index $leaf $inst
  }
}

# synchronizer stages
# A pair is taken only if the second stage's D comes from the first stage's output through
# inverters and buffers alone, so a register that merely shares a leaf name is still scanned.
set kept {}
dict for {key stages} $stage_names {
  if { ![dict exists $stages first] } {
    continue
  }
  set first [dict get $stages first]
  foreach leaf {second q} {
    if { ![dict exists $stages $leaf] } {
      continue
    }
    set second [dict get $stages $leaf]
    set net [[$second findITerm D] getNet]
    while { $net != "NULL" } {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        break
      }
      set source [$driver getInst]
      if { $source == $first } {
        dict set kept [$first getName] $first
        dict set kept [$second getName] $second
        break
      }
      if { ![regexp {^(INV|BUF|HB)} [[$source getMaster] getName]] } {
        break
      }
      set net [[$source findITerm A] getNet]
    }
  }
}

# swap plain flops for scan flops
set swapped 0
set refused {}
foreach inst $flops {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [dict exists $kept $name] || [regexp {^SDF} $master] } {
    continue
  }
  if { ![regexp {^DFFHQN(x[123])_(.*)$} $master -> size vt] } {
    lappend refused "$name ($master)"
    continue
  }

  # odb swapMaster refuses masters with more terminals, so the flop is rebuilt under its own name
  # and in its own module
  set scan_master [$db findMaster SDFH${size}_$vt]
  set module [$inst getModule]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name 0 $module]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  if { $output == "NULL" } {
    set output [odb::dbNet_create $block ${name}_scan]
  }
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

if { [llength $refused] } {
  error "scan_swap: no scan flop for [llength $refused] registers, first [lrange $refused 0 9]"
}
puts "scan_swap: $swapped flops swapped, [dict size $kept] synchronizer flops kept"
