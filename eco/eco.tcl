set round $::env(ECO_ROUND)
set start_db $::env(ECO_START)
read_db $start_db
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]

# STARTING CELLS
set start_master [dict create]
foreach inst [$block getInsts] {
  dict set start_master [$inst getName] [[$inst getMaster] getName]
}

# CLOCK TREE
# Clock nets keep their drivers, loads and wires, so that the tree stays as it is in revision A. The cells
# on them are left free, since a dont_touch load stops buffering of their enable and test inputs (RSZ-3006).
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    incr clock_nets
  }
}
puts "eco: $clock_nets clock nets held"

# REGISTERS
# A register keeps its master, because a new one would move its clock pin. Every sequential cell is kept
# from the repairs, so that a slow register output gets a buffer instead.
set sequential {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isSequential]} {
      lappend sequential [$master getName]
    }
  }
}
set_dont_use [get_lib_cells [lmap name $sequential { string cat */ $name }]]

# Clock cells stay out of logic repair, as in revision A's ECO stage.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkinv* */sky130_fd_sc_hd__clkbuf*}]

# FILL OUT
remove_fillers
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# PARASITICS
# Nets that the repair splits get placement estimates, and every other net keeps its extracted parasitics.
# Without the estimates a new net has no wire at all, and run 8's ECO put a clkbuf_1 on a 410 um scan link.
estimate_parasitics -placement
read_spef -corner slow [file rootname $start_db].max.spef
read_spef -corner fast [file rootname $start_db].min.spef

# ROUTING SETTINGS
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
global_route -start_incremental

# SLEW AND CAPACITANCE
# Case analysis holds test_mode and scan_en constant, and repair_design skips constant nets. The case
# analysis is lifted for this repair so that both nets get buffer trees, and set again for hold repair.
set static_ports [get_ports {test_mode scan_en}]
unset_case_analysis $static_ports
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 $static_ports

# SETUP
# Setup should gain from the faster edges. It is repaired only if it fell below the flow's margin.
if {[sta::worst_slack_cmd max] < 0.05e-9} {
  repair_timing -setup -setup_margin 0.05
}

# HOLD
# The margin covers the small change in parasitics once the new buffers are routed.
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 3

# Hold repair can leave a few endpoints (RSZ-0064). Each gets a delay cell ahead of its pin.
set leftover [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
set index 0
set mended 0
foreach path $leftover {
  set pin [get_full_name [$path pin]]
  while {[$block findInst hold_eco$index] ne "NULL"} { incr index }
  insert_buffer -load_pins [get_pins $pin] -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
    -buffer_name hold_eco$index -net_name hold_eco_net$index
  incr mended
}
puts "eco: $mended hold endpoints mended by hand"
report_worst_slack -max
report_worst_slack -min

# REGISTERS KEPT
# Any register resized all the same gets its own master back.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isSequential] && [dict exists $start_master $name] && [dict get $start_master $name] ne [$master getName]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $start_master $name]]
    incr restored
  }
}
puts "eco: $restored registers given their own masters back"

# CHANGED CELLS
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_master $name] || [dict get $start_master $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
puts "eco: [llength $changed] cells added or resized"

# NOTHING TO DO
# A later round that finds no miss on the routed parasitics leaves the database as it came.
if {![llength $changed]} {
  puts "eco: round $round changed nothing"
  write_db $::env(ECO_OUT)
  exit
}

# LEGALIZATION
# Unchanged cells are locked, so only new and resized cells move. These keep a site clear on either side,
# so that the pins of their locked neighbours keep their access points.
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -instances [lmap inst $changed { get_cells [$inst getName] }] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF CHANGED NETS
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to reroute"

# PINS WITHOUT ACCESS
# The router can stop on a pin of an untouched net that has lost its access point (DRT-1231), and the
# session then ends. The make rule lists such pins and runs the stage again, and their nets are rerouted too.
set access_pins $::env(BUILD_DIR)/reports/access_pins_$round.txt
if {[file exists $access_pins]} {
  set file [open $access_pins]
  foreach pin_name [split [string trim [read $file]] \n] {
    regexp {^(.+)/([^/]+)$} $pin_name match inst_name pin
    set net [[[$block findInst $inst_name] findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set nets [$net getName] $net
    puts "eco: [$net getName] rerouted for the access point of $pin_name"
  }
  close $file
}

# ROUTING
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/congestion_eco.rpt
detailed_route -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt -verbose 1

# ANTENNAS
# Only rerouted nets are judged, because revision A leaves one SRAM input that diodes cannot mend.
set antenna_nets 0
dict for {name net} $nets {
  if {[check_antennas -net $name]} { incr antenna_nets }
}
puts "eco: $antenna_nets rerouted nets break an antenna rule"
# The repair runs without margin: with the flow's 30% it also took up nets of revision A that pass the
# rule, a clock net among them, whose dont_touch then stopped the session (ODB-0373).
if {$antenna_nets} {
  repair_antennas sky130_fd_sc_hd__diode_2
  detailed_route -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(BUILD_DIR)/reports/antenna_route.rpt
puts "eco: [drt::detailed_route_num_drvs] violations after detailed routing"

global_connect
write_db $::env(ECO_OUT)
