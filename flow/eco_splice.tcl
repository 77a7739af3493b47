source $::env(SCRIPTS_DIR)/load.tcl
if {![env_var_equals TSU_ECO_ROUTE 1] || ![file exists $::env(RESULTS_DIR)/5_4_eco_repaired.odb]} {
  exit
}
load_design 5_4_eco_repaired.odb [expr {[env_var_exists_and_non_empty TSU_ECO_SDC] ? $::env(TSU_ECO_SDC) : "5_1_grt.sdc"}]
set block [ord::get_db_block]
source $::env(TSU_ROOT)/flow/eco_common.tcl

# SPLICE
set touched [dict create]
set file [open $::env(RESULTS_DIR)/5_4_eco_touched.txt]
while {[gets $file line] >= 0} {
  dict set touched [lindex $line 0] 1
}
close $file
set built [read_def_wires $block $::env(RESULTS_DIR)/5_4_eco_window.def $touched]
puts "eco wires taken from the window copy: $built of [dict size $touched] touched nets"
if {![design_is_routed]} {
  error "ECO: nets left unrouted"
}

# WIRE CHECK
set signatures [dict create]
set file [open $::env(RESULTS_DIR)/5_4_eco_signatures.txt]
while {[gets $file line] >= 0} {
  dict set signatures [lindex $line 0] [lrange $line 1 end]
}
close $file
check_untouched_wires $block $signatures $touched

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
