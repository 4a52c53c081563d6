# CLOCK BALANCE AT THE LEAVES' PARENTS
# A leaf is a clock buffer of clk whose net drives sinks and no further clock buffer or gate. Its parent is
# the cell that drives the leaf's input, a tree buffer or a clock gate. The leaves below one parent arrive
# within about 0.1 ns of each other, so the tree is balanced parent by parent: every parent whose sinks
# arrive early on the latest parent gets a delay cell at its input, beside it. The caller sets the
# parasitics and calls one round at a time.

# Delays at ss (ns) into a clkbuf_16 input, from the Liberty tables at an input slew of 0.3 ns. A cell is
# chosen only where the whole of its delay is needed, so a round never passes the latest parent.
set ::clock_balance_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.92
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.58
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.44
  sky130_fd_sc_hd__clkbuf_2 0.28
}

proc clock_is_buffer {inst} {
  return [regexp {__clk(buf|dlybuf4s\d+)_} [[$inst getMaster] getName]]
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# Parent instance -> list of its leaves, for the tree below a clock port.
proc clock_leaf_parents {port} {
  return [clock_leaf_parents_below [list [[[ord::get_db_block] findBTerm $port] getNet]]]
}

proc clock_leaf_parents_below {nets} {
  set parents [dict create]
  set pending $nets
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set branches {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
      if {[clock_is_buffer $inst] || [regexp {dlclkp_} [[$inst getMaster] getName]]} {
        set output [clock_output $inst]
        if {$output ne "NULL"} { lappend branches [list $inst $output] }
      }
    }
    foreach branch $branches {
      lassign $branch inst output
      set leaf 1
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![[$load getMaster] isBlock] && ([clock_is_buffer $load] || [regexp {dlclkp_} [[$load getMaster] getName]])} {
          set leaf 0
        }
      }
      if {$leaf && [clock_is_buffer $inst]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { dict lappend parents [$driver getInst] $inst }
      } else {
        lappend pending $output
      }
    }
  }
  return $parents
}

# Late arrivals (ns) of the clock sinks below one parent.
proc clock_parent_arrivals {leaves} {
  set arrivals {}
  foreach leaf $leaves {
    foreach iterm [[clock_output $leaf] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} { lappend arrivals $arrival }
    }
  }
  return $arrivals
}

# Mean sink arrival of every parent, as a list {parent mean count}, latest first.
proc clock_parent_means {port} {
  set means {}
  dict for {parent leaves} [clock_leaf_parents $port] {
    set arrivals [clock_parent_arrivals $leaves]
    if {![llength $arrivals]} continue
    lappend means [list $parent [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
  }
  return [lsort -real -decreasing -index 1 $means]
}

# Delay (ns) that a clkbuf_8 in place of a clkbuf_16 adds at ss, from the Liberty tables' drive (0.06 ns at
# 80 fF and 0.74 ns more a pF) and half as much again for the slower edge at the leaves. The load is the
# leaves' input pins and 0.173 fF a micron of half perimeter.
proc clock_resize_delay {parent} {
  set net [clock_output $parent]
  set load 0.0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if {![$iterm isInputSignal]} continue
    switch -glob [[[$iterm getInst] getMaster] getName] {
      *clkbuf_16 { set load [expr {$load + 7.5}] }
      *clkbuf_8 { set load [expr {$load + 3.9}] }
      default { set load [expr {$load + 2.2}] }
    }
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set load [expr {($load + 0.173 * $span) / 1000.0}]
  return [expr {1.5 * max(0.04, 0.06 + 0.74 * ($load - 0.08))}]
}

# One round: each parent that is early on the target by more than the tolerance gets the longest delay cell
# that does not pass it. The caller fixes the target before the first round, so that a parent that a round
# has made late does not raise it. A parent early by less than the shortest delay cell
# is a clkbuf_16 made a clkbuf_8 instead, where that adds no more than is missing. Returns the number of
# cells inserted or resized.
proc clock_balance_round {port tolerance target name} {
  set means [clock_parent_means $port]
  set earliest [lindex $means end 1]
  set inserted 0
  set resized {}
  foreach entry $means {
    lassign $entry parent mean count
    set need [expr {$target - $mean}]
    if {$need <= $tolerance} continue
    set chosen ""
    foreach {cell delay} $::clock_balance_cells {
      if {$delay <= $need} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      if {[[$parent getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_16" && [clock_resize_delay $parent] <= $need} {
        lappend resized $parent
      }
      continue
    }
    set input [expr {[regexp {dlclkp_} [[$parent getMaster] getName]] ? "CLK" : "A"}]
    lassign [$parent getLocation] x y
    set pin [get_pins -quiet [$parent getName]/$input]
    if {[llength $pin] != 1} { error "clock_balance: no single pin [$parent getName]/$input" }
    insert_buffer -load_pins $pin -buffer_cell $chosen \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    incr inserted
  }

  # Resized only after the insertions, which fail on a parasitics state that a swapped master has made stale
  # (EST-0104). The caller estimates the parasitics again.
  foreach parent $resized {
    $parent swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  }
  puts [format "clock_balance: %d parents from %.3f to %.3f ns against %.3f, %d delay cells inserted, %d parents resized" \
    [llength $means] $earliest [lindex $means 0 1] $target $inserted [llength $resized]]
  return [expr {$inserted + [llength $resized]}]
}

# CLOCK NETS
# The nets of the clock trees are those reached from a root net through buffers, inverters and delay
# cells, and through the clock pins of clock gates. A net is never taken for a clock net by its driver's
# cell name alone, since synthesis and repair use clock inverters as logic too. Returns a dict from net
# name to net.
set ::clock_passing {__(clkbuf|clkinv|clkinvlp|clkdlybuf|buf|inv|dlygate|dlymetal)[0-9sd]*_[0-9]+$}

proc clock_tree_nets_below {nets} {
  set seen [dict create]
  set pending $nets
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set master [[$inst getMaster] getName]
      if {[regexp {__s?dlclkp_} $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
      } elseif {![regexp $::clock_passing $master]} {
        continue
      }
      set output [clock_output $inst]
      if {$output ne "NULL"} { lappend pending $output }
    }
  }
  return $seen
}

proc clock_tree_nets {ports} {
  set roots {}
  foreach port $ports {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock_tree_nets: port $port drives no net" }
    lappend roots [$bterm getNet]
  }
  return [clock_tree_nets_below $roots]
}

# SLOW CLOCK NETS
# Revision B freezes the tree and holds every net to 1.0 ns, and A's ECO stage repeats a clock net whose
# loads pass 0.85 ns at ss. A tree stage therefore gives every clock net whose loads pass its limit a
# clkbuf_16 at the middle of those loads. clock_slow_nets reads the slews on the caller's parasitics and
# returns {net x y pins} for each slow net, and clock_repeat inserts the repeaters, so that the caller can
# switch to placement parasitics in between: with global-route parasitics every insertion reroutes its nets
# at once, which took minutes an insertion.
# With all set to 0, only the nets of the leaves' parents and of the leaves are read: the nets that cross
# macro rows and detour round the macros. The trunk and branch nets run on met3 and met4 as estimated.
# With all set to 1, every net of the port's tree is read.
proc clock_slow_nets {port limit all} {
  if {$all} {
    return [clock_slow_nets_in [dict values [clock_tree_nets [list $port]]] $limit]
  }
  set nets {}
  dict for {parent leaves} [clock_leaf_parents $port] {
    lappend nets [clock_output $parent]
    foreach leaf $leaves { lappend nets [clock_output $leaf] }
  }
  return [clock_slow_nets_in $nets $limit]
}

# Every load pin of the nets must be found in the timing graph, since a pin left out would hide its slew.
proc clock_slow_nets_in {nets limit} {
  set slow {}
  foreach net [lsort -unique $nets] {
    set far {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {__diode_} [[[$iterm getInst] getMaster] getName]]} continue
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        error "clock_slow_nets: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName] is not one pin of the timing graph"
      }
      if {[get_property $pin slew_max] > $limit} {
        lappend far $pin
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $far]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lappend slow [list [$net getName] $x $y $far]
  }
  return $slow
}

# Returns the number of repeaters.
proc clock_repeat {slow limit name} {
  foreach entry $slow {
    lassign $entry net x y far
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $far \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
    puts "clock_balance: $net has [llength $far] loads over $limit ns, repeated"
  }
  return [llength $slow]
}

# Late arrivals (ns) of every sink of a clock port, flops and SRAM clock pins, clock gates left out.
proc clock_sink_arrivals {port} {
  set arrivals {}
  foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
    if {[get_property $pin direction] ne "input"} continue
    if {$port ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    if {[regexp {dlclkp_} [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "clock_balance: [get_full_name $pin] has no late arrival ($arrival)"
    }
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} { error "clock_balance: $port reaches no sink" }
  return $arrivals
}

# BALANCE TARGET
# The target is the margin before the latest parent's mean, lowered in steps of 10 ps until padding every
# parent up to it would keep the mean insertion delay of the port's sinks at or under the cap. A parent
# padded to the target adds its sinks' distance to the target to the sum of the arrivals. Returns
# {target insertion predicted}: the target, the mean insertion now and the mean predicted after padding.
proc clock_balance_target {port margin cap tolerance} {
  set arrivals [clock_sink_arrivals $port]
  set insertion [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set means [clock_parent_means $port]
  set earliest [lindex $means end 1]
  set target [expr {[lindex $means 0 1] - $margin}]
  while 1 {
    set added 0.0
    foreach entry $means {
      lassign $entry parent mean count
      if {$target - $mean > $tolerance} { set added [expr {$added + $count * ($target - $mean)}] }
    }
    set predicted [expr {$insertion + $added / [llength $arrivals]}]
    if {$predicted <= $cap || $target <= $earliest} break
    set target [expr {$target - 0.01}]
  }
  return [list $target $insertion $predicted]
}
