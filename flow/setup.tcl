# KIT
# A database read before this script brings its own technology and masters.
if {[[ord::get_db] getTech] eq "NULL"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $::env(SRAM_LEF)
}

# CORNERS
# A stage may name its corners before sourcing this script. The SRAM has a
# typical view only, and that view stands in at every corner.
if {![info exists ::corners]} {
    set ::corners {slow fast}
}
define_corners {*}$::corners
foreach corner $::corners {
    foreach lib $::env(LIB_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}

# WIRES AND REPAIR CELLS
# Both need a linked design. A stage that links a netlist after this script
# sets them itself.
if {[[ord::get_db] getChip] ne "NULL"} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow* */sky130_fd_sc_hd__*_0}]
}
