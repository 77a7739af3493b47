if {[info exists ::env(TSU_PIN_SOURCE_ODB)]} {
  set database $::env(TSU_PIN_SOURCE_ODB)
} else {
  set database $::env(RESULTS_DIR)/2_2_floorplan_macro.odb
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# EDGE, LAYER AND SPAN OF EACH PORT
# The span names are those that pins.tcl computes from the floorplan. Only clk sits within 10 um of the
# north-east corner.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "port [$bterm getName] has [llength $bpins] pins"
  }
  set box [[lindex $bpins 0] getBBox]
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    lappend rows [list west $y $layer core [$bterm getName]]
  } elseif {[$box xMax] >= [$die xMax]} {
    lappend rows [list east $y $layer middle [$bterm getName]]
  } elseif {[$box yMin] <= [$die yMin]} {
    lappend rows [list south $x $layer west_half [$bterm getName]]
  } elseif {[$box yMax] >= [$die yMax]} {
    set span [expr {$x > [$die xMax] - 10 * $dbu ? "corner" : "centre"}]
    lappend rows [list north $x $layer $span [$bterm getName]]
  } else {
    error "port [$bterm getName] is not on an edge"
  }
}

# ORDER ALONG EACH EDGE
# South to north on the west and east edges, west to east on the north and south edges.
set output [open $::env(TSU_PIN_ORDER_OUT) w]
puts $output "# Written once by flow/pin_order_gen.tcl from [file tail $database]; since then the source that flow/pins.tcl places from."
puts $output "port,edge,layer,span,order"
foreach edge {west north east south} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge position layer span name
    puts $output [join [list $name $edge $layer $span [incr order]] ,]
  }
}
close $output
puts "pin order: [llength $rows] ports from $database"
