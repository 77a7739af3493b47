source $::env(SCRIPTS_DIR)/load.tcl
if {![env_var_equals TSU_ECO_ROUTE 1] || ![file exists $::env(RESULTS_DIR)/5_4_eco_repaired.odb]} {
  exit
}
load_design 5_4_eco_repaired.odb [expr {[env_var_exists_and_non_empty TSU_ECO_SDC] ? $::env(TSU_ECO_SDC) : "5_1_grt.sdc"}]
set block [ord::get_db_block]
source $::env(TSU_ROOT)/flow/eco_common.tcl

# WINDOWS
# A detailed route of the whole die loads every wired net into its workers and cuts it at their edges
# (eco-5a and eco-5b passed 29 and 21 GB in their first pass). The touched nets are therefore routed in
# this copy, which keeps only what lies within 5 um of their guides, and the splice session takes their
# wires back into the full database. Long nets keep half the design in the copy, and its first pass
# still passed 19 GB at 30% (eco-5e).
set halo 5000
set bin 20000
set touched [dict create]
set windows {}
set bins [dict create]
set file [open $::env(RESULTS_DIR)/5_4_eco_touched.txt]
while {[gets $file line] >= 0} {
  set name [lindex $line 0]
  set net [$block findNet $name]
  dict set touched $name 1
  set box {}
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    set box [list {*}$box [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  if {[llength $box] == 0} {
    continue
  }
  set xs {}
  set ys {}
  foreach {x0 y0 x1 y1} $box {
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set window [list [expr {[tcl::mathfunc::min {*}$xs] - $halo}] [expr {[tcl::mathfunc::min {*}$ys] - $halo}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $halo}] [expr {[tcl::mathfunc::max {*}$ys] + $halo}]]
  set number [llength $windows]
  lappend windows $window
  lassign $window x0 y0 x1 y1
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      dict lappend bins $i,$j $number
    }
  }
}
close $file
puts "eco windows: [llength $windows]"

proc in_window {x0 y0 x1 y1} {
  for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
    for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
      if {![dict exists $::bins $i,$j]} {
        continue
      }
      foreach number [dict get $::bins $i,$j] {
        lassign [lindex $::windows $number] u0 v0 u1 v1
        if {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# KEPT NETS AND CELLS
# A wired net that enters a window stays whole, with every cell on it, so that no wire ends at a missing
# pin. Cells in a window stay for their pin shapes and obstructions. The spares lose their dont_touch in
# this copy only, so that they can be removed.
set decoder [odb::dbWireDecoder]
set kept [dict create]
set cells [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set wire [$net getWire]
  if {![dict exists $touched $name]} {
    if {$wire eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
      if {$opcode == 4} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == 5} {
        lassign [$decoder getPoint_ext] x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0 || ![in_window [expr {[tcl::mathfunc::min {*}$xs] - 1000}] [expr {[tcl::mathfunc::min {*}$ys] - 1000}] \
        [expr {[tcl::mathfunc::max {*}$xs] + 1000}] [expr {[tcl::mathfunc::max {*}$ys] + 1000}]]} {
      continue
    }
  }
  dict set kept $name 1
  foreach iterm [$net getITerms] {
    dict set cells [[$iterm getInst] getName] 1
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    dict set cells [$inst getName] 1
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set removed_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $kept [$net getName]]} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
set removed_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
puts "eco window copy: [dict size $kept] nets and [dict size $cells] cells kept, $removed_nets nets and $removed_cells cells removed"
set signatures [wire_signatures $block]

# The points of every kept wire before the route, so that the points that the router adds to a neighbour can
# be told from those that it keeps.
proc wire_points {wire} {
  set decoder [odb::dbWireDecoder]
  set points {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode == 4} {
      lappend points [join [lrange [$decoder getPoint] 0 1] ,]
    } elseif {$opcode == 5} {
      lappend points [join [lrange [$decoder getPoint_ext] 0 1] ,]
    }
  }
  return [lsort -unique $points]
}
set points_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
    dict set points_before [$net getName] [wire_points [$net getWire]]
  }
}
proc in_some_window {x y} {
  set key [expr {$x / $::bin}],[expr {$y / $::bin}]
  if {![dict exists $::bins $key]} {
    return 0
  }
  foreach number [dict get $::bins $key] {
    lassign [lindex $::windows $number] u0 v0 u1 v1
    if {$u0 <= $x && $x <= $u1 && $v0 <= $y && $y <= $v1} {
      return 1
    }
  }
  return 0
}

# DETAILED ROUTE
# The router can stop with DRT-1231 on a pin of an untouched net that is still wired: a worker that takes
# the net up finds none of the pin's access points inside its box (eco-7 stopped so at 90% of the first
# pass, on a scan enable net). Such a net has no guide and may run past the windows, so it cannot be routed
# in this copy. Its name goes to 5_4_eco_retry.txt and the session ends without a DEF; the stage then
# unwires it in the full database, routes it globally and builds the copy again (flow.mk).
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# The router's last few markers in a window copy stay for many passes (eco-b-5: 2,104, 92, 60, 27, 26, 26,
# 10, then 9 from the 8th pass to at least the 22nd), so the copy gets 12 passes. The flow's own
# DETAILED_ROUTE_END_ITERATION (64 by default) is not used here, because it is always set. Markers left are
# counted below, and sign-off's drc judges them in the GDS.
lappend route_args -droute_end_iter [expr {[env_var_exists_and_non_empty TSU_ECO_ROUTE_PASSES] ? $::env(TSU_ECO_ROUTE_PASSES) : 12}]
file delete -force $::env(RESULTS_DIR)/5_4_eco_retry.txt
if {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
  set retry [dict create]
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO: no cell for the pin $pin that the router reports"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || [dict exists $touched [$net getName]]} {
      error "ECO: the router stopped on $pin, which is not on an untouched net: $message"
    }
    dict set retry [$net getName] 1
    puts "eco route stopped at $pin, net [$net getName] goes back to the router"
  }
  if {[dict size $retry] == 0} {
    error $message
  }
  set file [open $::env(RESULTS_DIR)/5_4_eco_retry.txt w]
  foreach name [dict keys $retry] {
    puts $file [list $name]
  }
  close $file
  exit
}
if {![design_is_routed]} {
  error "ECO: nets left unrouted"
}
set markers 0
if {[file exists $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $report
}
puts "eco routing markers left: $markers"

# NEIGHBOURS
# The router reworks the neighbours of its markers too, whatever their wire type. A neighbour is whole in
# this copy, with every cell on it, so its new wire goes back to the full database with the touched nets,
# as long as every point that the router added to it lies inside a window: outside them this copy lacks the
# cells and nets that were removed, and a wire there could short to them. A neighbour that left the windows
# stops the stage.
set moved {}
set outside 0
set after [wire_signatures $block]
dict for {name signature} $signatures {
  if {[dict exists $touched $name] || ([dict exists $after $name] && [dict get $after $name] eq $signature)} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "ECO: the router took the wire off the untouched net $name"
  }
  set old [dict get $points_before $name]
  foreach point [wire_points $wire] {
    if {[lsearch -sorted -exact $old $point] < 0} {
      lassign [split $point ,] x y
      if {![in_some_window $x $y]} {
        puts "eco neighbour $name has a new point at ($x, $y) outside the windows"
        incr outside
        break
      }
    }
  }
  lappend moved $name
}
puts "eco neighbours that the router reworked: [llength $moved]"
foreach name [lrange $moved 0 19] {
  puts "eco reworked neighbour: $name"
}
if {$outside > 0} {
  error "ECO: the router reworked $outside untouched nets outside the windows"
}
foreach name $moved {
  dict set touched $name 1
}
set file [open $::env(RESULTS_DIR)/5_4_eco_touched.txt w]
foreach name [dict keys $touched] {
  puts $file [list $name]
}
close $file
write_def $::env(RESULTS_DIR)/5_4_eco_window.def
