set eco_dir $::env(BUILD_DIR)/eco
set reports $::env(BUILD_DIR)/reports
set rc_rules {slow max typ nom fast min}

# Extracts every corner of the database in memory into SPEF files named after it.
proc extract_corners {name} {
  define_process_corner -ext_model_index 0 X
  foreach {corner rules} $::rc_rules {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $::eco_dir/$name.$rules.spef
  }
}

# PARASITICS OF THE ROUTED DATABASE
# extract_parasitics rewrites the wires that it reads, and the rewrite breaks routing rules, so the routed
# database is extracted in a session of its own and the repair session reads the SPEF files.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $::env(BUILD_DIR)/5_skew.odb
  source flow/setup.tcl
  file mkdir $eco_dir
  extract_corners 5_skew
  exit
}

set start [clock seconds]
read_db $::env(BUILD_DIR)/5_skew.odb
set ::corners {slow typ fast}
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Nets that the ECO changes get placement estimates, and every other net keeps its extracted parasitics.
proc read_corners {name} {
  estimate_parasitics -placement
  foreach {corner rules} $::rc_rules {
    read_spef -corner $corner $::eco_dir/$name.$rules.spef
  }
}
read_corners 5_skew

# Writes the slew, capacitance and fanout violators of every corner to a report, and prints the count,
# the worst pin and the setup and hold slack of each corner. Returns the number of violators.
proc report_violators {stage} {
  set total 0
  foreach corner $::corners {
    set file $::reports/eco_${stage}_$corner.rpt
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators \
      -max_count 100000 -digits 4 > $file
    set counts {slew 0 capacitance 0 fanout 0}
    set worst {slew none capacitance none fanout none}
    set report [open $file]
    while {[gets $report line] >= 0} {
      if {[regexp {^max (slew|capacitance|fanout)} $line match check]} continue
      if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \(VIOLATED\)} $line match pin limit value]} {
        if {![dict get $counts $check]} {
          dict set worst $check "$pin $value ($limit)"
        }
        dict incr counts $check
        incr total
      }
    }
    close $report
    foreach check {slew capacitance fanout} {
      puts "eco: $stage $corner $check [dict get $counts $check] over, worst [dict get $worst $check]"
    }
    set setup [expr {[sta::worst_slack_scene $corner max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $corner min] * 1e9}]
    puts [format "eco: %s %s setup %.3f ns hold %.3f ns" $stage $corner $setup $hold]
  }
  return $total
}

# Ports whose net reaches a cell other than a buffer or a diode.
proc unbuffered_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      set cell [lindex [get_lib_cells */[$master getName]] 0]
      if {[$master isBlock] || !([$cell is_buffer] || [string match *diode* [$master getName]])} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

# VIOLATORS BEFORE
report_violators before
set ports [unbuffered_ports]
puts "eco: before [llength $ports] ports meet logic directly: [lmap bterm $ports {$bterm getName}]"

# NETLIST BEFORE
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pin_counts {}
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [expr {[$net getITermCount] + [$net getBTermCount]}]
}

# INCREMENTAL ROUTING SETUP
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
global_route -start_incremental

# PORT BUFFERS
# Each buffer starts at its port, clamped into the core, and is legalized with the repair buffers.
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
foreach bterm $ports {
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($micron)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($micron)}]
  set name [$bterm getName]
  if {[$bterm getIoType] eq "OUTPUT"} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_ports $name] \
      -location [list $x $y] -buffer_name port_buffer
  } else {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [[$bterm getNet] getName] \
      -location [list $x $y] -buffer_name port_buffer
  }
}

# CLOCK NET SLEW
# repair_design leaves clock nets alone. Revision B freezes this tree and holds every net to 1.0 ns, so a
# clock net with loads over 0.85 ns at ss (B's limit less the 15% margin of B's repair) gets a clkbuf_16
# at the centroid of those loads. Run 8 had two such nets, one at 1.93 ns into the south channel and one
# at 1.00 ns into split leaves along a macro edge. Timing repair below takes up the latency that a
# repeater adds. The clock nets are those of the trees below the clock ports (clock_tree_nets in
# flow/clock_balance.tcl), not every net that a clock cell drives.
set clock_slew_limit 0.85
source flow/clock_balance.tcl
set repeaters 0
foreach port {clk ring_clk} {
  set slow [clock_slow_nets_in [dict values [clock_tree_nets [list $port]]] $clock_slew_limit]
  foreach entry $slow {
    lassign $entry name x y far
    puts "eco: clock net $name, [llength $far] loads over $clock_slew_limit ns moved behind a repeater at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
  incr repeaters [clock_repeat $slow $clock_slew_limit clock_repeater]
}
puts "eco: $repeaters clock repeaters"

# DESIGN REPAIR
# Both modes hold test_mode and scan_en by case analysis, and repair_design leaves a constant net alone, so
# the case is lifted for the repair and set again for timing. The margins cover the fill that the finish
# stage adds and the detours of rerouted nets.
# Clock cells stay out of logic repair: an inv_2 swapped for a clkinv_2 cost one path 0.55 ns.
unset_case_analysis [get_ports {test_mode scan_en}]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkinv* */sky130_fd_sc_hd__clkbuf*}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]

# TIMING REPAIR
# Only where the repair cost setup or hold.
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0.05
}
if {[sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin 0.05
}

# CHANGED CELLS AND NETS
set changed_insts {}
set locked_insts {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed_insts $inst
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed_insts $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked_insts $inst
  }
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]

# LEGALIZATION
# Unchanged cells are locked, so only new and resized cells move. Tie cells stay free, because earlier
# legalizations left some abutting without their padding, and a tie that moves counts as changed.
set ties {}
foreach inst $locked_insts {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    lappend ties $inst [$inst getLocation]
  } else {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked_insts {
  $inst setPlacementStatus PLACED
}
foreach {inst location} $ties {
  if {[$inst getLocation] ne $location} {
    lappend changed_insts $inst
  }
}
check_placement -verbose

# WIRES OF CHANGED NETS
set changed_nets {}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  set count [expr {[$net getITermCount] + [$net getBTermCount]}]
  if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != $count} {
    dict set changed_nets $name 1
  }
}
set changed_nets [dict keys $changed_nets]
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed_insts] cells added or resized ($added added, $removed removed), [llength $changed_nets] nets to reroute"

# ROUTING
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# ANTENNAS ON REROUTED NETS
# Only the rerouted nets start a round, because a violation left from the route stage would repeat every
# round without a change.
proc rerouted_antennas {} {
  set count 0
  foreach name $::changed_nets {
    if {[[ord::get_db_block] findNet $name] ne "NULL" && [check_antennas -net $name]} {
      incr count
    }
  }
  return $count
}
# Each round costs a detailed route of the whole block, so a round that clears nothing ends them.
set failing [rerouted_antennas]
for {set round 0} {$round < 2 && $failing} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  set previous $failing
  set failing [rerouted_antennas]
  puts "eco: antenna round [expr {$round + 1}], $failing rerouted nets still failing"
  if {$failing >= $previous} break
}
check_antennas -report_file $reports/antenna_eco.rpt
set router_violations [drt::detailed_route_num_drvs]
puts "eco: $router_violations violations after detailed routing"
global_connect
write_db $::env(BUILD_DIR)/5_2_eco.tmp.odb

# VIOLATORS AFTER
extract_corners 5_2_eco
read_corners 5_2_eco
set violators [report_violators after]
set ports [unbuffered_ports]
puts "eco: after [llength $ports] ports meet logic directly"
puts "eco: [expr {[clock seconds] - $start}] s"

# GATE
set faults {}
if {$violators} {
  lappend faults "$violators slew, capacitance or fanout violators (reports/eco_after_*.rpt)"
}
if {[llength $ports]} {
  lappend faults "ports without a buffer: [lmap bterm $ports {$bterm getName}]"
}
if {$router_violations} {
  lappend faults "$router_violations routing violations"
}
if {[sta::worst_slack_cmd max] < 0} {
  lappend faults "negative setup slack"
}
if {[sta::worst_slack_cmd min] < 0} {
  lappend faults "negative hold slack"
}
if {[llength $faults]} {
  foreach corner $::corners {
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators -max_count 20
  }
  error "eco: [join $faults {, }]"
}
