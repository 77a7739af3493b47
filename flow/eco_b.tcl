source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_start.odb 5_route_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# START
# Places of every instance, to count what moved.
set start_place [dict create]
set placed_cells 0
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    incr placed_cells
  }
}
puts "eco-b start: $placed_cells placed cells without fill and taps"


# The database keeps the brackets of a hierarchical name escaped, the netlist writer does not.
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc net_named {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    error "ECO-B: no net $name in the database"
  }
  return $net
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
set new_nets [dict create]
foreach line $lines {
  switch [lindex $line 0] {
    cell {
      lassign $line - name master function origin
      dict set cells $name [dict create master $master function $function origin $origin inputs {} output {}]
    }
    connect {
      lassign $line - name pin
      dict set cells $name inputs [concat [dict get $cells $name inputs] [list [list $pin [lrange $line 3 end]]]]
    }
    drive - redrive {
      lassign $line kind name pin net
      dict set cells $name output [list $kind $pin $net]
      if {$kind eq "drive"} {
        dict set new_nets $net 1
      }
    }
  }
}
puts "eco-b patch: [dict size $cells] cells, [llength $lines] lines"

# Nets of the patch's own cells are created first, so that any cell can reach them.
foreach name [dict keys $new_nets] {
  odb::dbNet_create $block $name
}

# The place of a patch cell is the mean of its nets' places, nets of other patch cells left out.
proc target_of {cell} {
  set points {}
  foreach input [dict get $cell inputs] {
    set net [find_net [lindex $input 1 0]]
    if {$net ne "NULL" && ![string match eco_b_net_* [$net getName]] && ![string match %* [lindex $input 1 0]]} {
      set place [net_place $net]
      if {$place ne {}} {
        lappend points $place
      }
    }
  }
  lassign [dict get $cell output] kind pin net_name
  if {$kind eq "redrive"} {
    set place [net_place [net_named $net_name]]
    if {$place ne {}} {
      lappend points $place
    }
  }
  if {[llength $points] == 0} {
    return {}
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# SPARES
# Free spare gates by function, with the tie net that holds their inputs.
set spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie $name] || [string match *_flop_* $name]} continue
  set function [regsub {x[0-9]+(p[0-9]+)?f?_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
  dict lappend spares $function $inst
}

# A spare further than this from a cell's place is passed over for a new cell.
set spare_reach [expr {40 * $dbu}]
set touched [dict create]
set added {}
set used_spares {}
set swept_from {}

# New cells are placed over fill, in the nearest run of fill cells as wide as the cell.
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

proc place_on_fill {inst target} {
  global fill_rows
  set width [[$inst getMaster] getWidth]
  lassign $target tx ty
  for {set reach 5000} {$reach <= 80000} {set reach [expr {$reach * 2}]} {
    set best {}
    dict for {y items} $fill_rows {
      if {abs($y - $ty) > $reach} continue
      set items [lsort -integer -index 0 [lmap item $items {
        expr {abs([lindex $item 0] - $tx) <= $reach ? $item : [continue]}
      }]]
      set start {}
      set end {}
      set group {}
      foreach item [concat $items [list {-1 -1 {}}]] {
        lassign $item x0 x1 fill
        if {$start ne {} && $x0 == $end} {
          set end $x1
          lappend group $fill
        } else {
          # walk the run for the cheapest window of fill cells that covers the width
          for {set i 0} {$i < [llength $group]} {incr i} {
            set first [[[lindex $group $i] getBBox] xMin]
            set covered {}
            for {set j $i} {$j < [llength $group]} {incr j} {
              lappend covered [lindex $group $j]
              set last [[[lindex $group $j] getBBox] xMax]
              if {$last - $first >= $width} break
            }
            if {$last - $first < $width} break
            set cost [expr {abs($first + $width / 2 - $tx) + abs($y - $ty)}]
            if {$best eq {} || $cost < [lindex $best 0]} {
              set best [list $cost $first $y $covered]
            }
          }
          set start $x0
          set end $x1
          set group [list $fill]
        }
      }
    }
    if {$best ne {}} {
      lassign $best cost x y covered
      set orient [[lindex $covered 0] getOrient]
      dict set fill_rows $y [lmap item [dict get $fill_rows $y] {
        expr {[lindex $item 2] in $covered ? [continue] : $item}
      }]
      foreach fill $covered {
        odb::dbInst_destroy $fill
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      return [llength $covered]
    }
  }
  error "ECO-B: no fill run wide enough near $target for [$inst getName]"
}

# CELLS
set fill_removed 0
set implemented [dict create]
foreach name [dict keys $cells] {
  set cell [dict get $cells $name]
  set target [target_of $cell]
  if {$target eq {}} {
    set core [$block getCoreArea]
    set target [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  dict set cells $name target $target
  set function [dict get $cell function]
  set inst {}
  if {[dict exists $spares $function]} {
    set nearest {}
    foreach spare [dict get $spares $function] {
      set d [distance [centre $spare] $target]
      if {$d <= $spare_reach && ($nearest eq {} || $d < [lindex $nearest 0])} {
        set nearest [list $d $spare]
      }
    }
    if {$nearest ne {}} {
      set inst [lindex $nearest 1]
      dict set spares $function [lsearch -all -inline -not -exact [dict get $spares $function] $inst]
      $inst setDoNotTouch 0
      lappend used_spares [$inst getName]
    }
  }
  if {$inst eq {}} {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
      error "ECO-B: no master [dict get $cell master]"
    }
    set inst [odb::dbInst_create $block $master $name]
    incr fill_removed [place_on_fill $inst $target]
    lappend added [$inst getName]
  }
  dict set implemented $name $inst
}

# PLACEMENT
# Every start cell is locked, so that the legalizer can move only the new ones. This comes before the
# router's incremental mode, so that the router takes no start cell's status change for an edit.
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
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_place $name] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_place $name]} {
    incr moved
  }
}
puts "eco-b placement: $moved start cells moved, limit [expr {$placed_cells / 100}]"

# CONNECTIONS
# The global router records from here on which nets the edits touch. Fill is taken out before, since
# the router's callbacks crash on the destruction of an instance.
source_env_var_if_exists FASTROUTE_TCL
if {![env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental

foreach name $used_spares {
  foreach term [[$block findInst $name] getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      dict set touched [[$term getNet] getName] 1
      $term disconnect
    }
  }
}

proc nearest_net {candidates place} {
  set block [ord::get_db_block]
  set best {}
  foreach name $candidates {
    set net [find_net $name]
    if {$net eq "NULL"} continue
    set where [net_place $net]
    set d [expr {$where eq {} || $place eq {} ? 0 : [distance $where $place]}]
    if {$best eq {} || $d < [lindex $best 0]} {
      set best [list $d $net]
    }
  }
  if {$best eq {}} {
    error "ECO-B: none of $candidates is in the database"
  }
  return [lindex $best 1]
}

# Constant inputs take the nearest spare tie cell's net, or a new tie cell.
proc constant_net {value place} {
  global added
  set block [ord::get_db_block]
  if {$value eq "%0"} {
    set best {}
    foreach inst [$block getInsts] {
      if {![string match spare_*_tie [$inst getName]]} continue
      set d [distance [centre $inst] $place]
      if {$best eq {} || $d < [lindex $best 0]} {
        set best [list $d [[$inst findITerm L] getNet]]
      }
    }
    return [lindex $best 1]
  }
  set count [llength $added]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] eco_b_tie_hi_$count]
  set net [odb::dbNet_create $block eco_b_tie_hi_${count}_net]
  [$inst findITerm H] connect $net
  place_on_fill $inst $place
  lappend added [$inst getName]
  return $net
}

dict for {name cell} $cells {
  set inst [dict get $implemented $name]
  set place [dict get $cell target]
  foreach input [dict get $cell inputs] {
    lassign $input pin candidates
    if {[lindex $candidates 0] in {%0 %1}} {
      set net [constant_net [lindex $candidates 0] $place]
    } else {
      set net [nearest_net $candidates $place]
    }
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  lassign [dict get $cell output] kind pin net_name
  set net [net_named $net_name]
  if {$kind eq "redrive"} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lappend swept_from [$term getInst]
        $term disconnect
      }
    }
  }
  [$inst findITerm $pin] connect $net
  dict set touched $net_name 1
}

foreach line $lines {
  switch [lindex $line 0] {
    move {
      lassign $line - inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      set term [$inst findITerm $pin]
      set old_net [$term getNet]
      set net [nearest_net [lrange $line 3 end] [centre $inst]]
      $term disconnect
      $term connect $net
      dict set touched [$old_net getName] 1
      dict set touched [$net getName] 1
      set driver [$old_net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend swept_from [$driver getInst]
      }
    }
  }
}

# SWEEP
# Cells whose outputs reach nothing any more are removed, back through their inputs. Spares, ties of the
# spares, fill, taps, clock cells and sequential cells stay.
set removed {}
set queue $swept_from
while {[llength $queue] > 0} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [$inst getName]
  if {$name in $removed} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* $name] || [$inst isDoNotTouch]
      || [regexp {^(SDF|DFF|ICG|TAP|FILLER|DECAP)} [$master getName]]} continue
  set live 0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      set live 1
    }
  }
  if {$live} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] 1
    if {![$term isOutputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend queue [$driver getInst]
      }
    }
  }
  # The router's callbacks crash on an instance's destruction, so the dead cell only loses its nets
  # here and is destroyed once routing is done.
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
      $term disconnect
    }
  }
  lappend removed $name
}
puts "eco-b cells: [llength $added] added, [llength $used_spares] spares used, [llength $removed] removed, $fill_removed fill cells taken out"

# The logic and placement of revision B, before any wire is changed.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_b_placed.odb
if {[env_var_equals REVB_PLACE_ONLY 1]} {
  exit
}

# ROUTING
# Touched nets lose their wires and are routed again; every other wire stays.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco-b routing: [dict size $touched] nets touched"
# The touched nets cross regions that the kept wires already fill, and the router's maze rounds on
# them ran for over 8 minutes (eco-b-1). The guides are found with unlimited capacity here, since the
# detailed router takes them only as a start.
global_route -end_incremental -congestion_iterations 5 -allow_congestion -infinite_cap

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "ECO-B: nets left unrouted"
}

foreach name $removed {
  odb::dbInst_destroy [$block findInst $name]
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# FIGURES
set report [open $::env(REPORTS_DIR)/eco_b.txt w]
puts $report "placed_cells $placed_cells"
puts $report "cells_added [llength $added]"
puts $report "cells_moved $moved"
puts $report "cells_removed [llength $removed]"
puts $report "spares_used [llength $used_spares]"
puts $report "fill_removed $fill_removed"
puts $report "nets_touched [dict size $touched]"
foreach name $added {
  puts $report "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name $used_spares {
  puts $report "spare $name"
}
foreach name $removed {
  puts $report "removed $name"
}
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
