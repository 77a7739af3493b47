set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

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

# EDGE SPANS FROM THE MACRO COLUMNS
# The north pins sit over the centre band, between the map columns and the VST column.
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

# CLOCK
# The core clock enters at the north-east corner, where the cluster spine ends.
place_edge north [expr {$die_right - 4.0}] [expr {$die_right - 2.0}] clk

# WEST: COMPLETION, THEN INTAKE
place_edge west $core_bottom $core_top [concat [bus cpl_tag 12] cpl_valid cpl_ready [bus in_desc 224] in_valid in_ready]

# EAST: DISPATCH, OVER THE MIDDLE HALF
set quarter [expr {($core_top - $core_bottom) / 4.0}]
place_edge east [expr {$core_bottom + $quarter}] [expr {$core_top - $quarter}] [concat dsp_credit dsp_valid [bus dsp_data 48]]

# SOUTH: AHB-LITE, WEST OF THE DIE CENTRE
place_edge south $core_left [expr {$die_right / 2.0}] [concat hclk hresetn hsel hwrite hready [bus htrans 2] \
  [bus hsize 3] [bus haddr 12] [bus hwdata 32] [bus hrdata 32] hreadyout hresp]

# NORTH: RESET AND SCAN
place_edge north $map_east $vst_west [concat rst_n test_mode scan_en [bus scan_in 16] [bus scan_out 16]]

# Every port must have a place here; the stock IO step after global placement leaves fixed pins alone.
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 941 "Port [$bterm getName] has no pin."
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
