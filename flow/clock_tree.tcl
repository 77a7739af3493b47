set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK CELLS
# The tree is SLVT from the port to the leaf drivers, because LVT buffers at SS left the tree about 150 ps
# over the insertion target on every earlier construction.
set ::clock_tree_master [$db findMaster BUFx24_ASAP7_75t_SL]
set leaf_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set gate_master [$db findMaster $::env(TSU_CLOCK_GATE)]
set leaf_size $::env(TSU_CLOCK_LEAF)
set leaf_span [expr {25 * $dbu}]
set ::clock_cluster_size $::env(TSU_CLOCK_CLUSTER)
set branch_fanouts $::env(TSU_CLOCK_BRANCHES)
set trunk_stages $::env(TSU_CLOCK_TRUNK)

proc input_terms {net} {
  set terms {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lappend terms $term
    }
  }
  return $terms
}

proc term_location {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# MACROS
# Every macro's box, so that no group of terms reaches round a macro. The bisection below saw only the
# terms: a leaf group of six registers west of the task table's macro column had its buffer east of it,
# and the router took the wire 119 um round the column through a 1.2 um gap for a 15 um span, which gave
# three register clock pins 76.15 ps at TT against 60 (signoff-23).
set ::clock_dbu $dbu
set ::clock_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::clock_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A macro lies between the terms where their box holds its whole width and overlaps it in height, or holds
# its whole height and overlaps it in width. The answer is the axis and the cut through the macro's middle.
proc macro_cut {xmin ymin xmax ymax} {
  foreach macro $::clock_macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$xmin < $mx0 && $xmax > $mx1 && $ymin < $my1 && $ymax > $my0} {
      return [list 0 [expr {($mx0 + $mx1) / 2}]]
    }
    if {$ymin < $my0 && $ymax > $my1 && $xmin < $mx1 && $xmax > $mx0} {
      return [list 1 [expr {($my0 + $my1) / 2}]]
    }
  }
  return {}
}

# Groups of terms by recursive bisection across the longer side of their box. The groups hold at most the
# given number of terms and span at most the limit (half the perimeter of their box), however few they hold:
# a group of three whose third register lay 27 um from the other two was let through by an earlier
# exception for groups of four or fewer, and its far register had a clock slew of 135.55 ps at TT after
# routing, against 60 ps (signoff-4). A register far from every other one now gets a leaf of its own.
proc bisect {terms size span} {
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [term_location $term] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set count [llength $terms]
  set cut [macro_cut [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
  if {$cut ne {}} {
    lassign $cut axis at
    set near {}
    set far {}
    foreach term $terms {
      if {[lindex [term_location $term] $axis] < $at} {
        lappend near $term
      } else {
        lappend far $term
      }
    }
    return [concat [bisect $near $size $span] [bisect $far $size $span]]
  }
  if {$count <= $size && $width + $height <= $span} {
    return [list $terms]
  }
  set groups [expr {max(2, int(ceil(double($count) / $size)))}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap term $terms {list [lindex [term_location $term] $axis] $term}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set left [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat [bisect [lrange $sorted 0 [expr {$left - 1}]] $size $span] \
            [bisect [lrange $sorted $left end] $size $span]]
}

proc split_even {terms parts} {
  if {$parts <= 1} {
    return [list $terms]
  }
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [term_location $term] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed [lmap term $terms {list [lindex [term_location $term] $axis] $term}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {$parts / 2}]
  set left [expr {int(round(double([llength $terms]) * $half / $parts))}]
  return [concat [split_even [lrange $sorted 0 [expr {$left - 1}]] $half] \
            [split_even [lrange $sorted $left end] [expr {$parts - $half}]]]
}

# Cells go on the site grid and never on the same spot, because the legalizer then moves them the least.
# The hook is sourced inside a procedure, so the procedures below share their state in the global namespace.
set ::clock_spots_taken [dict create]
proc place_cell {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 270)}]
  set x [expr {[$core xMin] + 54 * (($x - [$core xMin]) / 54)}]
  set y [expr {[$core yMin] + 270 * (($y - [$core yMin]) / 270)}]
  while {[dict exists $::clock_spots_taken [list $x $y]]} {
    incr x 54
  }
  dict set ::clock_spots_taken [list $x $y] 1
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc centroid {terms} {
  set x 0.0
  set y 0.0
  foreach term $terms {
    lassign [term_location $term] tx ty
    set x [expr {$x + $tx}]
    set y [expr {$y + $ty}]
  }
  set count [llength $terms]
  set x [expr {int($x / $count)}]
  set y [expr {int($y / $count)}]
  # A centroid on a macro (an L-shaped group round its corner) moves to the nearest term, so that the
  # legalizer does not carry the driver to whichever side of the macro is nearer.
  foreach macro $::clock_macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$x >= $mx0 - $::clock_dbu && $x <= $mx1 + $::clock_dbu && $y >= $my0 - $::clock_dbu && $y <= $my1 + $::clock_dbu} {
      set best {}
      foreach term $terms {
        lassign [term_location $term] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $tx $ty]
        }
      }
      return [lrange $best 1 2]
    }
  }
  return [list $x $y]
}

# A driver of the given master takes the terms off their net and drives them on a net of its own. The net
# must not share the cell's name, because a Verilog netlist cannot hold both.
proc add_driver {master name input terms x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
  place_cell $inst $x $y
  return $inst
}

set clock_net [$block findNet clk]
foreach inst [$block getInsts] {
  dict set ::clock_spots_taken [$inst getLocation] 1
}

# CLOCK GATES AT THEIR REGISTERS
# Each gate is copied until no copy drives more than a leaf's registers, and every copy stands at its
# registers' centroid, so that a gate is a leaf driver like any leaf buffer.
set gates {}
foreach term [input_terms $clock_net] {
  if {[string match ICG* [[[$term getInst] getMaster] getName]]} {
    lappend gates [$term getInst]
  }
}
set copies 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set output [[$gate findITerm GCLK] getNet]
  set groups [bisect [input_terms $output] $leaf_size $leaf_span]
  place_cell $gate {*}[centroid [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_copy$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach term $group {
      $term disconnect
      $term connect $net
    }
    place_cell $copy {*}[centroid $group]
    incr copies
  }
}
puts "Clock gates: [llength $gates], copies added: $copies"

# LEAF BUFFERS FOR UNGATED REGISTERS
set registers {}
foreach term [input_terms $clock_net] {
  if {[regexp {^(SDF|DFF)} [[[$term getInst] getMaster] getName]]} {
    lappend registers $term
  }
}
set index 0
foreach group [bisect $registers $leaf_size $leaf_span] {
  add_driver $leaf_master clk_leaf_$index $clock_net $group {*}[centroid $group]
  incr index
}
puts "Leaf buffers for [llength $registers] ungated registers: $index"

# MACRO CLOCK PINS
# Every macro gets a leaf buffer of its own beside its clock pin, so that it sits at the depth of the
# registers rather than on a tree of its own.
set macros 0
foreach term [input_terms $clock_net] {
  set inst [$term getInst]
  if {![[$inst getMaster] isBlock]} continue
  set box [$term getBBox]
  add_driver $leaf_master clk_macro_$macros $clock_net [list $term] [expr {[$box xMin] - 3000}] [$box yMin]
  incr macros
}
puts "Macro clock pins on leaf buffers of their own: $macros"

# BRANCHES
# The leaf drivers are split into equal groups top down, a buffer at each group's centroid, down to
# clusters of a few leaf drivers. Every leaf driver then sits at the same depth below the root.
proc build_branch {terms fanouts input name} {
  if {[llength $fanouts] == 0} {
    set groups [bisect $terms $::clock_cluster_size 1000000000]
  } else {
    set groups [split_even $terms [lindex $fanouts 0]]
  }
  set index 0
  foreach group $groups {
    set inst [add_driver $::clock_tree_master ${name}_$index $input {} {*}[centroid $group]]
    set net [[$inst findITerm Y] getNet]
    if {[llength $fanouts] == 0} {
      foreach term $group {
        $term disconnect
        $term connect $net
      }
    } else {
      build_branch $group [lrange $fanouts 1 end] $net ${name}_$index
    }
    incr index
  }
}

set leaf_inputs [input_terms $clock_net]
lassign [centroid $leaf_inputs] centre_x centre_y
foreach term $leaf_inputs {
  $term disconnect
}
set root_net [odb::dbNet_create $block clk_root_net]
$root_net setSigType CLOCK
build_branch $leaf_inputs $branch_fanouts $root_net clk_branch
puts [format "Clock root at (%.1f, %.1f) um over %d leaf drivers" [expr {double($centre_x) / $dbu}] \
        [expr {double($centre_y) / $dbu}] [llength $leaf_inputs]]

# TRUNK
# From the pin at the north-east corner west along the north edge, then south down the centre band to the
# root. The first stage sits at the pin so that the port drives no long wire.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set west [expr {$pin_x - $centre_x}]
set south [expr {$pin_y - $centre_y}]
set input $clock_net
for {set stage 0} {$stage <= $trunk_stages} {incr stage} {
  set along [expr {double($west + $south) * $stage / $trunk_stages}]
  if {$along <= $west} {
    set x [expr {int($pin_x - $along)}]
    set y $pin_y
  } else {
    set x $centre_x
    set y [expr {int($pin_y - ($along - $west))}]
  }
  if {$stage == $trunk_stages} {
    set inst [odb::dbInst_create $block $::clock_tree_master clk_root]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $root_net
    place_cell $inst $x $y
  } else {
    set inst [add_driver $::clock_tree_master clk_trunk_$stage $input {} $x $y]
    set input [[$inst findITerm Y] getNet]
  }
}
puts "Clock trunk: $trunk_stages stages from the pin to the root"
