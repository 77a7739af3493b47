set out $::env(TSU_VIEWS_OUT)
set faults 0
proc fault {message} {
  global faults
  puts "views: $message"
  incr faults
}

read_lef $::env(TECH_LEF)

# PORTS OF THE PIN ORDER FILE
set ports {}
set handle [open $out/pin_order.csv]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string match port,* $line] || [string trim $line] eq ""} continue
  lappend ports [lindex [split $line ,] 0]
}
close $handle

if {$::env(TSU_VIEWS_CHECK) eq "abstract"} {
  # LEF ABSTRACT
  read_lef $out/tsu.lef
  set master [[ord::get_db] findMaster tsu]
  if {$master eq "NULL"} {
    fault "tsu.lef has no macro tsu"
  } else {
    set terms [dict create]
    foreach mterm [$master getMTerms] {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      dict set terms [$mterm getName] [list [$mterm getSigType] [lsort -unique $layers]]
    }
    foreach port $ports {
      if {![dict exists $terms $port]} {
        fault "tsu.lef has no pin $port"
      }
    }
    foreach {supply type} {VDD POWER VSS GROUND} {
      if {![dict exists $terms $supply] || [dict get $terms $supply] ne [list $type M9]} {
        fault "tsu.lef has no $type pin $supply on M9 alone"
      }
    }
    puts [format "views: tsu.lef %.3f x %.3f um, %d pins" [expr {[$master getWidth] / 1000.0}] \
      [expr {[$master getHeight] / 1000.0}] [dict size $terms]]
    if {[dict size $terms] != [llength $ports] + 2} {
      fault "tsu.lef has [dict size $terms] pins, the pin order file [llength $ports] ports and two supplies"
    }
  }

  # LIBERTY AT SS AND FF
  read_liberty $out/tsu_ss.lib
  read_liberty $out/tsu_ff.lib

  # CLOCK TO OUTPUT
  # Each output's rising_edge arc from clk at the smallest load, where the clock tree dominates. A fast view
  # written with the slow corner also loaded shows about the slow figures there, where the FF tables should
  # be well under 90% of the SS ones.
  proc clock_to_output {file} {
    set found [dict create]
    lassign {"" 0 "" "" ""} pin output related type table
    set handle [open $file]
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
        set output 0
        set related ""
        set type ""
        set table ""
      }
      if {[regexp {direction : output;} $line]} {
        set output 1
      }
      regexp {related_pin : "([^"]+)";} $line -> related
      regexp {timing_type : (\S+);} $line -> type
      regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|\S+_constraint)\(} $line -> table
      if {$output && $related eq "clk" && $type eq "rising_edge" && $table in {cell_rise cell_fall} &&
          [regexp {values\("([^"]+)"\)} $line -> values]} {
        set lightest [lindex [split [string map {" " ""} $values] ,] 0]
        if {![dict exists $found $pin] || $lightest > [dict get $found $pin]} {
          dict set found $pin $lightest
        }
      }
    }
    close $handle
    return $found
  }
  set slow [clock_to_output $out/tsu_ss.lib]
  set fast [clock_to_output $out/tsu_ff.lib]
  set outputs [dict keys $slow]
  foreach port [lsearch -all -inline -regexp $ports {^(in_ready|cpl_ready|dsp_valid|dsp_data\[[0-9]+\])$}] {
    if {$port ni $outputs} {
      fault "tsu_ss.lib has no clock-to-output arc from clk on $port"
    }
  }
  set ratios {}
  foreach port $outputs {
    if {![dict exists $slow $port] || ![dict exists $fast $port]} {
      fault "$port has no clock-to-output arc from clk in both views"
      continue
    }
    set ratio [expr {[dict get $fast $port] / [dict get $slow $port]}]
    lappend ratios $ratio
    if {$ratio >= 0.9} {
      fault [format "%s clock to output %.4f at FF against %.4f at SS" $port [dict get $fast $port] [dict get $slow $port]]
    }
  }
  if {[llength $ratios]} {
    set slow_times [lmap port $outputs { dict get $slow $port }]
    set fast_times [lmap port $outputs { dict get $fast $port }]
    puts [format "views: clock to output on %d outputs, SS %.4f to %.4f, FF %.4f to %.4f, FF over SS %.2f to %.2f" \
      [llength $ratios] [tcl::mathfunc::min {*}$slow_times] [tcl::mathfunc::max {*}$slow_times] \
      [tcl::mathfunc::min {*}$fast_times] [tcl::mathfunc::max {*}$fast_times] \
      [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios]]
  }
}

if {$::env(TSU_VIEWS_CHECK) eq "netlist"} {
  # NETLIST, PARASITICS AND CONSTRAINTS AT SS
  # The hand-off netlist with its SPEF and SDC must give the slack that the database gave when the SDC was
  # written.
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $out/tsu.v
  link_design tsu
  read_spef $out/tsu_ss.spef
  read_sdc $out/tsu_func_ss.sdc
  set setup [format %.3f [expr {[sta::worst_slack -max] / 1000.0}]]
  set hold [format %.3f [expr {[sta::worst_slack -min] / 1000.0}]]
  set handle [open $out/logs/sdc_func_ss.log]
  set log [read $handle]
  close $handle
  if {![regexp {views sdc func ss setup_wns_ns (\S+) hold_wns_ns (\S+)} $log -> database_setup database_hold]} {
    fault "no slack line in logs/sdc_func_ss.log"
  } else {
    puts "views: func at SS from the netlist, SPEF and SDC: setup $setup ns, hold $hold ns; from the database $database_setup and $database_hold"
    if {$setup ne $database_setup || $hold ne $database_hold} {
      fault "the hand-off netlist, SPEF and SDC time differently from the database"
    }
  }
}

if {$faults} {
  puts "VIEWS CHECK FAIL ($faults) on $out"
  exit 1
}
puts "VIEWS CHECK PASS ($::env(TSU_VIEWS_CHECK)) on $out"
