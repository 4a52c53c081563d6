read_db $::env(BUILD_DIR)/3_place.odb
source flow/setup.tcl

# GLOBAL ROUTE ESTIMATE
# Same layers and adjustments as the routing stage, on the placed database, which is not written back.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
global_route -allow_congestion -verbose -congestion_report_file $::env(BUILD_DIR)/reports/3_place_congestion.rpt
