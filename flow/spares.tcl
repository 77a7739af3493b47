# SPARE CELLS
# Two groups for the release-rule ECO: beside the VST update stage and beside the allocator reclaim ports,
# found as the mean place of the globally placed cells of u_vst and u_alloc. Gate inputs and flop data are
# tied low. Gates are dont_touch; flops stay free, since the tree builder stops on a dont_touch flop, and
# hang on the core clock and scan enable like every other flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spare_gates {
  NAND2x1_ASAP7_75t_R 4  NOR2x1_ASAP7_75t_R 4  INVx1_ASAP7_75t_R 4  AND2x2_ASAP7_75t_R 2
  OR2x2_ASAP7_75t_R 2    AOI22x1_ASAP7_75t_R 2 OAI22x1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 2
  XOR2x1_ASAP7_75t_R 2   XNOR2x1_ASAP7_75t_R 1 NAND3x1_ASAP7_75t_R 1 NOR3x1_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 1
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_flops 6
set tie_master TIELOx1_ASAP7_75t_L

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

proc unit_centre {prefix} {
  set block [ord::get_db_block]
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![string match $prefix [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 931 "No placed cells match $prefix for the spare cells."
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Spares are laid out in rows of 12 around the centre; detailed placement legalizes them.
proc place_spare {inst centre index} {
  set column [expr {$index % 12}]
  set row [expr {$index / 12}]
  set x [expr {[lindex $centre 0] + ($column - 6) * 1620}]
  set y [expr {[lindex $centre 1] + ($row - 2) * 270}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set untouchable {}
foreach {group prefix} {vst u_vst.* alloc u_alloc.*} {
  set centre [unit_centre $prefix]
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_tie_lo]
  [$tie findITerm L] connect $tie_net
  lappend untouchable $tie
  place_spare $tie $centre 0
  set index 1

  foreach {master_name count} $spare_gates {
    set master [$db findMaster $master_name]
    set cell [lindex [split $master_name _] 0]
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${group}_${cell}_$n]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      lappend untouchable $inst
      place_spare $inst $centre $index
      incr index
    }
  }

  for {set n 0} {$n < $spare_flops} {incr n} {
    set inst [odb::dbInst_create $block [$db findMaster $spare_flop] spare_${group}_flop_$n]
    set output [odb::dbNet_create $block spare_${group}_flop_${n}_qn]
    [$inst findITerm D] connect $tie_net
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm QN] connect $output
    [$inst findITerm SI] connect $output
    place_spare $inst $centre $index
    incr index
  }
  puts "Spare cells: [expr {$index - 1}] in group $group at [lmap value $centre {expr {$value / double($dbu)}}] um"
}

# Supply pins first: global_connect skips dont_touch cells.
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
