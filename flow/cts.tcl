read_db $::env(BUILD_DIR)/3_place.odb
source flow/setup.tcl
read_sdc $::env(SDC_FUNC)

# CLOCK WIRE MODEL
# The platform models clock wires as met3 at 0.215 fF/um. Run 9's routed clock wires, extracted at the max
# corner, average 0.173 fF/um (met1 to met4, coupling included) and 0.232 ohm/um on met3 and met4, so the
# tree was estimated 0.25 ns slower than it routed.
set_wire_rc -clock -resistance 2.32e-4 -capacitance 1.73e-4
set block [ord::get_db_block]
source flow/clock_balance.tcl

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
# Such a flop is moved to the nearest leaf below that branch. Here and below, the clock nets are those of
# the trees below the root buffers and the gates (clock_tree_nets_below in flow/clock_balance.tcl).
set strays 0
set tree [clock_tree_nets_below $tree_nets]
foreach net [$block getNets] {
  if {![dict exists $tree [$net getName]]} continue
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
set tree [clock_tree_nets_below $tree_nets]
foreach net [$block getNets] {
  if {![dict exists $tree [$net getName]]} continue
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

# LEAF SIZES
# The tree builder makes every leaf a clkbuf_16, whose input loads the parent with 7.5 fF where a clkbuf_8
# has 3.9 fF and a clkbuf_4 2.1 fF. The parents drive 10 to 30 leaves and their stage is the slowest of the
# tree, so each leaf gets the smallest of the three that drives its load, estimated as 2.5 fF a clock pin and
# 0.2 fF a micron of half perimeter, with an edge under about 0.25 ns at ss. SRAM clock pins keep theirs.
set resized 0
set tree [clock_tree_nets_below $tree_nets]
foreach net [$block getNets] {
  if {![dict exists $tree [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  if {[[$leaf getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16" || [$leaf getSourceType] ne "TIMING"} continue
  set pins [cts_leaf_pins $net]
  if {![llength $pins] || [lsearch -glob [lmap pin $pins {[[[lindex $pin 2] getInst] getMaster] isBlock}] 1] >= 0} continue
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set load [expr {2.5 * [llength $pins] + 0.2 * $span}]
  if {$load < 25} {
    $leaf swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
  } elseif {$load < 60} {
    $leaf swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  } else {
    continue
  }
  incr resized
}
puts "cts: $resized leaves made smaller"

# PARENTS BESIDE THEIR LEAVES
# The split and moved leaves stay on the parent that the tree builder gave them, which can sit across a macro
# row from them. The router then takes that net around the macros, and one such net in run 8 had a 1.9 ns
# edge. The leaves of each parent are grouped by the band between the macro rows in which they lie, and a
# group of more than 16 leaves, or one that spans more than 600 um (half perimeter), is halved at the
# median of its longer side, until no group is left to halve. The group
# nearest the parent keeps it, and every other group gets a copy of the parent beside it, driven from the
# same net, so that every leaf keeps the same number of stages from the root.

set row_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend row_edges [$box yMin] [$box yMax]
}
set row_edges [lsort -integer -unique $row_edges]

proc cts_band {y} {
  set band 0
  foreach edge $::row_edges {
    if {$y >= $edge} { incr band }
  }
  return $band
}

proc cts_groups {leaves} {
  set bands [dict create]
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    dict lappend bands [cts_band $y] [list $x $y $leaf]
  }
  set groups {}
  set pending [dict values $bands]
  while {[llength $pending]} {
    set pending [lassign $pending points]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] > 16 || ([llength $points] > 1 && $width + $height > 600000)} {
      set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
      set half [expr {[llength $sorted] / 2}]
      lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    } else {
      lappend groups $points
    }
  }
  return $groups
}

set copies 0
set tree_roots [list [[$block findBTerm clk] getNet]]
foreach entry $gates {
  lappend tree_roots [[[lindex $entry 0] findITerm GCLK] getNet]
}
dict for {parent leaves} [clock_leaf_parents_below $tree_roots] {
  if {![clock_is_buffer $parent]} continue
  set parent_net [clock_output $parent]
  set loads 0
  foreach iterm [$parent_net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads != [llength $leaves]} continue
  set groups [cts_groups $leaves]
  if {[llength $groups] < 2} continue
  lassign [$parent getLocation] parent_x parent_y
  set nearest ""
  foreach points $groups {
    set distance [expr {[tcl::mathop::+ {*}[lmap point $points {expr {abs([lindex $point 0] - $parent_x) + abs([lindex $point 1] - $parent_y)}}]] / [llength $points]}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $points
      set nearest_distance $distance
    }
  }
  foreach points $groups {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {$points eq $nearest} continue
    set feed [[$parent findITerm A] getNet]
    set copy [odb::dbInst_create $block [$parent getMaster] "clock_parent_$copies"]
    set copy_net [odb::dbNet_create $block "clock_parent_net_$copies"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $feed
    [$copy findITerm X] connect $copy_net
    $copy setSourceType TIMING
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach point $points {
      set leaf [lindex $point 2]
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $copy_net
    }
    incr copies
  }
}
puts "cts: $copies parents copied beside their leaves"

# DRIVERS OF THE LEAVES' PARENTS SPLIT
# The copies above sit beside their leaves, so the net that feeds them, one level up, reaches across the
# tree's region, and one clkbuf_16 driving such a net alone takes over half a nanosecond at ss with a
# slow edge: the late end of the routed tree. The loads of a net whose loads are all leaves' parents,
# spread over more than 600 um or numbering more than 16, are halved at the median of the longer side
# until no group is left to halve. The group nearest the driver keeps it, and every other group gets a
# copy of the driver, placed at the driver and fed from the same net, so that each driver carries a share
# of the wire and every sink keeps the number of stages that it had. Copies at the groups' centres would
# move the long wire one level up, and a split repeated up to the root would crowd the first trunk net.
set trunk_copies 0
set trunk_nets 0
set leaf_parents [clock_leaf_parents_below $tree_roots]
set grandparent_nets [dict create]
dict for {parent leaves} $leaf_parents {
  set feed [[$parent findITerm [expr {[clock_is_buffer $parent] ? "A" : "CLK"}]] getNet]
  if {$feed ne "NULL"} { dict set grandparent_nets [$feed getName] $feed }
}
dict for {name net} $grandparent_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set trunk [$driver getInst]
  if {![clock_is_buffer $trunk] || [$trunk getSourceType] ne "TIMING"} continue
  set loads {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict exists $leaf_parents [$iterm getInst]]} {
      lappend loads [$iterm getInst]
    } else {
      incr others
    }
  }
  if {$others || [llength $loads] < 2} continue
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [$load getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= 600000 && [llength $loads] <= 16} continue
  set groups {}
  set pending [list [lmap load $loads {list {*}[$load getLocation] $load}]]
  while {[llength $pending]} {
    set pending [lassign $pending points]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] > 16 || ([llength $points] > 1 && $width + $height > 600000)} {
      set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
      set half [expr {[llength $sorted] / 2}]
      lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    } else {
      lappend groups $points
    }
  }
  if {[llength $groups] < 2} continue
  lassign [$trunk getLocation] trunk_x trunk_y
  set nearest ""
  foreach points $groups {
    set distance [expr {[tcl::mathop::+ {*}[lmap point $points {expr {abs([lindex $point 0] - $trunk_x) + abs([lindex $point 1] - $trunk_y)}}]] / [llength $points]}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $points
      set nearest_distance $distance
    }
  }
  set feed [[$trunk findITerm A] getNet]
  foreach points $groups {
    if {$points eq $nearest} continue
    set copy [odb::dbInst_create $block [$trunk getMaster] "clock_grandparent_$trunk_copies"]
    set copy_net [odb::dbNet_create $block "clock_grandparent_net_$trunk_copies"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $feed
    [$copy findITerm X] connect $copy_net
    $copy setSourceType TIMING
    $copy setLocation $trunk_x $trunk_y
    $copy setPlacementStatus PLACED
    foreach point $points {
      set load [lindex $point 2]
      [$load findITerm A] disconnect
      [$load findITerm A] connect $copy_net
    }
    incr trunk_copies
  }
  incr trunk_nets
}
puts "cts: $trunk_nets nets of the leaves' parents split, $trunk_copies drivers copied beside their parents"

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
# or least past it where every tap is too late.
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

# CLOCK BALANCE AT PLACEMENT
# The gated trees and the register tree meet at the leaves' parents, so the balance acts there and not at
# the gates: every parent whose sinks arrive more than 0.1 ns before the target gets a delay cell at its
# input (flow/clock_balance.tcl). The target is 0.15 ns before the latest parent's mean, fixed before the
# first of at most four rounds, and lowered where needed so that the mean insertion delay of clk at ss stays
# at or under 3.38 ns. With the calibrated clock wire model above, run 9's tree estimated a mean of 3.419 ns
# here and routed at 3.443 ns, so the cap leaves the routed tree under run 9's figure; the skew stage after
# routing pads again on extracted parasitics, capped at 3.40 ns.
estimate_parasitics -placement
lassign [clock_balance_target clk 0.15 3.38 0.1] target insertion predicted
puts [format "cts: balance target %.3f ns, mean insertion %.3f ns, at most %.3f ns after padding" $target $insertion $predicted]
for {set round 0} {$round < 4} {incr round} {
  if {![clock_balance_round clk 0.1 $target clock_balance]} break
  estimate_parasitics -placement
}
estimate_parasitics -placement
set means [clock_parent_means clk]
set arrivals [clock_sink_arrivals clk]
puts [format "cts: leaves' parents from %.3f to %.3f ns, sinks from %.3f to %.3f ns, mean insertion %.3f ns at ss" \
  [lindex $means end 1] [lindex $means 0 1] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]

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
