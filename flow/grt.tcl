read_db $::env(BUILD_DIR)/4_cts.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PRE-ROUTE SETTINGS
# Signals and clocks stay on met1 to met4, since met5 belongs to the chip.
# The adjustments leave room on met1 and met2 for pin access and keep the detailed router's work short.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(BUILD_DIR)/reports/congestion.rpt

# ANTENNAS
# Diodes go in before timing repair, so that the repair sees their load. Several thousand were needed on
# the first global route, and inserting them after the repair cost 0.2 ns of setup.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose

# SLOW CLOCK NETS ON GLOBAL ROUTES
# The global routes show the detours around the macros that the clock-tree stage cannot see. Revision B
# holds every net to 1.0 ns and A's ECO stage repeats nets over 0.85 ns, so any net of a leaves' parent or
# of a leaf whose loads pass 0.5 ns at ss on the global routes gets a clkbuf_16 at the middle of those loads
# here: run 9's routed clock edges came out up to 1.66 times their global-route estimate, and its only
# detours were on two parents' nets. The trunk and branch nets are left to the skew stage's check at
# 0.85 ns on extracted parasitics, since they route on met3 and met4 as the clock-tree stage estimates. The detailed placer runs once before
# the insertion, since insert_buffer crashes in the legalizer's macro test (dpl::Opendp::pointOffMacro)
# when the legalizer has not run in the session; every cell is legal by then, so nothing moves. The slews
# are read on global-route parasitics, and the repeaters go in on placement parasitics, since with
# global-route parasitics each insertion reroutes its nets at once; the incremental global route then
# routes them all.
source flow/clock_balance.tcl
estimate_parasitics -global_routing
set slow [clock_slow_nets clk 0.5 0]
estimate_parasitics -placement
detailed_placement
global_route -start_incremental
set repeaters [clock_repeat $slow 0.5 clock_tree_repeater]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set means [clock_parent_means clk]
puts [format "route: %d clock repeaters, leaves' parents from %.3f to %.3f ns at ss on global routes" \
  $repeaters [lindex $means end 1] [lindex $means 0 1]]

# REPAIR ON GLOBAL ROUTES
# Design-rule repair sees the test and scan enables only with their case analysis lifted, since they are
# constant in both modes. The margins leave room for what detailed routing adds, and the wire length
# limit is the placement stage's.
proc repair_design_rules {} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 600
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

estimate_parasitics -global_routing
repair_design_rules
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 8
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/congestion_repair.rpt

# Nets that the repair rerouted get their diodes, and the setup that those cost is repaired once more.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 30
estimate_parasitics -global_routing
repair_design_rules
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/congestion_repair.rpt

# FINAL PASSES
# The last incremental route can detour a net that the repair had left short. In a trial on run 11's
# placement with the split drivers of the leaves' parents, it routed lane 0's update_sample[11], which
# had just taken five more diodes, at 0.64 pF, with a 5 ns edge and setup at -2.65 ns. So while a slew or
# capacitance violator or negative setup slack remains on the global routes, the repair and the
# incremental route run again, at most twice.
for {set pass 1} {$pass <= 2} {incr pass} {
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports {test_mode scan_en}]
  set violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set setup_slack [sta::worst_slack_cmd max]
  if {!$violators && $setup_slack >= 0} break
  puts [format "route: final pass %d, %d slew or capacitance violators, setup %.3f ns" $pass $violators [expr {$setup_slack * 1e9}]]
  repair_design_rules
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/congestion_repair.rpt
}
check_placement -verbose
check_antennas -report_file $::env(BUILD_DIR)/reports/antenna_grt.rpt

estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
global_connect
write_db $::env(BUILD_DIR)/5_1_grt.tmp.odb

# GATE BEFORE DETAILED ROUTING
# The detailed route of the full block takes about an hour, so this stage fails unless setup is nearly met.
# Global routing has already stopped with an error if any overflow remained.
set setup_floor [expr {[info exists ::env(GRT_SETUP_FLOOR)] ? $::env(GRT_SETUP_FLOOR) : -0.1}]
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
if {$setup_slack < $setup_floor} {
  error "route: setup slack [format %.3f $setup_slack] ns at global route is below $setup_floor ns"
}
