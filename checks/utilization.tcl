set name utilization
set target 0.52
# The outline snaps to 0.432 um in width and 2.16 um in height, which moves the starting utilization by up to
# 0.003 on this core. Half a point covers that and the rounding of the synthesis report.
set tolerance 0.005

# OUTLINE REPORT
set report [open $::env(CHECKS_FLOORPLAN_REPORT)]
while {[gets $report line] >= 0} {
  lassign $line key value
  set outline($key) $value
}
close $report
foreach key {cell_area_um2 scan_area_um2} {
  if {![info exists outline($key)] || ![string is double -strict $outline($key)]} {
    error "no $key in $::env(CHECKS_FLOORPLAN_REPORT)"
  }
}

# AREAS
# Each database is read into a database of its own, so that the floorplan and the final design can be
# compared in one session.
proc areas {path} {
  if {![file exists $path]} {
    error "no database $path"
  }
  set database [odb::dbDatabase_create]
  if {[odb::read_db $database $path] eq "NULL" || [$database getChip] eq "NULL"} {
    error "cannot read $path"
  }
  set block [[$database getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set square [expr {double($dbu) * $dbu}]
  set core [$block getCoreArea]
  set macros 0.0
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $square}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      set cells [expr {$cells + $area}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [$box dx] * double([$box dy]) / $square}]
  }
  set core_area [expr {[$core dx] * double([$core dy]) / $square}]
  puts [format "utilization: %s core %.1f um2, macros %.1f um2, rows %.1f um2, cells %.1f um2" \
          [file tail $path] $core_area $macros $rows $cells]
  if {$core_area <= 0 || $rows <= 0} {
    error "$path has no core or no rows"
  }
  return [list $core_area $macros $rows $cells]
}

# STARTING UTILIZATION
# Placement starts from the floorplan database, whose flops are already scan flops, so its own cell area is
# the start figure. The outline's estimate (synthesized cells, the scan swap's extra area and the macros, as
# flow/outline.tcl sizes the core) is printed beside it.
lassign [areas $::env(CHECKS_FLOORPLAN_ODB)] core macros rows cells
set start [expr {($cells + $macros) / $core}]
set start_rows [expr {$cells / $rows}]
set estimate [expr {($outline(cell_area_um2) + $outline(scan_area_um2) + $macros) / $core}]
puts [format "utilization: start %.4f with macros, %.4f of the free rows, from %.1f um2 of cells in the floorplan" \
        $start $start_rows $cells]
puts [format "utilization: outline estimate %.4f from %.1f um2 synthesized and %.1f um2 of scan swap" \
        $estimate $outline(cell_area_um2) $outline(scan_area_um2)]

# FINAL UTILIZATION
# Fillers, decaps and taps are left out of the cell area.
lassign [areas $::env(CHECKS_FINAL_ODB)] final_core final_macros final_rows final_cells
set final [expr {($final_cells + $final_macros) / $final_core}]
set final_rows_share [expr {$final_cells / $final_rows}]
puts [format "utilization: final %.4f with macros, %.4f of the free rows" $final $final_rows_share]

# VERDICT
set verdict [expr {abs($start - $target) <= $tolerance ? "PASS" : "FAIL"}]
set figure [format "start %.1f%% (target %.0f%% +/- %.1f points), %.1f%% of free rows; final %.1f%%, %.1f%% of free rows (%s)" \
              [expr {100 * $start}] [expr {100 * $target}] [expr {100 * $tolerance}] [expr {100 * $start_rows}] \
              [expr {100 * $final}] [expr {100 * $final_rows_share}] [file tail $::env(CHECKS_FINAL_ODB)]]
set line "CHECK $name $verdict $figure"
puts $line
set result [open $::env(CHECKS_OUT)/$name.txt w]
puts $result $line
close $result
exit [expr {$verdict eq "PASS" ? 0 : 1}]
