source $::env(SCRIPTS_DIR)/load.tcl
# A second round starts from the spliced database and its extraction (flow/flow.mk).
set start_odb [expr {[env_var_exists_and_non_empty TSU_ECO_ROUTE_IN] ? $::env(TSU_ECO_ROUTE_IN) : "5_4_eco_swapped.odb"}]
set start_spef [expr {[env_var_exists_and_non_empty TSU_ECO_ROUTE_SPEF] ? $::env(TSU_ECO_ROUTE_SPEF) : "5_4_eco.spef"}]
load_design $start_odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(TSU_ROOT)/flow/eco_common.tcl
set_dont_use $::env(DONT_USE_CELLS)
file delete -force $::env(RESULTS_DIR)/5_4_eco_repaired.odb $::env(RESULTS_DIR)/5_4_eco_window.def

# ROUTED PARASITICS
# Nets that the repair changes get placement estimates, and every other net reads the extraction of the
# first session.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$start_spef
}
eco_report before
if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 && [sta::max_slew_violation_count] == 0} {
  puts "eco nothing to repair on the routed database"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# The routed repair is switched off by default, and the swapped database is then passed on. Its detailed
# route has not yet finished within 18 GB.
if {![env_var_equals TSU_ECO_ROUTE 1]} {
  puts "eco routed repair switched off, the swapped database is passed on"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# SNAPSHOT
# The cells, the pins of each net and the wires as loaded decide which nets go back to the router.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Threshold flavors share their footprint, so a swap alone gives no new routing.
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] "" footprint
    dict set places [$inst getName] [list $footprint {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

set signatures [wire_signatures $block]
set pins_before [net_pins $block]
set places_before [cell_places $block]
set status_before [dict create]
foreach inst [$block getInsts] {
  dict set status_before [$inst getName] [$inst getPlacementStatus]
}

# REPAIR
# Fillers go first, so that new and resized cells find room. Every changed net is judged on a placement
# estimate until it is routed and extracted, so slews are kept 10% under the limit and setup and hold
# keep 5 ps.
remove_fillers
# On the spliced database of a second round, removing the fillers leaves nets with stale estimates, and the
# repair then stops (EST-0104), so the estimates and the extraction are read again first.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$start_spef
}
repair_design -slew_margin 10 -verbose

# WIRE-LIMITED LOADS
# repair_design leaves loads whose slew the wire itself sets: in eco-7, four clock-gate SE pins at the far
# end of a BUFx16f scan enable net that spans 43 by 58 um. Each net with such loads gets one buffer halfway
# between its driver and the centre of those loads, which splits the wire's RC in two; the loads then hang on
# the buffer. Ports and cells marked dont_touch (the spares) are left as they are. This block has been run
# only as a test of its mechanics, on signoff-7's globally routed database with the slew limit set to 0.2 ps so
# that 574,992 pins violate: it ran without error and placed 145,302 buffers. An earlier version stopped
# there on ports and on the spares' dont_touch loads. What it gains on a routed database has not been seen.
proc slew_violators {} {
  tee -quiet -variable text {report_check_types -max_slew -violators -max_count 100000 -digits 3}
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}
proc find_load_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] != 1} {
    error "ECO: no single pin for the slew violator $name"
  }
  return $pin
}
set far [dict create]
foreach name [lsort -unique [slew_violators]] {
  # A port's slew is the die's to drive or to load; it has no load pin to buffer here.
  if {[llength [get_ports -quiet $name]] == 1} {
    puts "eco far-load: port $name left as it is"
    continue
  }
  set pin [find_load_pin $name]
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set dbnet [$iterm getNet]
  if {$dbnet eq "NULL" || [$dbnet isDoNotTouch] || [[$iterm getInst] isDoNotTouch]} {
    puts "eco far-load: dont_touch load $name left as it is"
    continue
  }
  dict lappend far [$dbnet getName] $pin
}
set index 0
set units [expr {double([$block getDbUnitsPerMicron])}]
dict for {net pins} $far {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  foreach iterm [[$block findNet $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] dx dy
      set x [expr {($x + $dx) / 2.0}]
      set y [expr {($y + $dy) / 2.0}]
      break
    }
  }
  incr index
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins -location [list [expr {$x / $units}] [expr {$y / $units}]] \
    -buffer_name eco_far_$index -net_name eco_far_net_$index
  puts "eco far-load buffer eco_far_$index at [expr {$x / $units}] [expr {$y / $units}] for [llength $pins] loads of $net"
}
puts "eco far-load buffers: $index"
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_gate_cloning -max_buffer_percent 0.2 -verbose
repair_timing -hold -setup_margin 0 -hold_margin 5 -max_buffer_percent 0.2 -verbose

# Hold repair can leave a few endpoints (RSZ-0064). Each gets a buffer at its own pin if setup there has
# 30 ps to spare.
set index 0
foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $end pin]
  if {[get_property $pin slack_max] < 30.0} {
    puts "eco hold endpoint left without setup to spare: [get_full_name $pin]"
    continue
  }
  incr index
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
}
puts "eco hold buffers at endpoints: $index"
eco_report repaired

# LEGALIZE
# Cells that the repair left in place are locked, so only new and resized cells move.
set places_after [cell_places $block]
set moving [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] || [lindex [dict get $places_before $name] 0] ne [lindex [dict get $places_after $name] 0]} {
    dict set moving $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco cells to legalize: [dict size $moving]"
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status_before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $status_before $name]
  }
}
check_placement -verbose
global_connect

# TOUCHED NETS
# New nets, nets whose pins changed and the nets of new, resized or moved cells lose their wires. Nets
# whose wires the database callbacks dropped during the repair are routed again too.
set touched [dict create]
set places_after [cell_places $block]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq [dict get $places_after $name]} {
    continue
  }
  lappend changed $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set unwired 0
dict for {name names} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
    dict set touched $name 1
  } elseif {[dict exists $signatures $name] && [[$block findNet $name] getWire] eq "NULL"} {
    dict set touched $name 1
    incr unwired
  }
}
# Nets whose M1 or M2 wiring lies over a new, resized or moved cell, or within 150 nm of it, are routed
# again too (nets_over_cells in eco_common.tcl): eco-13's window route kept 5 shorts beside new cells to
# its 12th pass, since the copy's router cannot move wires that have no guide.
set over 0
foreach name [nets_over_cells $block $changed 150] {
  if {![dict exists $touched $name]} {
    dict set touched $name 1
    incr over
  }
}
puts "eco touched nets: [dict size $touched], of which $unwired lost their wires in the repair and $over have wiring over the [llength $changed] changed cells"
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# GUIDES
# The global router routes only nets without wires, so a route of the whole netlist gives guides to the
# touched nets alone. An incremental route (global_route -start_incremental before the repair) left 133 of
# the 348 touched nets without a guide in eco-5c, the nets of resized cells among them.
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt -verbose
set unguided 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
if {$unguided > 0} {
  error "ECO: $unguided touched nets have no guide"
}

# HANDOVER
# The touched nets are routed in a copy that holds only their surroundings, and the splice session checks
# every other wire against the signatures taken here when the database was loaded.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
set file [open $::env(RESULTS_DIR)/5_4_eco_touched.txt w]
foreach name [dict keys $touched] {
  puts $file [list $name]
}
close $file
set file [open $::env(RESULTS_DIR)/5_4_eco_signatures.txt w]
dict for {name signature} $signatures {
  puts $file [list $name {*}$signature]
}
close $file
