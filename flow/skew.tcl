set skew_dir $::env(BUILD_DIR)/skew
set reports $::env(BUILD_DIR)/reports
set round $::env(SKEW_ROUND)
set spef $skew_dir/round_$round.max.spef

# PARASITICS
# extract_parasitics rewrites the wires that it reads, and the rewrite breaks routing rules, so every round
# extracts its database in a session of its own and the balance session reads the SPEF file.
if {[info exists ::env(SKEW_EXTRACT)]} {
  read_db $::env(SKEW_DB)
  set ::corners slow
  source flow/setup.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  write_spef $spef
  exit
}

set start [clock seconds]
read_db $::env(SKEW_DB)
set ::corners slow
source flow/setup.tcl
source flow/clock_balance.tcl
set block [ord::get_db_block]

# Only the ss views may be linked, since the skew limit holds at ss.
set libraries [lsort [lmap library [get_libs *] {get_name $library}]]
if {"sky130_fd_sc_hd__ss_100C_1v60" ni $libraries || ![llength [lsearch -all -glob $libraries sky130_sram_*]]} {
  error "skew: the ss cell library or the SRAM view is not read (libraries: $libraries)"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $spef

# MEASUREMENT
# Every flop and SRAM clock pin of clk is a sink, and clock gates are not.
set arrivals {}
set sram_pins 0
foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
  if {[get_property $pin direction] ne "input"} continue
  if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[regexp {dlclkp_} [$master getName]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "skew: [get_full_name $pin] has no late arrival ($arrival)"
  }
  lappend arrivals $arrival
  if {[$master isBlock]} {
    incr sram_pins
  }
}
if {!$sram_pins || [llength $arrivals] <= $sram_pins} {
  error "skew: clk reaches [llength $arrivals] sinks, $sram_pins of them SRAM pins"
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set skew [expr {$latest - $earliest}]
set insertion [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set means [clock_parent_means clk]
if {![llength $means]} {
  error "skew: no leaves' parents found on clk"
}
set first_parent [lindex $means end 1]
set last_parent [lindex $means 0 1]
puts [format "skew: round %d, %s: skew %.3f ns (%.3f to %.3f), mean insertion %.3f ns over %d sinks (%d SRAM pins), %d parents from %.3f to %.3f ns (spread %.3f)" \
  $round [file tail $::env(SKEW_DB)] $skew $earliest $latest $insertion [llength $arrivals] $sram_pins \
  [llength $means] $first_parent $last_parent [expr {$last_parent - $first_parent}]]
puts [format "skew: round %d, ss setup %.3f ns, hold %.3f ns" $round \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts "skew: round $round measured in [expr {[clock seconds] - $start}] s"

# JUDGEMENT OF THE LAST ROUND
# Each round writes the figures of its input. A round is kept only if its output has no more skew and no
# less setup slack than its input; otherwise it is rejected, the rounds end, and the stage keeps the
# round's input, so that the stage never hands on a tree or a worst path worse than the one it was given.
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set figures [open $skew_dir/round_$round.figures w]
puts $figures [format "%.6f %.6f" $skew $setup]
close $figures
if {$round > 1} {
  set previous [expr {$round - 1}]
  set handle [open $skew_dir/round_$previous.figures]
  lassign [read $handle] input_skew input_setup
  close $handle
  if {![string is double -strict $input_skew] || ![string is double -strict $input_setup]} {
    error "skew: round_$previous.figures holds no figures"
  }
  if {$skew > $input_skew || $setup < $input_setup} {
    set reject [open $skew_dir/round_$previous.rejected w]
    close $reject
    puts [format "skew: round %d rejected: skew %.3f to %.3f ns, ss setup %.3f to %.3f ns" \
      $previous $input_skew $skew $input_setup $setup]
    exit
  }
  puts [format "skew: round %d kept: skew %.3f to %.3f ns, ss setup %.3f to %.3f ns" \
    $previous $input_skew $skew $input_setup $setup]
}

# TARGET
# 0.15 ns before the latest parent, lowered where needed to keep the mean insertion delay at ss at or under
# SKEW_INSERTION after padding (clock_balance_target in flow/clock_balance.tcl).
lassign [clock_balance_target clk 0.15 $::env(SKEW_INSERTION) 0.1] target insertion_now predicted
puts [format "skew: round %d, target %.3f ns for the leaves' parents, mean insertion at most %.3f ns after padding (limit %.2f)" \
  $round $target $predicted $::env(SKEW_INSERTION)]

# A round that leaves nothing to do writes no database, which ends the rounds.
proc finish {reason} {
  set names [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
  set cells [llength [lsearch -all -glob $names skew_balance*]]
  set repeaters [llength [lsearch -all -glob $names clock_repeater*]]
  puts "skew: $reason"
  puts "skew: [expr {$::round - 1}] rounds, $cells delay cells, $repeaters clock repeaters"
  exit
}
set limit $::env(SKEW_LIMIT)
if {$skew <= $limit} {
  finish "skew within $limit ns"
}
if {$round > $::env(SKEW_ROUNDS)} {
  finish "skew above $limit ns after $::env(SKEW_ROUNDS) rounds"
}

# CELLS BEFORE
# Every placed cell is locked, so that only the new cells move. The detailed placer runs once on the locked
# database, since insert_buffer crashes in the legalizer's macro test (dpl::Opendp::pointOffMacro) when the
# legalizer has not run in the session.
set masters {}
set locked {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
global_route -start_incremental

# CLOCK NET SLEW
# A parent behind a slow clock net is late by the net's slew, and a repeater that cures the slew later
# would leave every parent balanced against it early. So a clock net with loads over 0.85 ns at ss (the
# limit of the ECO stage) gets a clkbuf_16 at the centroid of those loads before the balance, which then
# sees the new nets on placement estimates. The clock nets are those of the trees below the clock ports
# (clock_tree_nets in flow/clock_balance.tcl), not every net that a clock cell drives.
set clock_slew_limit 0.85
set repeaters 0
foreach port {clk ring_clk} {
  set slow [clock_slow_nets_in [dict values [clock_tree_nets [list $port]]] $clock_slew_limit]
  foreach entry $slow {
    lassign $entry name x y far
    puts "skew: round $round, clock net $name, [llength $far] loads over $clock_slew_limit ns moved behind a repeater at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
  incr repeaters [clock_repeat $slow $clock_slew_limit clock_repeater]
}

# BALANCE
# The target is 0.15 ns before the latest parent, as at the clock-tree stage, but no later than lets the
# mean insertion delay stay under SKEW_INSERTION: a parent padded to the target adds its sinks' distance
# to the target to the sum of the arrivals. The target was taken before the repeaters above went in, so a
# parent that a repeater makes late does not raise it.
set inserted [clock_balance_round clk 0.1 $target skew_balance]
puts "skew: round $round, $repeaters clock repeaters, $inserted delay cells inserted or parents resized"
if {!$inserted && !$repeaters} {
  finish "no parent early on the target by more than 0.1 ns and by as much as a delay cell or a resize adds"
}
set start [clock seconds]

# LEGALIZATION
# A parent made a clkbuf_8 keeps its origin, where the narrower cell stays legal, but its pins moved, so it
# counts as changed.
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend cells $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Distance from each delay cell to the parent that it drives.
set farthest 0
foreach inst $cells {
  if {![string match skew_balance* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  foreach iterm [[clock_output $inst] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] parent_x parent_y
    set farthest [expr {max($farthest, abs($x - $parent_x) + abs($y - $parent_y))}]
  }
}

# WIRES OF CHANGED NETS
set changed_nets {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts [format "skew: round %d, %d cells added or resized, farthest delay cell %.1f um from its parent, %d nets to reroute" \
  $round [llength $cells] [ord::dbu_to_microns $farthest] [dict size $changed_nets]]

# ROUTING
global_route -end_incremental -congestion_report_file $reports/congestion_skew_$round.rpt
set placed [clock seconds]
detailed_route -output_drc $reports/skew_drc_$round.rpt -verbose 1

# ANTENNAS ON REROUTED NETS
# Only the rerouted nets start a round, because a violation left from the route stage would repeat every
# round without a change.
proc rerouted_antennas {} {
  set count 0
  foreach name [dict keys $::changed_nets] {
    if {[[ord::get_db_block] findNet $name] ne "NULL" && [check_antennas -net $name]} {
      incr count
    }
  }
  return $count
}
set failing [rerouted_antennas]
for {set pass 0} {$pass < 2 && $failing} {incr pass} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route -output_drc $reports/skew_drc_$round.rpt -verbose 1
  set previous $failing
  set failing [rerouted_antennas]
  puts "skew: round $round, antenna pass [expr {$pass + 1}], $failing rerouted nets still failing"
  if {$failing >= $previous} break
}
check_antennas -report_file $reports/antenna_skew_$round.rpt
set violations [drt::detailed_route_num_drvs]
puts "skew: round $round, $violations violations after detailed routing, $failing rerouted nets over the antenna ratio"
puts [format "skew: round %d, placement and global route %d s, detailed route %d s" $round \
  [expr {$placed - $start}] [expr {[clock seconds] - $placed}]]
global_connect
write_db $skew_dir/round_$round.odb

if {$violations || $failing} {
  error "skew: round $round left $violations routing violations and $failing antenna violations on rerouted nets"
}
