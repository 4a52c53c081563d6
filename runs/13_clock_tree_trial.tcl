read_db $::env(BUILD_DIR)/3_place.odb
source flow/setup.tcl
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would put the SRAM clock pins on a macro tree of their own, clocked well ahead of the flops.
# They are taken off before the tree and each is hung on a copy of the nearest leaf buffer of its own net after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "cts: [$inst getName]/$pin is not connected" }
    lappend sram_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}

# ROOT BUFFERS AT THE CLOCK PINS
# A port driven by the SDC's buf_4 cannot drive the wire to the centre of the tree, so each clock gets a
# root buffer beside its pin. The tree builder skips a net that already has a buffer of its own making,
# so the root buffer is marked as a netlist cell.
set root_nets [dict create]
set core [$block getCoreArea]
set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach port {clk ring_clk} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$root_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$root_master getHeight])}]
  insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${port}_root_buffer -net_name ${port}_root
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    [$iterm getInst] setSourceType NETLIST
    dict set root_nets $port [[[$iterm getInst] findITerm X] getNet]
  }
}

# CLOCK GATES BESIDE THEIR GROUPS
# Each clock gate moves to the middle of the flops that it clocks and leaves the root net until the trees are
# built. Left on the net, the gates get a macro tree of their own, and the tree builder pads the register tree
# with a chain of delay buffers to match it (1.2 ns at ss in run 7).
set gates {}
set tree_nets [list [dict get $root_nets clk] [dict get $root_nets ring_clk]]
foreach inst [$block getInsts] {
  if {![regexp {dlclkp_} [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
  set clock_pin [$inst findITerm CLK]
  lappend gates [list $inst [$clock_pin getNet]]
  $clock_pin disconnect
  lappend tree_nets $gated_net
}

# TREES
# The register tree and every gated tree are built on their own. Dummy loads are off because the tree builder
# finds no master for them with two corners loaded (CTS-0118).
repair_clock_inverters
set root_places [dict create]
dict for {port net} $root_nets {
  set root [[$net getFirstOutput] getInst]
  dict set root_places $root [$root getLocation]
}
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}]] \
  -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 -dont_use_dummy_load

# The tree builder moves a root buffer to the middle of its tree, which leaves the port's driver with the whole
# trunk. Each root buffer goes back beside its pin.
dict for {root place} $root_places {
  $root setLocation {*}$place
}

# LEAVES OF THE REGISTER TREE
# Leaves are the tree buffers below a net, before any clock gate, whose nets drive flops and no further
# tree buffer.
proc cts_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set flops 0
    set branches 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {__clkbuf_} $cell]} {
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        lappend pending $output
        incr branches
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![regexp {dlclkp_} $cell]} {
        incr flops
      }
    }
    if {$flops && !$branches} {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} { lappend leaves [$iterm getInst] }
      }
    }
  }
  return $leaves
}

proc cts_nearest {instances x y} {
  set best ""
  foreach inst $instances {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# STRAY FLOPS
# The tree builder leaves an isolated flop on a branch net, where it is clocked early and with a slow edge.
# Such a flop is moved to the nearest leaf below that branch.
set strays 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set flop_pins {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [[[$iterm getInst] getMaster] getName]
    if {[regexp {__clkbuf_} $cell]} {
      incr branches
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![regexp {dlclkp_} $cell]} {
      lappend flop_pins $iterm
    }
  }
  if {!$branches || ![llength $flop_pins]} continue
  set leaves [cts_leaves $net]
  if {![llength $leaves]} continue
  foreach iterm $flop_pins {
    lassign [$iterm getAvgXY] found x y
    set leaf [cts_nearest $leaves $x $y]
    $iterm disconnect
    $iterm connect [[$leaf findITerm X] getNet]
    incr strays
  }
}
puts "cts: $strays stray flops moved to leaves"

# LEAF BUFFERS BESIDE THEIR FLOPS
# The tree builder leaves a leaf buffer at the centre of its share of the area rather than of its flops, and
# some leaves serve flops or clock gates far apart, which gives slow edges. A leaf whose pins spread over more
# than 100 um (half perimeter) is split in two at the median of its longer side, the new half driven by a copy
# of the buffer from the same branch, until no leaf spreads that far. Each leaf buffer then moves to the middle
# of its pins.
proc cts_leaf_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[regexp {__clkbuf_} [[[$iterm getInst] getMaster] getName]]} { return {} }
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x $y $iterm]
  }
  return $pins
}

set pending {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} continue
  if {[[$driver getInst] getSourceType] ne "TIMING"} continue
  if {[llength [cts_leaf_pins $net]]} { lappend pending $net }
}
set splits 0
set moved 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  set pins [cts_leaf_pins $net]
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set leaf [[$net getFirstOutput] getInst]
  if {$width + $height > 100000 && [llength $pins] > 1} {
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $pins]
    set half [expr {[llength $sorted] / 2}]
    set copy [odb::dbInst_create $block [$leaf getMaster] "[$leaf getName]_split_$splits"]
    set copy_net [odb::dbNet_create $block "[$net getName]_split_$splits"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    $copy setSourceType TIMING
    $copy setLocation {*}[$leaf getLocation]
    $copy setPlacementStatus PLACED
    foreach pin [lrange $sorted $half end] {
      set iterm [lindex $pin 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lappend pending $net $copy_net
    incr splits
    continue
  }
  set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
  lassign [$leaf getLocation] leaf_x leaf_y
  if {abs($leaf_x - $x) + abs($leaf_y - $y) > 30000} {
    $leaf setLocation $x $y
    incr moved
  }
}
puts "cts: $splits leaves split, $moved leaf buffers moved to their pins"

# SRAM CLOCK PINS ON THE TREE
# Each pin gets a copy of the nearest leaf buffer below its original net, driven from the same branch.
set index 0
foreach entry $sram_clocks {
  lassign $entry iterm name
  set leaves [cts_leaves [$block findNet $name]]
  if {![llength $leaves]} { error "cts: no leaf buffer below $name" }
  lassign [$iterm getAvgXY] found x y
  set leaf [cts_nearest $leaves $x $y]
  set buffer [odb::dbInst_create $block [$leaf getMaster] "sram_clock_buffer_$index"]
  set pin_net [odb::dbNet_create $block "sram_clock_$index"]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm X] connect $pin_net
  $iterm connect $pin_net
  $buffer setSourceType TIMING
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}

# REGISTER TREE ROOT OFF THE TRUNK
# The tree builder puts a clkbuf_16 at the middle of the die between the root buffer and the first branch,
# where it costs 0.7 ns at ss on the slow edge of the trunk. It is taken out, and the root buffer beside
# the pin drives the two first branch buffers.
set trunk [dict get $root_nets clk]
foreach iterm [$trunk getITerms] {
  if {![$iterm isInputSignal]} continue
  set middle [$iterm getInst]
  if {[$middle getSourceType] ne "TIMING" || ![regexp {__clkbuf_} [[$middle getMaster] getName]]} continue
  set branch_net [[$middle findITerm X] getNet]
  foreach load [$branch_net getITerms] {
    if {[$load isOutputSignal]} continue
    $load disconnect
    $load connect $trunk
  }
  set name [$middle getName]
  odb::dbInst_destroy $middle
  odb::dbNet_destroy $branch_net
  puts "cts: $name taken off the trunk"
}

# TREE QUERIES
proc cts_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cts_tree_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {__clkbuf_} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend pending $output }
    }
  }
  return $nets
}

proc cts_is_leaf {inst} {
  if {![regexp {__clkbuf_} [[$inst getMaster] getName]]} { return 0 }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} { return 0 }
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {__clkbuf_} [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}

# SECOND BRANCH LEVEL
# Below the first branch the tree builder's buffers each drive two branches of about 500 um, and a clkbuf_16
# spends most of its 0.4 ns at ss on its own delay there. These buffers are taken out, so that each first
# branch buffer drives four branches.
set collapsed 0
foreach first [$trunk getITerms] {
  if {![$first isInputSignal]} continue
  set branch [$first getInst]
  if {[$branch getSourceType] ne "TIMING" || [cts_is_leaf $branch]} continue
  set feed [[$branch findITerm X] getNet]
  foreach second [$feed getITerms] {
    if {![$second isInputSignal]} continue
    set inst [$second getInst]
    if {[$inst getSourceType] ne "TIMING" || ![regexp {__clkbuf_} [[$inst getMaster] getName]]} continue
    if {[cts_is_leaf $inst]} continue
    set net [[$inst findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set branches [lmap iterm $loads {
      set load [$iterm getInst]
      expr {[regexp {__clkbuf_} [[$load getMaster] getName]] && ![cts_is_leaf $load] ? $iterm : [continue]}
    }]
    if {[llength $branches] != [llength $loads]} continue
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $feed
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr collapsed
  }
}
puts "cts: $collapsed second-level branch buffers taken out"

# LEAF PARENTS BESIDE THEIR LEAVES
# After the splits and moves, a parent of the tree builder drives 10 to 30 leaves spread over its whole
# region, some of them 400 um away, so the last branch is the slowest stage of the tree. The leaves of each
# tree are halved along their longer side until no group has more than eight, and each group gets a parent
# at its middle, driven from the nearest net that drove the old parents. Old parents are reused first.
# The ring_clk tree is left as built, since its flops sit together and it meets its target.
proc cts_halve {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cts_halve [lrange $sorted 0 [expr {$half - 1}]] $limit] [cts_halve [lrange $sorted $half end] $limit]]
}

set leaf_limit 8
set parent_count 0
set parents_added 0
set parents_removed 0
set feeds_added 0
foreach tree $tree_nets {
  if {$tree eq [dict get $root_nets ring_clk]} continue
  set parents {}
  set feeds {}
  set leaves {}
  foreach net [cts_tree_nets $tree] {
    set driver [[$net getFirstOutput] getInst]
    set own {}
    set other 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[cts_is_leaf [$iterm getInst]]} { lappend own [$iterm getInst] } else { incr other }
    }
    if {![llength $own] || $other} continue
    if {[$driver getSourceType] ne "TIMING" || ![regexp {__clkbuf_} [[$driver getMaster] getName]]} continue
    lappend parents $driver
    set feed [[$driver findITerm A] getNet]
    if {[lsearch -exact $feeds $feed] < 0} { lappend feeds $feed }
    foreach leaf $own { lappend leaves [concat [cts_centre $leaf] [list $leaf]] }
  }
  if {![llength $parents]} continue
  set groups [cts_halve $leaves $leaf_limit]

  # group places
  set places {}
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    lappend places [list $x $y]
  }
  set feed_places [lmap feed $feeds {cts_centre [[$feed getFirstOutput] getInst]}]

  # old parents to the nearest groups
  set pairs {}
  foreach parent $parents {
    lassign [cts_centre $parent] parent_x parent_y
    set index 0
    foreach place $places {
      lassign $place x y
      lappend pairs [list [expr {abs($x - $parent_x) + abs($y - $parent_y)}] $parent $index]
      incr index
    }
  }
  set buffer_of [dict create]
  set used [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance parent index
    if {[dict exists $buffer_of $index] || [dict exists $used $parent]} continue
    dict set buffer_of $index $parent
    dict set used $parent 1
  }

  # nearest feed
  set feed_of [dict create]
  set index 0
  foreach place $places {
    lassign $place x y
    set best ""
    foreach feed $feeds feed_place $feed_places {
      lassign $feed_place feed_x feed_y
      set distance [expr {abs($x - $feed_x) + abs($y - $feed_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $feed
        set best_distance $distance
      }
    }
    dict set feed_of $index $best
    incr index
  }

  # A feed with more than six groups is split in the same way as the leaves. The first part stays on it,
  # and every other part gets a copy of its driver from the same net at the middle of the part. Below a
  # clock gate the copies stay beside the driver, because the gate's weak output must see a short net.
  foreach feed $feeds {
    set mine {}
    dict for {index current} $feed_of {
      if {$current eq $feed} { lappend mine [concat [lindex $places $index] [list $index]] }
    }
    if {[llength $mine] <= 6} continue
    set driver [[$feed getFirstOutput] getInst]
    if {[$driver getSourceType] ne "TIMING" || ![regexp {__clkbuf_} [[$driver getMaster] getName]]} continue
    set upper [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    set beside [expr {![regexp {__clkbuf_} [[$upper getMaster] getName]]}]
    set parts [lassign [cts_halve $mine 6] first]
    foreach part $parts {
      set x [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 0}]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 1}]] / [llength $part]}]
      set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_part_$feeds_added"]
      set copy_net [odb::dbNet_create $block "[$feed getName]_part_$feeds_added"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      [$copy findITerm X] connect $copy_net
      $copy setSourceType TIMING
      if {$beside} {
        $copy setLocation {*}[$driver getLocation]
      } else {
        $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] [expr {$y - [[$copy getMaster] getHeight] / 2}]
      }
      $copy setPlacementStatus PLACED
      foreach item $part { dict set feed_of [lindex $item 2] $copy_net }
      incr feeds_added
    }
  }

  set master [[lindex $parents 0] getMaster]
  set index 0
  foreach group $groups place $places {
    lassign $place x y
    set best [dict get $feed_of $index]
    if {[dict exists $buffer_of $index]} {
      set parent [dict get $buffer_of $index]
      set parent_net [[$parent findITerm X] getNet]
      [$parent findITerm A] disconnect
    } else {
      set parent [odb::dbInst_create $block $master "[[lindex $parents 0] getName]_group_$parents_added"]
      set parent_net [odb::dbNet_create $block "[[[[lindex $parents 0] findITerm X] getNet] getName]_group_$parents_added"]
      $parent_net setSigType CLOCK
      [$parent findITerm X] connect $parent_net
      $parent setSourceType TIMING
      incr parents_added
    }
    [$parent findITerm A] connect $best
    $parent setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $parent setPlacementStatus PLACED
    foreach item $group {
      set input [[lindex $item 2] findITerm A]
      if {[$input getNet] eq $parent_net} continue
      $input disconnect
      $input connect $parent_net
    }
    incr parent_count
    incr index
  }

  foreach parent $parents {
    if {[dict exists $used $parent]} continue
    set net [[$parent findITerm X] getNet]
    odb::dbInst_destroy $parent
    odb::dbNet_destroy $net
    incr parents_removed
  }

  # feeds left without loads
  foreach feed $feeds {
    if {[llength [lmap iterm [$feed getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]} continue
    set driver [[$feed getFirstOutput] getInst]
    if {[$driver getSourceType] ne "TIMING"} continue
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $feed
    incr parents_removed
  }
}
puts "cts: $parent_count leaf parents, $parents_added added and $parents_removed removed, $feeds_added feed buffers added"

proc cts_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[regexp {dlclkp_} [[$inst getMaster] getName]]} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# CLOCK GATES ON THE REGISTER TREE
# The delay below each gate is measured with the gate on the root net. Each gate then gets a clkbuf_16 on the
# trunk or the register tree, at the tap where the buffer's own delay (about 0.3 ns plus 0.2 ns per mm of wire
# to the gate at ss) brings the gate's flops nearest the mean of the flops behind no gate without passing it,
# or least past it where every tap is too late. Gates that tap the trunk take it from a root buffer of their
# own beside the pin, so that the trunk's root buffer drives only the first branches.
proc cts_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

foreach entry $gates {
  lassign $entry inst net
  [$inst findITerm CLK] connect $net
}
estimate_parasitics -placement
set below [dict create]
foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
  if {[get_property $pin direction] ne "input"} continue
  set iterm [sta::sta_to_db_pin $pin]
  set cell [[[$iterm getInst] getMaster] getName]
  if {[regexp {dlclkp_} $cell] || [[[$iterm getInst] getMaster] isBlock]} continue
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} continue
  set gate [cts_gate_of $iterm]
  if {$gate ne ""} { dict lappend below $gate [get_property $pin arrival_max_rise] }
}
set depth [dict create]
foreach entry $gates {
  lassign $entry inst net
  set clock_arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  dict set depth $inst [expr {[cts_mean [dict get $below $inst]] - $clock_arrival}]
  [$inst findITerm CLK] disconnect
}
estimate_parasitics -placement
set free {}
foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
  if {[get_property $pin direction] ne "input"} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} continue
  if {[[[$iterm getInst] getMaster] isBlock] || [cts_gate_of $iterm] ne ""} continue
  lappend free [get_property $pin arrival_max_rise]
}
set free_mean [cts_mean $free]
puts "cts: flops behind no gate at [format %.2f $free_mean] ns"

set taps {}
foreach net [cts_tree_nets [dict get $root_nets clk]] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    lassign [$iterm getAvgXY] found x y
    lappend taps [list $net $arrival $x $y]
  }
}

# gate root buffer
set clock_root [[[dict get $root_nets clk] getFirstOutput] getInst]
set gate_root [odb::dbInst_create $block $root_master clk_gate_root_buffer]
set gate_root_net [odb::dbNet_create $block clk_gate_root]
$gate_root_net setSigType CLOCK
[$gate_root findITerm A] connect [[$clock_root findITerm A] getNet]
[$gate_root findITerm X] connect $gate_root_net
$gate_root setSourceType NETLIST
$gate_root setLocation {*}[$clock_root getLocation]
$gate_root setPlacementStatus PLACED

set index 0
foreach entry $gates {
  lassign $entry inst net
  set target [expr {$free_mean - [dict get $depth $inst]}]
  lassign [$inst getLocation] gate_x gate_y
  set best ""
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0}]
    set predicted [expr {$arrival + 0.3 + 0.0002 * $distance}]
    if {$best eq "" || ($predicted <= $target && ($best_predicted > $target || $predicted > $best_predicted))
        || ($predicted > $target && $best_predicted > $target && $predicted < $best_predicted)} {
      set best $tap
      set best_predicted $predicted
    }
  }
  lassign $best net arrival x y
  if {$net eq [dict get $root_nets clk]} { set net $gate_root_net }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] "gate_clock_buffer_$index"]
  set buffer_net [odb::dbNet_create $block "gate_clock_$index"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffer_net
  [$inst findITerm CLK] connect $buffer_net
  $buffer setSourceType TIMING
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] below [format %.2f [dict get $depth $inst]] ns, clock pin expected at [format %.2f $best_predicted] of [format %.2f $target] ns"
  incr index
}
if {[llength [$gate_root_net getITerms]] < 2} {
  odb::dbInst_destroy $gate_root
  odb::dbNet_destroy $gate_root_net
}

# CLOCK GATE BALANCE
# A gated group that is still early gets buffers at its gate's clock pin, one a round, until the mean arrival
# of its flops is within 0.05 ns of the mean of the flops behind no gate. Arrivals are in ns.
estimate_parasitics -placement
set sinks {}
foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
  if {[get_property $pin direction] ne "input"} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[regexp {dlclkp_} [[[$iterm getInst] getMaster] getName]]} continue
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} continue
  lappend sinks [list $pin [cts_gate_of $iterm]]
}
set balance_buffers 0
for {set round 0} {$round < 8} {incr round} {
  set free {}
  set gated [dict create]
  foreach sink $sinks {
    lassign $sink pin gate
    set arrival [get_property $pin arrival_max_rise]
    if {$gate eq ""} { lappend free $arrival } else { dict lappend gated $gate $arrival }
  }
  set target [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  set inserted 0
  dict for {gate arrivals} $gated {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$target - $mean < 0.05} continue
    lassign [$gate getLocation] x y
    insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name gate_balance -net_name gate_balance
    incr inserted
  }
  if {!$inserted} break
  incr balance_buffers $inserted
  estimate_parasitics -placement
}
puts "cts: $balance_buffers buffers put ahead of early clock gates"

# TIMING REPAIR ON THE BUILT TREE
# The SDC is read again so that port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_clock_skew

repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 8
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
global_connect
write_db $::env(BUILD_DIR)/4_cts.tmp.odb
