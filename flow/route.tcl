read_db $::env(BUILD_DIR)/5_1_grt.odb
source flow/setup.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# DETAILED ROUTE
detailed_route \
  -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt -verbose 1

# ANTENNAS AFTER ROUTING
# Each round of diodes costs another detailed route, so the rounds are few.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route \
    -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(BUILD_DIR)/reports/antenna_route.rpt
puts "route: [drt::detailed_route_num_drvs] violations after detailed routing"
global_connect
write_db $::env(BUILD_DIR)/5_route.tmp.odb
