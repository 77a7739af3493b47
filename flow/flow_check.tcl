source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(TSU_CHECK_ODB)]} {
  read_db $::env(TSU_CHECK_ODB)
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
}

# The committed SDC is read, not the flow's rewritten copy, so a name that matches nothing shows here.
read_sdc $::env(TSU_CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TSU_ROOT)/flow/layer_rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each check ends on one line 'CHECK name count', which flow_check_log.tcl wants to see at 0.
proc result {name count} {
  puts "CHECK $name $count"
}

# CONSTRAINTS
# Inputs named in TSU_UNTIMED_INPUTS (the asynchronous resets) carry a bound in place of an input delay; any
# other input without one fails, as does every finding of the check_setup categories in TSU_SETUP_CHECKS.
proc read_report {file} {
  set report [open $file]
  set lines [split [string trimright [read $report]] "\n"]
  close $report
  return $lines
}

set inputs_file $::env(REPORTS_DIR)/flow_check_inputs.txt
check_setup -verbose -no_input_delay > $inputs_file
set missing 0
foreach line [read_report $inputs_file] {
  if {[string trim $line] eq "" || [regexp {^Warning: There are \d+ input ports? missing set_input_delay\.$} $line]} continue
  if {[regexp {^\s+(\S+)$} $line -> port]} {
    set allowed 0
    foreach pattern $::env(TSU_UNTIMED_INPUTS) {
      if {[string match $pattern $port]} {
        set allowed 1
      }
    }
    if {$allowed} continue
  }
  puts "check_setup: $line"
  incr missing
}
result input_delays $missing

set setup_file $::env(REPORTS_DIR)/flow_check_setup.txt
check_setup -verbose {*}$::env(TSU_SETUP_CHECKS) > $setup_file
set setup_lines 0
foreach line [read_report $setup_file] {
  if {[string trim $line] eq ""} continue
  puts "check_setup: $line"
  incr setup_lines
}
result check_setup $setup_lines

# PLACEMENT
# check_placement stops with an error when it finds a violation.
if {[catch {check_placement -verbose -report_file_name $::env(REPORTS_DIR)/flow_check_placement.rpt} message]} {
  puts "placement: $message"
  result check_placement 1
} else {
  result check_placement 0
}

# MACROS
# Placed and fixed, inside the core, apart from each other, on the site grid, and with every signal pin
# on an M4 track.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_pitch 48
set m4_offset 12
set macro_faults 0
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "macro: $name is [$inst getPlacementStatus], not fixed"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro: $name lies outside the core"
    incr macro_faults
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    puts "macro: $name is off the site grid at [$box xMin] [$box yMin]"
    incr macro_faults
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      puts "macro: $name overlaps $other_name"
      incr macro_faults
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($centre - $m4_offset) % $m4_pitch} {
      puts "macro: $name/[[$iterm getMTerm] getName] is off the M4 tracks"
      incr macro_faults
      break
    }
  }
}
result macros $macro_faults
if {[llength $boxes] != 22} {
  puts "macro: found [llength $boxes] macros, expected 22"
  result macro_count [llength $boxes]
} else {
  result macro_count 0
}

# SUPPLY PINS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 20} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
result supply_pins $unconnected

# POWER GRID
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/flow_check_$net.rpt} message]} {
    puts "power_grid: $net: $message"
    result power_grid_$net 1
  } else {
    result power_grid_$net 0
  }
}
