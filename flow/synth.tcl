source $::env(SCRIPTS_DIR)/synth.tcl

# FLAT NETLIST
# The stock script writes the kept hierarchy. Flatten it here, so that instance names carry the unit path with
# dots and the floorplan scripts find macros and units by name. Cells that ABC named privately get public
# names first, or flatten would drop their unit path.
yosys rename -enumerate
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
