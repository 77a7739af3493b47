set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# MACROS BY NAME
# Yosys keeps the unit path with dots and OpenROAD escapes the brackets, so both spellings are accepted.
set index {\\?\[([0-9]+)\\?\]}
set patterns [list \
  map fakeram_256x64 "^u_map\\.g_bank${index}\\.u_way(\[01\])\\.(.*\\.)?u_macro\$" \
  vst fakeram_256x64 "^u_vst\\.g_bank${index}\\.(.*\\.)?u_macro\$" \
  table fakeram7_256x32 "^u_optable\\.g_half${index}\\.g_column${index}\\.(.*\\.)?u_macro\$"]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set found 0
  foreach {group master_name pattern} $patterns {
    if {[$master getName] eq $master_name && [regexp $pattern [$inst getName] -> first second]} {
      switch $group {
        map { set macro(map,$first,$second) $inst }
        vst { set macro(vst,$first) $inst }
        table { set macro(table,$first,$second) $inst }
      }
      set found 1
    }
  }
  if {!$found} {
    utl::error FLW 911 "Macro [$inst getName] ([$master getName]) has no place in the floorplan."
  }
}
foreach {group count} {map 8 vst 4 table 10} {
  if {[llength [array names macro $group,*]] != $count} {
    utl::error FLW 912 "Found [llength [array names macro $group,*]] $group macros, expected $count."
  }
}

set wide [expr {double([[$macro(vst,0) getMaster] getWidth]) / $dbu}]
set narrow [expr {double([[$macro(table,0,0) getMaster] getWidth]) / $dbu}]
set tall [expr {double([[$macro(vst,0) getMaster] getHeight]) / $dbu}]

# GRID
# x on 0.432 um keeps sites, M3 and M5 tracks; y on 2.16 um keeps rows and the macros' M4 pins on track.
set x_grid 0.432
set y_grid 2.16
proc snap {value grid} {
  return [expr {$grid * round($value / $grid)}]
}

# COLUMNS, WEST TO EAST
# Band widths of the first plan at a 160 um core. The macro bands (map with its 15 um channel, VST, the gap to
# the tables, tables with their 12 um channel) keep their width; the west, centre and east logic bands share
# what the real core adds or lacks in proportion.
set map_channel 15.0
set table_gap 2.0
set table_channel 12.0
set plan_logic {22.0 37.0 4.0}
set macro_bands [expr {2 * $wide + $map_channel + $wide + $table_gap + 2 * $narrow + $table_channel}]
set logic [expr {$core_width - $macro_bands}]
if {$logic < 0.5 * [tcl::mathop::+ {*}$plan_logic]} {
  utl::error FLW 913 "The core is $core_width um wide, too narrow for the macro columns."
}
set scale [expr {$logic / [tcl::mathop::+ {*}$plan_logic]}]
lassign [lmap band $plan_logic {expr {$band * $scale}}] west centre east

set map_way0_x [snap [expr {$core_left + $west}] $x_grid]
set map_way1_x [snap [expr {$map_way0_x + $wide + $map_channel}] $x_grid]
set vst_x [snap [expr {$map_way1_x + $wide + $centre}] $x_grid]
set table_half0_x [snap [expr {$vst_x + $wide + $table_gap}] $x_grid]
set table_half1_x [snap [expr {$table_half0_x + $narrow + $table_channel}] $x_grid]

# ROWS, SOUTH TO NORTH
# Map and VST bank b share a row. Every gap between banks and to the core edges is equal when that leaves at
# least 14 um, since shorter row stacks beside a macro get no taps; otherwise the banks go flush with the
# north edge, and then with the south edge too. The table columns are stacked on a 2.16 um pitch with no rows
# between macros, centred, or flush with the south edge when centring would leave less than 14 um.
set flush_limit 14.0
set spare [expr {$core_height - 4 * $tall}]
if {$spare / 5.0 >= $flush_limit} {
  set bank_gap [expr {$spare / 5.0}]
  set south_margin $bank_gap
} elseif {$spare / 4.0 >= $flush_limit} {
  set bank_gap [expr {$spare / 4.0}]
  set south_margin $bank_gap
} elseif {$spare / 3.0 >= $flush_limit} {
  set bank_gap [expr {$spare / 3.0}]
  set south_margin 0.0
} else {
  utl::error FLW 914 "The core is $core_height um tall, too short for four banks with gaps of $flush_limit um."
}
set bank_pitch [expr {$y_grid * floor(($tall + $bank_gap) / $y_grid)}]
set bank_bottom [expr {$core_bottom + $y_grid * ceil($south_margin / $y_grid)}]
if {$bank_bottom + 3 * $bank_pitch + $tall > $core_top} {
  set bank_bottom [expr {$core_bottom + $y_grid * floor(($core_height - 3 * $bank_pitch - $tall) / $y_grid)}]
}

set table_pitch [expr {$y_grid * ceil($tall / $y_grid)}]
set table_stack [expr {4 * $table_pitch + $tall}]
set table_margin [expr {($core_height - $table_stack) / 2.0}]
if {$table_margin >= $flush_limit} {
  set table_bottom [snap [expr {$core_bottom + $table_margin}] $y_grid]
} else {
  set table_bottom $core_bottom
}

# PLACEMENT
# Way 0 is mirrored and way 1 upright, so both face the map channel; VST pins face west; the west table column
# is mirrored and the east one upright, so both face the table channel.
proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

for {set bank 0} {$bank < 4} {incr bank} {
  set y [expr {$bank_bottom + $bank * $bank_pitch}]
  place $macro(map,$bank,0) $map_way0_x $y MY
  place $macro(map,$bank,1) $map_way1_x $y R0
  place $macro(vst,$bank) $vst_x $y R0
}
for {set column 0} {$column < 5} {incr column} {
  set y [expr {$table_bottom + $column * $table_pitch}]
  place $macro(table,0,$column) $table_half0_x $y MY
  place $macro(table,1,$column) $table_half1_x $y R0
}

# PIN EDGE KEEP-OUTS
# Soft blockages keep the global placer out of the first microns in front of every pin edge, where the
# wide read and write buses leave the macros; repair buffers may still go there. The rows within the
# halo are cut by the tap step.
set pin_keepout 2.16
set halo $::env(MACRO_ROWS_HALO_X)
proc soft_blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

foreach name [array names macro] {
  set inst $macro($name)
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    soft_blockage $x1 $y0 [expr {$x1 + $halo + $pin_keepout}] $y1
  } else {
    soft_blockage [expr {$x0 - $halo - $pin_keepout}] $y0 $x0 $y1
  }
}

puts [format "Macro columns at x = %.3f %.3f %.3f %.3f %.3f um, banks every %.2f um from y = %.2f, tables every %.2f um from y = %.2f" \
        $map_way0_x $map_way1_x $vst_x $table_half0_x $table_half1_x $bank_pitch $bank_bottom $table_pitch $table_bottom]
