set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Pins are spread evenly over a span of one edge, in list order from south to north or west to east, each
# centred on an M4 or M5 track (both 48 nm apart from 12 nm) and reaching 0.384 um into the die.
proc place_edge {edge from to names} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_right [expr {double([$die xMax]) / $dbu}]
  set die_top [expr {double([$die yMax]) / $dbu}]
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    set track [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
    switch $edge {
      west { place_pin -pin_name $name -layer M4 -location [list 0.192 $track] -pin_size {0.384 0.024} }
      east { place_pin -pin_name $name -layer M4 -location [list [expr {$die_right - 0.192}] $track] -pin_size {0.384 0.024} }
      south { place_pin -pin_name $name -layer M5 -location [list $track 0.192] -pin_size {0.024 0.384} }
      north { place_pin -pin_name $name -layer M5 -location [list $track [expr {$die_top - 0.192}]] -pin_size {0.024 0.384} }
    }
    set position [expr {$position + $step}]
  }
}

# MACRO COLUMNS
set map_east 0
set vst_west $die_right
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match u_map.* [$inst getName]]} {
    set map_east [expr {max($map_east, double([$box xMax]) / $dbu)}]
  }
  if {[string match u_vst.* [$inst getName]]} {
    set vst_west [expr {min($vst_west, double([$box xMin]) / $dbu)}]
  }
}

# PIN ORDER FILE
# One row a port: edge, layer, span and its order along the edge (south to north, or west to east).
if {[info exists ::env(TSU_PIN_ORDER)]} {
  set pin_file $::env(TSU_PIN_ORDER)
} else {
  set pin_file $::env(TSU_ROOT)/flow/pin_order.csv
}
set rows {}
set handle [open $pin_file]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string match port,* $line] || [string trim $line] eq ""} continue
  set fields [split $line ,]
  if {[llength $fields] != 5} {
    utl::error FLW 961 "$pin_file: '$line' has [llength $fields] fields, not 5."
  }
  if {![string is integer -strict [lindex $fields 4]]} {
    utl::error FLW 961 "$pin_file: '$line' has no whole number as its order."
  }
  lappend rows $fields
}
close $handle

# SPANS FROM THE FLOORPLAN
# The clock takes the north-east corner, where the cluster spine ends, and the other north pins sit over
# the centre band, between the map columns and the VST column.
set quarter [expr {($core_top - $core_bottom) / 4.0}]
set spans [dict create \
  west,core [list $core_bottom $core_top] \
  east,middle [list [expr {$core_bottom + $quarter}] [expr {$core_top - $quarter}]] \
  south,west_half [list $core_left [expr {$die_right / 2.0}]] \
  north,centre [list $map_east $vst_west] \
  north,corner [list [expr {$die_right - 4.0}] [expr {$die_right - 2.0}]]]
set edge_layer {west M4 east M4 north M5 south M5}

# CHECKS ON THE FILE
# Every port is listed once, and the spans of an edge hold consecutive orders in their own west to east or
# south to north sequence, so that the placed pins follow the order given.
set listed [dict create]
foreach row $rows {
  lassign $row name edge layer span order
  if {[dict exists $listed $name]} {
    utl::error FLW 962 "$pin_file: port $name is listed twice."
  }
  dict set listed $name 1
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 963 "$pin_file: the design has no port $name."
  }
  if {![dict exists $spans $edge,$span]} {
    utl::error FLW 964 "$pin_file: $name has no span $span on the $edge edge."
  }
  if {[dict get $edge_layer $edge] ne $layer} {
    utl::error FLW 965 "$pin_file: $name is on $layer; the $edge edge takes [dict get $edge_layer $edge]."
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
    utl::error FLW 966 "$pin_file: port [$bterm getName] is not listed."
  }
}
foreach edge {west north east south} {
  set on_edge [lsort -integer -index 4 [lsearch -all -inline -exact -index 1 $rows $edge]]
  set by_span {}
  foreach key [lsort -real -index 1 [lmap key [dict keys $spans $edge,*] { list $key [lindex [dict get $spans $key] 0] }]] {
    set span [lindex [split [lindex $key 0] ,] 1]
    lappend by_span {*}[lsearch -all -inline -exact -index 3 $on_edge $span]
  }
  set expected 0
  foreach row $on_edge other $by_span {
    if {[lindex $row 4] != [incr expected] || $row ne $other} {
      utl::error FLW 967 "$pin_file: the $edge edge's orders are not 1 to [llength $on_edge] in span sequence, at [lindex $row 0]."
    }
  }
}

# PLACEMENT
dict for {key limits} $spans {
  lassign [split $key ,] edge span
  set names [lmap row [lsort -integer -index 4 [lsearch -all -inline -exact -index 1 $rows $edge]] {
    if {[lindex $row 3] ne $span} continue
    lindex $row 0
  }]
  if {[llength $names]} {
    place_edge $edge {*}$limits $names
  }
}

# Every port must have a place here; the stock IO step after global placement leaves fixed pins alone.
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 941 "Port [$bterm getName] has no pin."
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
