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

# ROOT BUFFER PLACES
repair_clock_inverters
set root_places [dict create]
dict for {port net} $root_nets {
  set root [[$net getFirstOutput] getInst]
  dict set root_places $root [$root getLocation]
}

# RING CLOCK TREE
# Only the ring clock goes to the tree builder, and without its clock-net repair, which would buffer the core
# clock's root net before the plan takes its flops off it. Dummy loads are off as in the flow (CTS-0118).
clock_tree_synthesis -clk_nets [[dict get $root_nets ring_clk] getName] \
  -sink_clustering_enable \
  -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 -dont_use_dummy_load
dict for {root place} $root_places {
  $root setLocation {*}$place
}

# CORE CLOCK TREE FROM A PLAN
set plan_dir $::env(BUILD_DIR)/clock_plan
file mkdir $plan_dir
set out [open $plan_dir/sinks.txt w]
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach entry $gates {
  lassign $entry inst net
  puts $out "gate [$inst getName] [[[$inst findITerm GCLK] getNet] getName]"
}
set clk_nets [concat [list [dict get $root_nets clk]] [lmap entry $gates {[[lindex $entry 0] findITerm GCLK] getNet}]]
foreach net $clk_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    puts $out "sink [$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName] $x $y"
  }
}
close $out
exec python3 runs/14_clock_tree_plan.py $plan_dir/sinks.txt $plan_dir/plan.txt $::env(PLAN_LEVELS) $::env(PLAN_COUNT) $::env(PLAN_SPAN) >@ stdout

set outputs [dict create]
foreach net $clk_nets { dict set outputs "ROOT:[$net getName]" $net; dict set outputs "GATE:[$net getName]" $net }
set buffers 0
set moved 0
set plan [open $plan_dir/plan.txt]
while {[gets $plan line] >= 0} {
  set fields [split $line " "]
  if {[lindex $fields 0] eq "buf"} {
    lassign $fields kind name master x y parent
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect [dict get $outputs $parent]
    [$inst findITerm X] connect $net
    $inst setSourceType TIMING
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set outputs $name $net
    incr buffers
  } else {
    lassign $fields kind pin leaf
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "cts: no instance for $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    $iterm disconnect
    $iterm connect [dict get $outputs $leaf]
    incr moved
  }
}
close $plan
puts "cts: $buffers tree buffers from the plan, $moved sinks on their leaves"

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

if {[info exists ::env(PLAN_NO_REPAIR)]} {
  detailed_placement
  write_db $::env(BUILD_DIR)/4_cts.tmp.odb
  exit
}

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
