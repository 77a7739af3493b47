source $::env(SCRIPTS_DIR)/load.tcl
# Nets on which the window copy's router stopped (5_4_eco_retry.txt, written by eco_window.tcl) lose their
# wires in the full repaired database and are routed globally, so that the next window copy takes them in as
# touched nets, each with a window of its own.
if {![file exists $::env(RESULTS_DIR)/5_4_eco_retry.txt]} {
  exit
}
load_design 5_4_eco_repaired.odb [expr {[env_var_exists_and_non_empty TSU_ECO_SDC] ? $::env(TSU_ECO_SDC) : "5_1_grt.sdc"}]
set block [ord::get_db_block]
set touched [dict create]
set file [open $::env(RESULTS_DIR)/5_4_eco_touched.txt]
while {[gets $file line] >= 0} {
  dict set touched [lindex $line 0] 1
}
close $file
set file [open $::env(RESULTS_DIR)/5_4_eco_retry.txt]
set retry {}
while {[gets $file line] >= 0} {
  lappend retry [lindex $line 0]
}
close $file
foreach name $retry {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $touched $name]} {
    error "ECO: $name is no untouched net of the repaired database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set touched $name 1
  puts "eco net unwired for the window route: $name"
}

# The global router routes only nets without wires: the touched nets and those named here.
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion_retry.rpt -verbose
set unguided 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
if {$unguided > 0} {
  error "ECO: $unguided touched nets have no guide"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
set file [open $::env(RESULTS_DIR)/5_4_eco_touched.txt w]
foreach name [dict keys $touched] {
  puts $file [list $name]
}
close $file
file delete $::env(RESULTS_DIR)/5_4_eco_retry.txt
