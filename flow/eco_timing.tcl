source $::env(SCRIPTS_DIR)/load.tcl
# The stage runs this session twice: on the routed database before the routed repair (the defaults), and
# with TSU_ECO_SWAP_IN, TSU_ECO_SWAP_SPEF and TSU_ECO_SWAP_OUT on the spliced database with its own
# extraction, since the nets that the window route takes again come back with other wires: in eco-14 setup at
# SS went from +0.0053 ns on estimates to -0.0101 ns on 20 endpoints once extracted.
proc swap_setting {name default} {
  return [expr {[env_var_exists_and_non_empty $name] ? $::env($name) : $default}]
}
set swap_in [swap_setting TSU_ECO_SWAP_IN 5_4_eco_unguided.odb]
set swap_out [swap_setting TSU_ECO_SWAP_OUT 5_4_eco_swapped.odb]
load_design $swap_in [swap_setting TSU_ECO_SDC 5_1_grt.sdc]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set ::spef $::env(RESULTS_DIR)/[swap_setting TSU_ECO_SWAP_SPEF 5_4_eco.spef]
# A swap with guides in the database crashes the global router's callbacks (flow/eco.tcl), and no later
# session reads these guides.
foreach net [$block getNets] {
  $net clearGuides
}

proc report_slack {label} {
  foreach corner {slow fast} {
    set setup [expr {[sta::worst_slack -max -corner $corner] / 1000.0}]
    set hold [expr {[sta::worst_slack -min -corner $corner] / 1000.0}]
    puts [format "eco %s %s setup_wns_ns %.3f hold_wns_ns %.3f" $label $corner $setup $hold]
  }
  puts [format "eco %s setup_tns_ns %.3f" $label [expr {[sta::total_negative_slack -max] / 1000.0}]]
}

# The entries of all wires: a swap changes none, and an extraction in this session would drop the
# router's patches and merge paths (on a small routed block it took 12,590 entries to 2,264).
proc wire_entries {block} {
  set count 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr count [$wire count]
    }
  }
  return $count
}
set ::entries [wire_entries $block]

proc check_wires {block} {
  set now [wire_entries $block]
  if {$now != $::entries} {
    error "ECO: the wires hold $now entries, $::entries when loaded"
  }
}

proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# ROUTED TIMING
# Both corners read the one extraction, as sign-off does, so that hold at FF sees the routed wires. The
# extraction was made by the first session, after it had written the database: extracting here would
# drop the router's patches from the database that this session writes.
foreach corner {slow fast} {
  read_spef -corner $corner $::spef
}
report_slack before

# SLEW MISSES
# Sessions after a splice also swap the driver of each pin over its slew limit to a faster flavor, since
# no sizing follows them: signoff-19 found one pin at 0.3203 ns against 0.32, at the end of a BUFx6f_L net
# with 34 loads. The session ahead of the routed repair leaves slews to repair_design there.
set slew_swaps [env_var_exists_and_non_empty TSU_ECO_SWAP_IN]
proc slew_violators {} {
  tee -quiet -variable text {report_check_types -max_slew -violators -max_count 100000 -digits 4}
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}
set slew_count [expr {$slew_swaps ? [llength [slew_violators]] : 0}]
puts "eco before slew_violations $slew_count"

if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 && $slew_count == 0} {
  puts "eco nothing to repair"
  check_wires $block
  orfs_write_db $::env(RESULTS_DIR)/$swap_out
  exit
}

# REPAIR BY THRESHOLD SWAP
# The cell flavors share footprint and pins and differ only in their implant layers, so a swap leaves
# every wire in place and needs no routing. Sizing and buffering follow in the next session, which routes
# the nets that they change.
set unrouted [unrouted_nets $block]
# Both loops pick cells before any is swapped, since path objects go stale once timing is updated by a
# swap or by a query of the other check, and keep each path as its output pins and the delays to them.
proc path_outputs {ends} {
  set paths {}
  foreach end $ends {
    set slack [get_property $end slack]
    set outputs {}
    set last ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && $last ne ""} {
        lappend outputs [list $pin [expr {$arrival - $last}]]
      }
      set last $arrival
    }
    lappend paths [list $slack $outputs]
  }
  return $paths
}

proc swap_round {check} {
  set db [ord::get_db]
  if {$check eq "setup"} {
    set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    set flavors {R L L SL}
    set guard slack_min
    set reserve 15.0
  } else {
    set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    set flavors {SL L L R}
    set guard slack_max
    set reserve 25.0
  }
  if {[llength $ends] == 0} {
    return [list 0 0]
  }

  # Setup takes the slowest swappable cells of each path until their estimated gain covers the path's
  # miss and 1 ps, at most four a path and round; hold takes the first cell with setup to spare. The gain
  # of a swap is taken as 15% of the cell's delay on the path, below what a step of one threshold gives on
  # this library's cells, so that a path is more often given one cell too many than one too few. eco-12
  # swapped one cell a path and round, and its last endpoint, 3.3 ps short, still had one cell swapped
  # in each of rounds 15 and 16 when the limit of 16 rounds ended the loop.
  set chosen [dict create]
  foreach path [path_outputs $ends] {
    lassign $path slack outputs
    if {$check eq "setup"} {
      set outputs [lsort -real -decreasing -index 1 $outputs]
      set need [expr {1.0 - $slack}]
      set most 4
    } else {
      set need 0.0
      set most 1
    }
    set gained 0.0
    set count 0
    foreach output $outputs {
      set pin [lindex $output 0]
      set inst [$pin instance]
      set cell [get_property $inst ref_name]
      if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $cell -> base flavor] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $base]} {
        continue
      }
      if {![dict exists $flavors $flavor] || [get_property $pin $guard] < $reserve} {
        continue
      }
      set master [$db findMaster "${base}_ASAP7_75t_[dict get $flavors $flavor]"]
      if {$master eq "NULL"} {
        continue
      }
      dict set chosen [sta::sta_to_db_inst $inst] $master
      set gained [expr {$gained + 0.15 * [lindex $output 1]}]
      incr count
      if {$gained >= $need || $count >= $most} {
        break
      }
    }
  }
  dict for {inst master} $chosen {
    $inst swapMaster $master
  }

  # A swap drops the extracted parasitics of the cell's nets, and the wires are unchanged, so the
  # extraction is read again.
  if {[dict size $chosen] > 0} {
    foreach corner {slow fast} {
      read_spef -corner $corner $::spef
    }
  }
  return [list [llength $ends] [dict size $chosen]]
}

# Setup swaps to faster flavors where hold has 15 ps to spare at FF, hold swaps to slower ones where setup
# has 25 ps to spare at SS. Up to 24 rounds each, ended early by a round that swaps nothing: eco-3 still
# swapped 7 cells in its eighth setup round, with 45 endpoints left, and eco-12 one cell in its 16th.
# Each round reads the extraction again, and the session grows by about 1.6 GB a round: eco-b-15's session
# was killed for memory at 49 GB in its 24th setup round. TSU_ECO_SWAP_SESSION ends a session after that
# many rounds of a check that still swaps, writes the database and leaves 5_4_eco_swap_more.txt, so that the
# stage can start another session on it (flow/eco_b.mk); the hold rounds then wait for a session whose setup
# rounds end by themselves.
set session_rounds [swap_setting TSU_ECO_SWAP_SESSION 24]
# In the session ahead of the routed repair (no TSU_ECO_SWAP_IN), the setup rounds end after two rounds in a
# row that swap a single cell each, and the routed repair's repair_timing sizes and buffers what they leave.
# In eco-16 rounds 8 to 11 swapped one cell each on 4 to 3 endpoints, at about 5 minutes a round, so the
# limit of 24 rounds would have taken over an hour more. The sessions after a splice keep every round
# (TSU_ECO_SWAP_TAIL 0), since nothing follows them.
set swap_tail [swap_setting TSU_ECO_SWAP_TAIL [expr {[env_var_exists_and_non_empty TSU_ECO_SWAP_IN] ? 0 : 2}]]
file delete -force $::env(RESULTS_DIR)/5_4_eco_swap_more.txt
set more 0
foreach check {setup hold} {
  set single 0
  for {set round 1} {$round <= 24} {incr round} {
    lassign [swap_round $check] ends swapped
    puts "eco $check round $round: $ends endpoints, $swapped cells swapped"
    if {$swapped == 0} {
      break
    }
    set single [expr {$swapped == 1 ? $single + 1 : 0}]
    if {$check eq "setup" && $swap_tail > 0 && $single >= $swap_tail} {
      puts "eco setup rounds ended after $single rounds of one cell each; the routed repair takes the rest"
      break
    }
    if {$round >= $session_rounds && $session_rounds < 24} {
      set more 1
      break
    }
  }
  if {$more} {
    set file [open $::env(RESULTS_DIR)/5_4_eco_swap_more.txt w]
    puts $file "$check rounds still swapping after $session_rounds rounds of this session"
    close $file
    break
  }
}

# A driver is swapped where hold at its output keeps the setup rounds' reserve of 15 ps, at most four
# rounds, each reading the extraction again.
for {set round 1} {$slew_swaps && $round <= 4} {incr round} {
  set db [ord::get_db]
  set chosen [dict create]
  set names [slew_violators]
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] != 1} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $cell -> base flavor] || $flavor eq "SL" || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $base]} {
        continue
      }
      set driver [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {[llength $driver] != 1 || [get_property $driver slack_min] < 15.0} {
        continue
      }
      set master [$db findMaster "${base}_ASAP7_75t_[dict get {R L L SL} $flavor]"]
      if {$master ne "NULL"} {
        dict set chosen $inst $master
      }
    }
  }
  puts "eco slew round $round: [llength $names] pins, [dict size $chosen] drivers swapped"
  if {[dict size $chosen] == 0} {
    break
  }
  dict for {inst master} $chosen {
    $inst swapMaster $master
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
}
# A slew that the swaps leave is set by a wire, so the stage repairs the spliced database once more
# (flow/flow.mk).
if {$slew_swaps} {
  set slew_left [llength [slew_violators]]
  puts "eco after slew_violations $slew_left"
  file delete -force $::env(RESULTS_DIR)/5_4_eco_slew_left.txt
  if {$slew_left > 0} {
    set file [open $::env(RESULTS_DIR)/5_4_eco_slew_left.txt w]
    puts $file "$slew_left pins over the slew limit after the swaps"
    close $file
  }
}

report_slack after
if {[unrouted_nets $block] != $unrouted} {
  error "ECO: the swaps left [expr {[unrouted_nets $block] - $unrouted}] more nets without wires"
}
set setup_left [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set hold_left [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
puts "eco endpoints left: setup $setup_left, hold $hold_left"
# The paths of the endpoints left, at most ten a check, so that the log says what the swaps could not reach.
if {$setup_left > 0} {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
}
if {$hold_left > 0} {
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
}
check_wires $block
orfs_write_db $::env(RESULTS_DIR)/$swap_out
