# The final database, one corner a session, so that each timing model holds only its own corner's delays.
set corner $::env(VIEW_CORNER)
set ::corners [list $corner]
set rc_rules [dict get {slow max typ nom fast min} $corner]
set views $::env(BUILD_DIR)/views
set top $::env(DESIGN)

read_db $::env(BUILD_DIR)/6_final.odb
source flow/setup.tcl
set ::clock_tree_built 1

# SHIFT MODE CONSTRAINTS
# Written as the tool reads them, with the port budgets as plain delays.
if {$::env(VIEW_MODE) eq "shift"} {
  read_sdc $::env(SDC_SHIFT)
  write_sdc -no_timestamp $views/${top}_shift.sdc
  exit
}

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules.calibre
write_spef $views/$top.$rc_rules.spef

# TIMING MODEL
# The model comes from the functional constraints, port drivers and loads included.
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $views/$top.$rc_rules.spef
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

# ABSTRACT AND FUNCTIONAL CONSTRAINTS
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_sdc -no_timestamp $views/${top}_func.sdc
}
