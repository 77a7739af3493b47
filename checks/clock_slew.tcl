set name clock_slew
set slew_limit 60.0

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach threshold {LVT RVT SLVT} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${threshold}_TT_nldm_*.lib*]]
    if {$found eq ""} {
      error "no $group $threshold TT Liberty"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# DESIGN AND PARASITICS
read_db $::env(CHECKS_ODB)
read_sdc $::env(CHECKS_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(CHECKS_SPEF)]} {
  read_spef $::env(CHECKS_SPEF)
  set parasitics [file tail $::env(CHECKS_SPEF)]
} else {
  source $platform/setRC.tcl
  estimate_parasitics -$::env(CHECKS_ESTIMATE)
  set parasitics "estimate_parasitics -$::env(CHECKS_ESTIMATE)"
}
puts "clock_slew: typical corner, parasitics from $parasitics"

# CLOCK NETWORK
# Every input pin from the clock ports down to the register and macro clock pins: the trunk, branch and
# leaf buffers, the clock gates and their copies, and the sinks.
set block [ord::get_db_block]
set pending {}
foreach port {clk hclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  lappend pending [$bterm getNet]
}
set seen [dict create]
set pins {}
set sinks [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![regexp {^(BUF|INV|ICG|CKINV)} $master]} {
      dict set sinks "[$inst getName]/[[$iterm getMTerm] getName]" 1
      continue
    }
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
if {[llength $pins] < 1000} {
  error "found only [llength $pins] clock pins"
}

# SLEWS
set over {}
set worst {0.0 none}
set worst_sink {0.0 none}
foreach name_of_pin $pins {
  # Bus bits come escaped from some cells and bare from others
  set pin [get_pins -quiet $name_of_pin]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name_of_pin]]
  }
  if {[llength $pin] != 1} {
    error "no timing pin for $name_of_pin"
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > [lindex $worst 0]} {
    set worst [list $slew $name_of_pin]
  }
  if {[dict exists $sinks $name_of_pin] && $slew > [lindex $worst_sink 0]} {
    set worst_sink [list $slew $name_of_pin]
  }
  if {$slew > $slew_limit} {
    lappend over [list $slew $name_of_pin]
  }
}
puts [format "clock_slew: %d register and macro clock pins, worst %.2f ps at %s" [dict size $sinks] {*}$worst_sink]
foreach row [lsort -decreasing -real -index 0 $over] {
  puts [format "clock_slew: %.2f ps at %s" {*}$row]
}

# VERDICT
set verdict [expr {[llength $over] == 0 ? "PASS" : "FAIL"}]
set line [format "CHECK %s %s typical %d of %d clock pins over %.0f ps, worst %.2f ps at %s" $name $verdict \
            [llength $over] [llength $pins] $slew_limit {*}$worst]
puts $line
set result [open $::env(CHECKS_OUT)/$name.txt w]
puts $result $line
close $result
exit [expr {$verdict eq "PASS" ? 0 : 1}]
