# SYNTHESIS SUMMARY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set macros 0
set cell_area 0.0
set macro_area 0.0
array set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr vt_count($vt)
  }
}

set flops 0
foreach register [all_registers -cells] {
  if {![[[sta::sta_to_db_inst $register] getMaster] isBlock]} {
    incr flops
  }
}

# SCAN SWAP
# The floorplan stage swaps every DFFHQNx<n> (DFFLQNx<n>) for SDFHx<n> (SDFLx<n>) of the same Vt
# (flow/scan_swap.tcl), which is wider. The outline counts that area, since placement starts with it.
set db [ord::get_db]
set scan_flops 0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> edge drive vt]} continue
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 923 "No SDF${edge}x${drive}_ASAP7_75t_${vt} for [$inst getName]."
  }
  incr scan_flops
  set scan_area [expr {$scan_area + double([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set report [open $::env(REPORTS_DIR)/synth_summary.txt w]
foreach {key value} [list cells $cells flops $flops cell_area_um2 [format %.1f $cell_area] \
                         scan_flops $scan_flops scan_area_um2 [format %.1f $scan_area] \
                         macros $macros macro_area_um2 [format %.1f $macro_area] \
                         lvt_cells $vt_count(L) rvt_cells $vt_count(R) slvt_cells $vt_count(SL) \
                         slvt_pct [format %.1f [expr {100.0 * $vt_count(SL) / max($cells, 1)}]]] {
  puts $report "$key $value"
  puts "synthesis $key $value"
}
close $report
