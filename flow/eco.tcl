source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# ROUTING MARKERS
# Nets with markers left by the router lose their wires and any non-default rule, and are routed again
# in their own guides. On ASAP7 every routing layer is rect-only, and a double-width wire on M5 meets its
# vias in notches that the router cannot clear. The repair is off: on the full design the router stopped
# ten minutes in with DRT-1231 on a scan enable pin of a net that it had not been given, and the markers
# are left for sign-off to count.
set repair_markers 0
set marked [dict create]
set markers $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $markers]} {
  set report [open $markers]
  while {[gets $report line] >= 0} {
    foreach token [regexp -all -inline {net:\S+} $line] {
      dict set marked [string range $token 4 end] 1
    }
  }
  close $report
}
puts "eco nets with routing markers: [dict size $marked]"

if {$repair_markers && [dict size $marked] > 0} {
  foreach name [dict keys $marked] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: net $name of the routing markers is not in the database"
    }
    $net setNonDefaultRule NULL
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route {*}$route_args
  if {![design_is_routed]} {
    error "ECO: nets left unrouted"
  }
  set left 0
  set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr left
    }
  }
  close $report
  puts "eco routing markers left: $left"
}

# GUIDES
# The global router's database callbacks come with the guides. On a master swap they crash without a
# router in the session, and with one they destroy the wires of every net on the swapped cell. The swaps
# therefore run in a session of their own on a copy without guides.
foreach net [$block getNets] {
  $net clearGuides
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_unguided.odb

# EXTRACTION
# After the database is written: the extraction rewrites each net's wire in the session's database and
# drops the router's patches. eco-2, which extracted in the session that wrote 5_route.odb, lost all
# 294,713 patches of 5_3_fillcell.odb, and their bare via stacks broke V1.M2.EN.2 at sign-off. The swaps
# of the next session change no wire, so this extraction serves it throughout.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
