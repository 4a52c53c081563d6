set scan_chains_clk 8                   ;# chains 0 to 7 on clk, chain 8 on ring_clk
set scan_chain_file [file join $::env(BUILD_DIR) scan_chains.txt]

# CLOCK SOURCE OF A PIN
# Follows the clock net back through clock gates, buffers and inverters to a port.
# Returns {port inversions}, or {} if the net starts at anything else.
proc scan_clock_source {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {__(dlclkp|sdlclkp)_} $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)_} $cell match clock kind]} {
      if {$kind eq "inv"} { incr inversions }
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# UNREAD NETS
# Removes a net that nothing reads, and the cells that only drive such nets.
proc scan_remove_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {[[$inst getMaster] isBlock]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set used 1 }
    }
    if {$used} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { scan_remove_dead $input }
  }
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

# SCAN FLOPS BY CLOCK
set block [ord::get_db_block]
set flops [dict create]
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set clock_pin [$inst findITerm CLK]
  set falling 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set falling 1
  }
  if {$clock_pin eq "NULL" || ([$inst findITerm Q] eq "NULL" && [$inst findITerm Q_N] eq "NULL")} continue
  if {[$inst findITerm SCD] eq "NULL"} {
    lappend unscanned [$inst getName]
    continue
  }
  set source [scan_clock_source $clock_pin]
  if {$source eq ""} {
    error "scan: no clock port found behind [$inst getName]"
  }
  lassign $source port inversions
  set falling [expr {($falling + $inversions) % 2}]
  dict lappend flops $port [list $inst $falling]
}
foreach name $unscanned {
  if {![string match *sync_stage* $name]} {
    error "scan: $name is a flop without a scan input"
  }
}
foreach port [dict keys $flops] {
  if {$port ni {clk ring_clk}} {
    error "scan: [llength [dict get $flops $port]] scan flops are clocked from port $port"
  }
}

# SYNCHRONIZER UNITS
# A synchronizer's stages stay together in the chain, first stage first, so that a first stage drives
# only its own second stage and never ends a chain.
proc scan_units {entries} {
  set next [dict create]
  set has_previous [dict create]
  set by_name [dict create]
  foreach entry $entries {
    dict set by_name [[lindex $entry 0] getName] $entry
  }
  foreach entry $entries {
    set inst [lindex $entry 0]
    set name [$inst getName]
    if {![string match *sync_stage* $name]} continue
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
    foreach load [[$q getNet] getITerms] {
      set other [$load getInst]
      set other_name [$other getName]
      if {[[$load getMTerm] getName] eq "D" && [dict exists $by_name $other_name]
          && ![dict exists $has_previous $other_name]} {
        dict set next $name $other_name
        dict set has_previous $other_name 1
        break
      }
    }
  }
  set units {}
  foreach entry $entries {
    set name [[lindex $entry 0] getName]
    if {[dict exists $has_previous $name]} continue
    set unit [list $entry]
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend unit [dict get $by_name $name]
    }
    lappend units $unit
  }
  return $units
}

proc scan_unit_location {unit} {
  set box [[lindex $unit 0 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_unit_is_sync {unit} {
  return [string match *sync_stage* [[lindex $unit end 0] getName]]
}

# SPATIAL SPLIT
# Recursive bisection along the longer side, by flop count, so chain lengths differ by at most a few flops.
proc scan_split {units parts} {
  if {$parts == 1} { return [list $units] }
  set xs {}
  set ys {}
  foreach unit $units {
    lassign [scan_unit_location $unit] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach unit $units {
    lappend keyed [list [lindex [scan_unit_location $unit] $axis] $unit]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] { lappend sorted [lindex $pair 1] }
  set left_parts [expr {$parts / 2}]
  set total 0
  foreach unit $sorted { incr total [llength $unit] }
  set target [expr {double($total) * $left_parts / $parts}]
  set count 0
  set cut 0
  foreach unit $sorted {
    if {$count + [llength $unit] / 2.0 > $target} break
    incr count [llength $unit]
    incr cut
  }
  return [concat [scan_split [lrange $sorted 0 [expr {$cut - 1}]] $left_parts] \
                 [scan_split [lrange $sorted $cut end] [expr {$parts - $left_parts}]]]
}

# SERPENTINE ORDER
# Columns of width sqrt(3 A / N) minimize the length of a serpentine through N evenly spread flops.
# The chain starts at the corner nearest its scan input.
proc scan_order {units start_x start_y} {
  set xs {}
  set ys {}
  foreach unit $units {
    lassign [scan_unit_location $unit] x y
    lappend xs $x
    lappend ys $y
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, double($x_max - $x_min)) * max(1.0, double($y_max - $y_min))}]
  set pitch [expr {sqrt(3.0 * $area / [llength $units])}]
  set columns [expr {max(2, 2 * int(round(($x_max - $x_min) / $pitch / 2.0)))}]
  set column_width [expr {max(1.0, double($x_max - $x_min + 1) / $columns)}]
  set from_east [expr {abs($start_x - $x_max) < abs($start_x - $x_min)}]
  set from_north [expr {abs($start_y - $y_max) < abs($start_y - $y_min)}]
  set keyed {}
  foreach unit $units {
    lassign [scan_unit_location $unit] x y
    set column [expr {int(($x - $x_min) / $column_width)}]
    if {$from_east} { set column [expr {$columns - 1 - $column}] }
    set downward [expr {($column % 2 == 0) == $from_north}]
    lappend keyed [list $column [expr {$downward ? -$y : $y}] $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc scan_port_location {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_centroid {units} {
  set sum 0.0
  foreach unit $units { set sum [expr {$sum + [lindex [scan_unit_location $unit] 0]}] }
  return [expr {$sum / [llength $units]}]
}

# CHAIN MEMBERS
# Chains of clk are matched to their scan ports from west to east.
if {![dict exists $flops clk] || ![dict exists $flops ring_clk]} {
  error "scan: found scan flops on [dict keys $flops], expected clk and ring_clk"
}
set groups [scan_split [scan_units [dict get $flops clk]] $scan_chains_clk]
set keyed {}
foreach group $groups { lappend keyed [list [scan_centroid $group] $group] }
set groups {}
foreach pair [lsort -real -index 0 $keyed] { lappend groups [lindex $pair 1] }
set ports {}
for {set index 0} {$index < $scan_chains_clk} {incr index} {
  lappend ports [list [lindex [scan_port_location $block scan_in\[$index\]] 0] $index]
}
set chains [dict create]
foreach port [lsort -integer -index 0 $ports] group $groups {
  dict set chains [lindex $port 1] $group
}
dict set chains $scan_chains_clk [scan_units [dict get $flops ring_clk]]

# STITCH
# scan_replace leaves SCD and SCE open on every scan flop.
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set report [open $scan_chain_file w]
foreach index [lsort -integer [dict keys $chains]] {
  set scan_in [$block findBTerm scan_in\[$index\]]
  set scan_out [$block findBTerm scan_out\[$index\]]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: ports of chain $index are missing"
  }
  lassign [scan_port_location $block scan_in\[$index\]] start_x start_y
  set units [dict get $chains $index]

  # falling-edge flops first, so that no bit passes two flops in one shift cycle
  set falling_units {}
  set rising_units {}
  foreach unit $units {
    if {[lindex $unit 0 1]} { lappend falling_units $unit } else { lappend rising_units $unit }
  }
  set ordered {}
  if {[llength $falling_units]} { set ordered [scan_order $falling_units $start_x $start_y] }
  if {[llength $rising_units]} { set ordered [concat $ordered [scan_order $rising_units $start_x $start_y]] }

  # never end on a synchronizer
  set last [expr {[llength $ordered] - 1}]
  for {set position $last} {$position >= 0} {incr position -1} {
    if {![scan_unit_is_sync [lindex $ordered $position]]} break
  }
  if {$position < 0} { error "scan: chain $index holds only synchronizer stages" }
  if {$position != $last} {
    set unit [lindex $ordered $position]
    set ordered [concat [lreplace $ordered $position $position] [list $unit]]
  }

  set previous [$scan_in getNet]
  set members {}
  foreach unit $ordered {
    foreach entry $unit {
      set inst [lindex $entry 0]
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      set inverted 0
      if {$output eq "NULL"} {
        set output [$inst findITerm Q_N]
        set inverted 1
      }
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_[$inst getName]_q"]
      }
      set previous [$output getNet]
      lappend members [list [$inst getName] $inverted]
    }
  }

  # scan output port: the RTL ties it low, so the tie is removed and a buffer from the last flop drives the port
  set old_net [$scan_out getNet]
  $scan_out disconnect
  scan_remove_dead $old_net
  set out_name [$scan_out getName]
  if {[$block findNet $out_name] ne "NULL"} { set out_name "scan_out_net_$index" }
  set out_net [odb::dbNet_create $block $out_name]
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  lassign [scan_port_location $block scan_out\[$index\]] x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set clock [expr {$index < $scan_chains_clk ? "clk" : "ring_clk"}]
  puts $report "chain $index $clock [llength $members] scan_in\[$index\] scan_out\[$index\]"
  foreach member $members {
    puts $report "  [lindex $member 0][expr {[lindex $member 1] ? " inverted" : ""}]"
  }
  puts "scan: chain $index on $clock, [llength $members] flops"
}
close $report
if {[llength $unscanned]} {
  puts "scan: [llength $unscanned] synchronizer flops left out of the chains"
}

# SCAN ENABLE BUFFERING
# The functional SDC holds scan_en at 0 and repair leaves a constant net alone, so its case is lifted here
# for the repair that follows in this session, which then buffers the enable to every scan flop.
# Later stages read the SDC afresh.
unset_case_analysis [get_ports scan_en]
