source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $::env(REPORTS_DIR)/3_place_summary.txt w]
proc figure {key value} {
  upvar summary summary
  puts $summary "$key $value"
  puts "place $key $value"
}

# TIMING
# Slack in the SDC's picoseconds, reported in ns.
foreach corner {slow fast} {
  figure setup_wns_${corner}_ns [format %.3f [expr {[sta::worst_slack -max -corner $corner] / 1000.0}]]
  figure hold_wns_${corner}_ns [format %.3f [expr {[sta::worst_slack -min -corner $corner] / 1000.0}]]
}
figure setup_tns_ns [format %.3f [expr {[sta::total_negative_slack -max] / 1000.0}]]

report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/3_place_paths.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 \
  >> $::env(REPORTS_DIR)/3_place_paths.txt

# CELLS
set cells 0
set flops 0
set cell_area 0.0
array set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr vt_count($vt)
  }
}
figure cells $cells
figure flops $flops
figure cell_area_um2 [format %.1f $cell_area]
figure slvt_pct [format %.1f [expr {100.0 * $vt_count(SL) / $cells}]]

# CONGESTION
# Global routing on this session's copy only, to read the overflow that placement left. The router writes
# its congestion report only when some gcell overflows.
source $::env(PLATFORM_DIR)/fastroute.tcl
set congestion_file $::env(REPORTS_DIR)/3_place_congestion.rpt
file delete -force $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file -verbose
set overflow_lines 0
if {[file exists $congestion_file]} {
  set report [open $congestion_file]
  while {[gets $report line] >= 0} {
    if {[string trim $line] ne ""} {
      incr overflow_lines
    }
  }
  close $report
}
figure congestion_report_lines $overflow_lines
close $summary

# PICTURE
# The supply wires are dropped from this session's copy so that the cells show.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
save_image -resolution 0.25 $::env(REPORTS_DIR)/3_place.png
