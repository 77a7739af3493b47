source [file join [file dirname [info script]] scan_stitch.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# LEVELS OF THE CORE TREE
# Nets are walked from the clk port through the tree's buffers. A leaf net drives registers or a macro, and
# the clock gates' own nets are never reached, so both stay off the trunk rule.
proc tree_nets {root} {
  set levels [list [list $root]]
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      set leaf 0
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set master [[$term getInst] getMaster]
        if {[regexp {^(BUF|INV|CKINV)} [$master getName]] && [$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "A"} {
          set output [[$term getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } elseif {[regexp {^(SDF|DFF)} [$master getName]] || [$master isBlock]} {
          set leaf 1
        }
      }
      if {$leaf} {
        lappend leaves $net
      }
    }
    if {[llength $next] > 0} {
      lappend levels $next
    }
    set frontier $next
  }
  return [list $levels $leaves]
}

# CONSTRAINTS WITH THE TREE
# The port budgets now count from the tree's mean arrival. Scan enable and test mode stay free in the
# flow, so that the shift paths get hold repair too.
set ::clock_tree_built 1
read_sdc $::env(TSU_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]

# Shift mode budgets scan_en from 0 ns after the mean clock arrival, so hold repair sees its paths to the SE pins
# from that early end. Only the early end is set: at the core period, a setup check on scan_en would send repair
# after its 3,000 ps shift budget, which sign-off's shift mode times at its own period.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival hclk] -min 0 [get_ports scan_en] -add_delay
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# TRUNK RULE
# Double spacing at the layers' own width on the nets above the cluster level, from M5 up. A double-width rule
# (route-1) left 108 rect-only markers on M5 where the wide wire meets a via, and the kit's rules M5.W.3 and
# M6.W.3 forbid a width that is an even multiple of the minimum (signoff-1); the wider spacing keeps the
# trunk's coupling low. The cluster nets, one level above the leaf nets, keep the default rule: with the
# clock nets on M6 and M7 (flow/grt_pre.tcl), the rule on them left overflow that the global router cleared
# only by dropping the rule net by net, with 30 more iterations for each (grt-22a).
set widths {}
set spacings {}
foreach name {M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {1.0 * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
lassign [tree_nets [$block findNet clk]] levels leaves
set trunk 0
foreach level [lrange $levels 0 end-2] {
  foreach net $level {
    if {$net in $leaves} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
puts "Clock trunk nets with the clock_trunk rule: $trunk"

estimate_parasitics -placement
report_clock_skew
report_tns
report_worst_slack -max
report_worst_slack -min
