set results $::env(TSU_VIEWS_RESULTS)
set out $::env(TSU_VIEWS_OUT)
set view $::env(TSU_VIEW)
set corner [expr {[info exists ::env(TSU_VIEW_CORNER)] ? $::env(TSU_VIEW_CORNER) : "slow"}]
set suffix [dict get {slow ss fast ff} $corner]

# A view is written under a temporary name and renamed once complete, so that a failed session leaves no
# file that make would take as built.
proc publish {file} {
  file rename -force $file.partial $file
}

# LEF ABSTRACT
if {$view eq "lef"} {
  read_db $results/6_final.odb
  write_abstract_lef -bloat_occupied_layers $out/tsu.lef.partial
  publish $out/tsu.lef
  exit
}

# PARASITICS
# The platform's rules hold a single model, which serves both corners. The extraction rewrites the wires in
# memory, so this session never writes a database.
if {$view eq "spef"} {
  read_db $results/6_final.odb
  define_process_corner -ext_model_index [dict get {slow 0 fast 0} $corner] $suffix
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/tsu_$suffix.spef.partial
  publish $out/tsu_$suffix.spef
  exit
}

# ONE CORNER A SESSION
# With both corners loaded, the fast model takes the slow clock-to-output.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb
read_spef $out/tsu_$suffix.spef
set ::clock_tree_built 1

# CONSTRAINTS AS SIGN-OFF READS THEM
# The port budgets count from the mean clock arrival of this database at this corner, so the written SDC
# holds the reference pins that sign-off picks.
if {$view eq "sdc"} {
  set mode $::env(TSU_VIEW_MODE)
  read_sdc constraints/tsu_$mode.sdc
  write_sdc -no_timestamp $out/tsu_${mode}_$suffix.sdc.partial
  publish $out/tsu_${mode}_$suffix.sdc
  puts [format "views sdc %s %s setup_wns_ns %.3f hold_wns_ns %.3f" $mode $suffix \
    [expr {[sta::worst_slack -max] / 1000.0}] [expr {[sta::worst_slack -min] / 1000.0}]]
  puts [format "views sdc %s %s mean_clock_arrival_ps clk %.1f hclk %.1f" $mode $suffix \
    [mean_clock_arrival clk] [mean_clock_arrival hclk]]
  exit
}

# TIMING MODEL
# write_timing_model counts the clock port's driving cell into every arc, so the model is written from a copy
# of the functional constraints without set_driving_cell.
if {$view eq "liberty"} {
  set handle [open constraints/tsu_common.sdc]
  set common [read $handle]
  close $handle
  if {[regsub -all -line {^set_driving_cell .*$} $common {} common] != 1} {
    error "views: expected one set_driving_cell in constraints/tsu_common.sdc"
  }
  set handle [open $out/work/$suffix/tsu_common.sdc w]
  puts -nonewline $handle $common
  close $handle

  set handle [open constraints/tsu_func.sdc]
  set func [read $handle]
  close $handle
  if {[regsub -all -line {^source constraints/tsu_common.sdc$} $func "source $out/work/$suffix/tsu_common.sdc" func] != 1} {
    error "views: expected constraints/tsu_func.sdc to source constraints/tsu_common.sdc once"
  }
  set handle [open $out/work/$suffix/tsu_func.sdc w]
  puts -nonewline $handle $func
  close $handle

  read_sdc $out/work/$suffix/tsu_func.sdc
  set_propagated_clock [all_clocks]
  report_parasitic_annotation
  puts [format "views liberty %s setup_wns_ns %.3f hold_wns_ns %.3f" $suffix \
    [expr {[sta::worst_slack -max] / 1000.0}] [expr {[sta::worst_slack -min] / 1000.0}]]
  write_timing_model -library_name tsu_$suffix -cell_name tsu $out/tsu_$suffix.lib.partial
  publish $out/tsu_$suffix.lib
  exit
}

error "views: no view '$view'"
