set log_file [lindex $argv 0]
set required {input_delays check_setup check_placement macros macro_count supply_pins power_grid_VDD power_grid_VSS}

# Lines that may stand in a clean log. Anything else fails the check, so a new warning is read before it passes.
set known {
  {^OpenROAD \S+ *$}
  {^Features included \(\+\) or not \(-\):}
  {^This program is licensed under the BSD-3 license\.}
  {^Components of this program may be licensed under more restrictive licenses}
  {^read_liberty -corner (slow|fast) \S+$}
  {^source \S+/platforms/asap7/liberty_suppressions\.tcl$}
  {^\[INFO PSM-0040\] All shapes on net (VDD|VSS) are connected\.$}
}

# Known warnings, each with its reason.
# STA-1140: the macros have one typical view, read for both corners; OpenSTA keeps the first copy for both.
# STA-1111: the kit's FF and SS views describe some arcs (XOR, XNOR, half adder) in different forms.
lappend known {^\[WARNING STA-1140\] \S+/fakeram(7)?_256x(64|32)\.lib line 1, library fakeram(7)?_256x(64|32) already exists\.$}
lappend known {^\[WARNING STA-1111\] cell asap7sc7p5t_\w+_FF_nldm_\d+/\w+ \w+ -> \w+ timing group combinational not found in cell asap7sc7p5t_\w+_SS_nldm_\d+/\w+\.$}

set faults 0
set passed {}
set log [open $log_file]
while {[gets $log line] >= 0} {
  if {[string trim $line] eq ""} continue
  if {[regexp {^CHECK (\S+) (\d+)$} $line -> name count]} {
    if {$count == 0} {
      lappend passed $name
    } else {
      puts "flow check: $name found $count"
      incr faults
    }
    continue
  }
  set match 0
  foreach pattern $known {
    if {[regexp $pattern $line]} {
      set match 1
      break
    }
  }
  if {!$match} {
    puts "flow check: unparsed: $line"
    incr faults
  }
}
close $log

foreach name $required {
  if {$name ni $passed} {
    puts "flow check: $name did not pass"
    incr faults
  }
}
if {$faults} {
  puts "FLOW CHECK FAIL ($faults) in $log_file"
  exit 1
}
puts "FLOW CHECK PASS: [join $required {, }]"
