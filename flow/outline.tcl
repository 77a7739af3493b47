# CORE OUTLINE
# The core is sized from the synthesis report: (cell area + scan swap area + macro area) / utilization, taller
# than wide by the aspect ratio. The scan swap area is what the scan flops add after the floorplan. Widths snap to 0.432 um (sites, M3 and M5 tracks) and heights to 2.16 um (rows and M4 tracks),
# so that the core edges and everything placed from them stay on every grid.
set summary [open $::env(REPORTS_DIR)/synth_summary.txt]
while {[gets $summary line] >= 0} {
  lassign $line key value
  set synthesized($key) $value
}
close $summary

set x_grid 0.432
set y_grid 2.16
set margin 2.16
set core_area [expr {($synthesized(cell_area_um2) + $synthesized(scan_area_um2) + $synthesized(macro_area_um2)) /
                     $::env(TSU_UTILIZATION)}]
set core_width [expr {$x_grid * round(sqrt($core_area / $::env(TSU_ASPECT)) / $x_grid)}]
set core_height [expr {$y_grid * round($core_width * $::env(TSU_ASPECT) / $y_grid)}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

set outline [open $::env(REPORTS_DIR)/floorplan_outline.txt w]
foreach {key value} [list cell_area_um2 $synthesized(cell_area_um2) scan_area_um2 $synthesized(scan_area_um2) \
                         macro_area_um2 $synthesized(macro_area_um2) \
                         utilization $::env(TSU_UTILIZATION) aspect $::env(TSU_ASPECT) \
                         core_width_um [format %.3f $core_width] core_height_um [format %.3f $core_height]] {
  puts $outline "$key $value"
}
close $outline
puts [format "Core %.3f x %.3f um from %.0f um2 of cells, scan flops and macros." $core_width $core_height $core_area]
