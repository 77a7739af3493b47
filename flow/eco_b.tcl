source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_start.odb 5_route_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(TSU_ROOT)/flow/eco_common.tcl
# The vias and patches of every wire as loaded; the splice session holds each untouched net to them.
set signatures [wire_signatures $block]

# START
set start_place [dict create]
set placed_cells 0
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    incr placed_cells
  }
}
puts "eco-b start: $placed_cells placed cells without fill and taps"

# Fill goes first so that new cells find room. The incremental router must be started before the
# first edit to see it.
set fill_removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr fill_removed
  }
}
remove_fillers
source_env_var_if_exists FASTROUTE_TCL
if {![env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental

# The database keeps the brackets of a hierarchical name escaped, the netlist writer does not.
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "ECO-B: no net $name in the database"
  }
  return $net
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO-B: no instance $name in the database"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net's place is its driver's, or its first load's.
proc net_place {net} {
  set place {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [centre [$term getInst]]
    }
    if {$place eq {}} {
      set place [centre [$term getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return $place
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# PATCH
set patch [open $::env(REVB_PATCH)]
set lines {}
while {[gets $patch line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend lines $line
  }
}
close $patch

set cells [dict create]
set touched [dict create]
foreach line $lines {
  switch [lindex $line 0] {
    cell {
      dict set cells [lindex $line 1] [dict create master [lindex $line 2] pins {}]
    }
    net {
      odb::dbNet_create $block [lindex $line 1]
    }
    connect {
      lassign $line - name pin net
      dict with cells $name {
        dict set pins $pin $net
      }
    }
  }
}
puts "eco-b patch: [dict size $cells] cells, [llength $lines] lines"

# Spliced nets: the old driver moves to its fresh net, and the new cell takes the net over below.
foreach line $lines {
  if {[lindex $line 0] ne "splice"} continue
  lassign $line - name fresh
  set net [find_net $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "ECO-B: net $name has no driver to splice"
  }
  $driver disconnect
  $driver connect [find_net $fresh]
  dict set touched [$net getName] 1
  dict set touched $fresh 1
}

# A new cell goes to the centre of the nets that it reads and drives, each net counted once at the mean
# place of all its pins, loads as well as drivers, and the patch's own nets with the places of the other
# new cells on them. The places are found together, in rounds, so that a cell whose nets are all the
# patch's own lands beside the cells it joins. eco-b-11 placed each cell at the driver places of its
# existing nets only, and a cell with no existing net at the core's centre: new cells and the spares
# they took stood 130 to 200 um from the VST banks that they serve, and setup at SS missed by 1.6 ns.
proc net_sum {net} {
  set x 0
  set y 0
  set n 0
  foreach term [$net getITerms] {
    lassign [centre [$term getInst]] px py
    incr x $px
    incr y $py
    incr n
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
    incr n
  }
  return [list $x $y $n]
}
set net_cells [dict create]
set net_sums [dict create]
dict for {name cell} $cells {
  dict for {pin net_name} [dict get $cell pins] {
    dict lappend net_cells $net_name $name
    if {![dict exists $net_sums $net_name]} {
      # A net of more than 50 pins (a reset, an enable spread over a bank) says little about where the
      # cell belongs, so only the new cells on it count.
      set sum [net_sum [find_net $net_name]]
      if {[lindex $sum 2] > 50} {
        set sum {0 0 0}
      }
      dict set net_sums $net_name $sum
    }
  }
}
set ::targets [dict create]
for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  dict for {name cell} $cells {
    set sx 0.0
    set sy 0.0
    set points 0
    dict for {pin net_name} [dict get $cell pins] {
      lassign [dict get $net_sums $net_name] x y n
      foreach other [dict get $net_cells $net_name] {
        if {$other ne $name && [dict exists $::targets $other]} {
          lassign [dict get $::targets $other] ox oy
          set x [expr {$x + $ox}]
          set y [expr {$y + $oy}]
          incr n
        }
      }
      if {$n > 0} {
        set sx [expr {$sx + double($x) / $n}]
        set sy [expr {$sy + double($y) / $n}]
        incr points
      }
    }
    if {$points > 0} {
      dict set next $name [list [expr {int($sx / $points)}] [expr {int($sy / $points)}]]
    }
  }
  set ::targets $next
}
set unplaced [expr {[dict size $cells] - [dict size $::targets]}]
puts "eco-b cell places: [dict size $::targets] found in 40 rounds, $unplaced without a net to place them by"
proc target_of {name} {
  if {[dict exists $::targets $name]} {
    return [dict get $::targets $name]
  }
  return {}
}

# SIZES
# Each new cell is sized for the input pins that its output net will have: the patch's own pins on it, the
# pins that the patch moves to it and the loads already on a net that it takes over. eco-b-13 left every
# patch cell at x1, and a NAND2x1 and an INVx1 drove a VST bank's 21 and 17 release-done loads (128 and
# 161 ps at SS).
set net_loads [dict create]
foreach line $lines {
  switch [lindex $line 0] {
    connect {
      if {[lindex $line 2] ne "Y"} {
        dict incr net_loads [lindex $line 3]
      }
    }
    move {
      dict incr net_loads [lindex $line 3]
    }
  }
}
dict for {name cell} $cells {
  set out [dict get $cell pins Y]
  set net [$block findNet $out]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $out]]
  }
  if {$net ne "NULL"} {
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        dict incr net_loads $out
      }
    }
  }
}
proc sized {master loads} {
  if {![regexp {^([A-Z0-9]+)x([0-9]+)_ASAP7_75t_(R|L|SL)$} $master - function drive vt]} {
    return $master
  }
  if {$function eq "INV"} {
    set drive [expr {$loads >= 12 ? 4 : ($loads >= 6 ? 3 : ($loads >= 3 ? 2 : 1))}]
  } elseif {$loads >= 4 && $drive < 2} {
    set drive 2
  }
  set wanted ${function}x${drive}_ASAP7_75t_$vt
  if {[[ord::get_db] findMaster $wanted] eq "NULL"} {
    return $master
  }
  return $wanted
}
set resized 0
dict for {name cell} $cells {
  set out [dict get $cell pins Y]
  set loads [expr {[dict exists $net_loads $out] ? [dict get $net_loads $out] : 0}]
  set master [sized [dict get $cell master] $loads]
  if {$master ne [dict get $cell master]} {
    dict set cells $name master $master
    incr resized
  }
}
puts "eco-b sizes: $resized of [dict size $cells] cells sized up for their loads"

# SPARES
# Free spare gates by function and drive; a spare further than this from a cell's place is passed over. The
# spares are RVT; one that is taken gets the cell's threshold, which keeps its footprint.
proc spare_key {master} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master ""]
}
set spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie $name] || [string match *_flop_* $name]} continue
  dict lappend spares [spare_key [[$inst getMaster] getName]] $inst
}
set spare_reach [expr {40 * $dbu}]

# CELLS
set added {}
set used_spares {}
foreach name [dict keys $cells] {
  set cell [dict get $cells $name]
  set target [target_of $name]
  if {$target eq {}} {
    set core [$block getCoreArea]
    set target [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  set master [dict get $cell master]
  set key [spare_key $master]
  set inst {}
  if {[dict exists $spares $key]} {
    set nearest {}
    foreach spare [dict get $spares $key] {
      set d [distance [centre $spare] $target]
      if {$d <= $spare_reach && ($nearest eq {} || $d < [lindex $nearest 0])} {
        set nearest [list $d $spare]
      }
    }
    if {$nearest ne {}} {
      set inst [lindex $nearest 1]
      dict set spares $key [lsearch -all -inline -not -exact [dict get $spares $key] $inst]
      $inst setDoNotTouch 0
      $inst swapMaster [$db findMaster $master]
      # The tie net that held the spare's inputs loses those pins, so it is routed again with the patch
      # (eco-b-6 left it out: the global route's callbacks took its wire and the splice found it unrouted).
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          dict set touched [[$term getNet] getName] 1
          $term disconnect
        }
      }
      lappend used_spares [$inst getName]
    }
  }
  if {$inst eq {}} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation {*}$target
    $inst setPlacementStatus PLACED
    lappend added [$inst getName]
  }
  dict for {pin net_name} [dict get $cell pins] {
    set net [find_net $net_name]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
}

# Moved pins of existing cells.
foreach line $lines {
  if {[lindex $line 0] ne "move"} continue
  lassign $line - inst_name pin net_name
  set term [[find_inst $inst_name] findITerm $pin]
  set old [$term getNet]
  $term disconnect
  $term connect [find_net $net_name]
  dict set touched [$old getName] 1
  dict set touched [[find_net $net_name] getName] 1
}
puts "eco-b cells: [llength $added] added, [llength $used_spares] spares used, $fill_removed fill cells taken out"

# PLACEMENT
# Start cells are locked, so the legalizer moves only the new ones.
global_connect
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added [$inst getName]] >= 0} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_place $name]} continue
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_place $name]} {
    incr moved
  }
}
puts "eco-b placement: $moved start cells moved, limit [expr {$placed_cells / 100}]"
foreach name $added {
  foreach term [[$block findInst $name] getITerms] {
    if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
      dict set touched [[$term getNet] getName] 1
    }
  }
}

# Nets whose M1 or M2 wiring lies over a new or reused cell, or within 150 nm of it, are routed again too
# (nets_over_cells in eco_common.tcl). On eco-b-6's database this names 10 of the 11 untouched nets of its
# 9 shorts, and 504 nets in all.
set over 0
foreach name [nets_over_cells $block [list {*}$added {*}$used_spares] 150] {
  if {![dict exists $touched $name]} {
    dict set touched $name 1
    incr over
  }
}
puts "eco-b nets with M1 or M2 wiring over the new cells, routed again: $over"

# FIGURES
set report [open $::env(REPORTS_DIR)/eco_b.txt w]
puts $report "placed_cells $placed_cells"
puts $report "cells_added [llength $added]"
puts $report "cells_moved $moved"
puts $report "spares_used [llength $used_spares]"
puts $report "fill_removed $fill_removed"
puts $report "nets_touched [dict size $touched]"
foreach name $added {
  puts $report "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name $used_spares {
  puts $report "spare $name [[[$block findInst $name] getMaster] getName]"
}
foreach name [dict keys $touched] {
  puts $report "touched $name"
}
close $report

# The logic and placement of revision B, before any wire is changed.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_b_placed.odb
if {[env_var_equals REVB_PLACE_ONLY 1]} {
  exit
}

# GLOBAL ROUTE
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

# The incremental route gives guides only to nets whose pins changed. Nets that were unwired here for
# another reason (those over the new cells) get theirs from a route of the whole netlist, which routes only
# nets without wires (as in flow/eco_route.tcl).
set missing 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getGuides]] == 0 \
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr missing
  }
}
if {$missing > 0} {
  puts "eco-b global route: $missing touched nets without a guide after the incremental route"
  global_route -congestion_iterations 30 -allow_congestion -verbose
}

# A net that has lost its wire by now (the router's callbacks take the wires of nets whose pins changed)
# goes to the router too, so that the splice finds every net routed.
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $touched [$net getName]] \
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched [$net getName] 1
    incr unwired
    puts "eco-b net without a wire after the global route, routed with the patch: [$net getName]"
  }
}
puts "eco-b nets without a wire added to the touched nets: $unwired"

set unguided 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
puts "eco-b global route: [dict size $touched] touched nets, $unguided without a guide"
if {$unguided > 0} {
  error "ECO-B: $unguided touched nets have no guide"
}

# HANDOVER
# Every other net keeps its wire and loses its guides, so that only the touched nets have guides. A
# detailed route of the whole die passed 12 GB within minutes of its first pass on this design, with or
# without the other nets' guides. The touched nets are therefore routed as revision A's ECO stage routes its
# repair: in a copy that keeps only their surroundings (eco_window.tcl, with eco_unwire.tcl for nets whose
# pins the router cannot reach), and spliced back into this database (eco_splice.tcl, which also fills).
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    $net clearGuides
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
file delete -force $::env(RESULTS_DIR)/5_4_eco_window.def $::env(RESULTS_DIR)/5_4_eco_retry.txt
set file [open $::env(RESULTS_DIR)/5_4_eco_touched.txt w]
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL" && ![[$block findNet $name] isSpecial]} {
    puts $file [list $name]
  }
}
close $file
set file [open $::env(RESULTS_DIR)/5_4_eco_signatures.txt w]
dict for {name signature} $signatures {
  puts $file [list $name {*}$signature]
}
close $file
