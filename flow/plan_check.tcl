if {[info exists ::env(TSU_CHECK_ODB)]} {
  set database $::env(TSU_CHECK_ODB)
} else {
  set database $::env(RESULTS_DIR)/3_place.odb
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0
proc fault {message} {
  upvar #0 faults faults
  puts "plan: $message"
  incr faults
}
proc microns {value} {
  upvar #0 dbu dbu
  return [expr {double($value) / $dbu}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# OUTLINE AND STARTING UTILIZATION
# Starting utilization is the synthesized cell area, the area that the scan swap adds and the macro area
# over the core.
set summary [open $::env(REPORTS_DIR)/synth_summary.txt]
while {[gets $summary line] >= 0} {
  lassign $line key value
  set synthesized($key) $value
}
close $summary
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
}
set utilization [expr {($synthesized(cell_area_um2) + $synthesized(scan_area_um2) + $macro_area) /
                       ($core_width * $core_height)}]
set aspect [expr {$core_height / $core_width}]
puts [format "plan: core %.3f x %.3f um, aspect %.3f, starting utilization %.3f" $core_width $core_height $aspect $utilization]
if {abs($utilization - 0.52) > 0.005} {
  fault [format "starting utilization %.3f, not 0.52" $utilization]
}
if {abs($aspect - 1.6) > 0.01} {
  fault [format "core aspect %.3f, not 1.6 (height over width)" $aspect]
}

# MACROS
# Name, orientation and the side that the signal pins must face.
set expected {
  {^u_map\.g_bank\\?\[[0-3]\\?\]\.u_way0\.(.*\.)?u_macro$} MY east
  {^u_map\.g_bank\\?\[[0-3]\\?\]\.u_way1\.(.*\.)?u_macro$} R0 west
  {^u_vst\.g_bank\\?\[[0-3]\\?\]\.(.*\.)?u_macro$} R0 west
  {^u_optable\.g_half\\?\[0\\?\]\.g_column\\?\[[0-4]\\?\]\.(.*\.)?u_macro$} MY east
  {^u_optable\.g_half\\?\[1\\?\]\.g_column\\?\[[0-4]\\?\]\.(.*\.)?u_macro$} R0 west
}
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  set box [$inst getBBox]
  set rule {}
  foreach {pattern orientation side} $expected {
    if {[regexp $pattern $name]} {
      set rule [list $orientation $side]
    }
  }
  if {$rule eq ""} {
    fault "$name has no place in the plan"
    continue
  }
  lassign $rule orientation side
  if {[$inst getOrient] ne $orientation} {
    fault "$name is [$inst getOrient], not $orientation"
  }

  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_x [[$iterm getBBox] xMin] [[$iterm getBBox] xMax]
    }
  }
  set pins_west [expr {[tcl::mathfunc::min {*}$pin_x] == [$box xMin]}]
  set pins_east [expr {[tcl::mathfunc::max {*}$pin_x] == [$box xMax]}]
  if {($side eq "east" && !$pins_east) || ($side eq "west" && !$pins_west)} {
    fault "$name has its pins off the $side edge"
  }

  # Keep-outs: no row within the halo, and a soft blockage of at least 2 um along the pin edge.
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
        [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
      fault "$name has a row within its halo"
      break
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set keepout [$blockage getBBox]
    if {[$keepout yMin] > [$box yMin] || [$keepout yMax] < [$box yMax] || [$keepout getDX] < 2 * $dbu + $halo} continue
    if {($side eq "east" && [$keepout xMin] == [$box xMax]) || ($side eq "west" && [$keepout xMax] == [$box xMin])} {
      set covered 1
    }
  }
  if {!$covered} {
    fault "$name has no soft keep-out along its pin edge"
  }
}
if {$macros != 22} {
  fault "$macros macros, not 22"
}

# PIN SIDES
set placed [dict create]
set die_right [$die xMax]
set die_top [$die yMax]
set centre [expr {$die_right / 2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fault "port $name has no pin"
    continue
  }
  set pin_box [[lindex $bpins 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set edge [expr {[$pin_box xMin] <= [$die xMin] ? "west" : [$pin_box xMax] >= $die_right ? "east" :
                  [$pin_box yMin] <= [$die yMin] ? "south" : [$pin_box yMax] >= $die_top ? "north" : "inside"}]
  switch -glob -- $name {
    clk { set want north; if {$x < $die_right - 10 * $dbu} { fault "clk is not at the north-east corner" } }
    in_* - cpl_* { set want west }
    dsp_* { set want east }
    rst_n - scan_* - test_mode { set want north }
    h* {
      set want south
      if {$x > $centre} { fault "$name lies east of the die centre" }
    }
    default { set want unknown }
  }
  if {$edge ne $want} {
    fault "port $name is on the $edge edge, not $want"
  }
  set layer [[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > 7} {
    fault "port $name is on [$layer getName], above M7"
  }
  dict set placed $name [list $edge [$layer getName] [expr {$edge in {west east} ? $y : $x}]]
}

# PIN ORDER
# Edge, layer and order along the edge of every port as the pin order file gives them.
if {[info exists ::env(TSU_PIN_ORDER)]} {
  set pin_file $::env(TSU_PIN_ORDER)
} else {
  set pin_file $::env(TSU_ROOT)/flow/pin_order.csv
}
set listed [dict create]
set handle [open $pin_file]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string match port,* $line] || [string trim $line] eq ""} continue
  lassign [split $line ,] name edge layer span order
  dict set listed $name [list $edge $layer $order]
  if {![dict exists $placed $name]} {
    fault "port $name of $pin_file has no pin"
  } elseif {[lrange [dict get $placed $name] 0 1] ne [list $edge $layer]} {
    fault "port $name is on the [lindex [dict get $placed $name] 0] edge on [lindex [dict get $placed $name] 1], not on $edge on $layer as $pin_file gives"
  }
}
close $handle
dict for {name where} $placed {
  if {![dict exists $listed $name]} {
    fault "port $name is not in $pin_file"
  }
}
foreach edge {west north east south} {
  set along {}
  dict for {name where} $placed {
    if {[lindex $where 0] eq $edge && [dict exists $listed $name]} {
      lappend along [list $name [lindex $where 2]]
    }
  }
  set position 0
  foreach entry [lsort -integer -index 1 $along] {
    set name [lindex $entry 0]
    incr position
    if {[lindex [dict get $listed $name] 2] != $position} {
      fault "port $name is number $position along the $edge edge, not [lindex [dict get $listed $name] 2] as $pin_file gives"
    }
  }
}
puts "plan: [dict size $listed] ports in $pin_file, [dict size $placed] placed"

# SIGNAL LAYERS
if {$::env(MAX_ROUTING_LAYER) ne "M7" || $::env(MIN_ROUTING_LAYER) ne "M2"} {
  fault "routing layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7 over the M1 pins"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > 7} {
      fault "net [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# SCAN FLOPS
set scan 0
set plain 0
set asynchronous 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $master]} { incr scan }
  if {[regexp {^DFF[HL]Q} $master]} { incr plain; if {$plain <= 5} { fault "[$inst getName] is a plain $master" } }
  if {[regexp {^DFFASR} $master]} { incr asynchronous }
}
puts "plan: $scan scan flops, $plain plain flops, $asynchronous asynchronous reset flops"
if {$scan == 0 || $plain > 0} {
  fault "$plain plain flops left beside $scan scan flops"
}
if {$scan + $asynchronous < $synthesized(flops)} {
  fault "$scan scan and $asynchronous reset flops, fewer than the $synthesized(flops) synthesized"
}

if {$faults} {
  puts "PLAN CHECK FAIL ($faults) on $database"
  exit 1
}
puts "PLAN CHECK PASS on $database"
