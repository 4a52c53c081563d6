read_db $::env(TIMING_DB)
set ::corners {slow}
source flow/setup.tcl
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

set report_file $::env(TIMING_REPORT)
set report [open $report_file w]
set sram sky130_sram_1kbyte_1rw1r_32x256_8

# PATH CLASSES
# Each endpoint's worst setup path is put in one class: ports, crossings,
# resets, the SRAM read and SRAM input paths, or register paths by the unit
# that holds the endpoint.
proc pin_master {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    return [get_property [$pin instance] ref_name]
}

proc unit_of {name} {
    return [lindex [split $name /] 0]
}

set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set worst [dict create]
foreach path_end $path_ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_clock_name [expr {$start_clock eq "NULL" || $start_clock eq "" ? "none" : [get_name $start_clock]}]
    set end_clock_name [expr {$end_clock eq "NULL" || $end_clock eq "" ? "none" : [get_name $end_clock]}]

    if {[pin_master $start] eq "port" && [get_name $start] in {rst_n ring_rst_n}} {
        set class "reset ports"
    } elseif {[pin_master $start] eq "port"} {
        set class "input ports"
    } elseif {[pin_master $end] eq "port"} {
        set class "output ports"
    } elseif {$start_clock_name ne $end_clock_name} {
        set class "crossing $start_clock_name to $end_clock_name"
    } elseif {[pin_master $start] eq $sram} {
        set class "SRAM read"
    } elseif {[pin_master $end] eq $sram} {
        set class "SRAM inputs"
    } elseif {[get_property $end lib_pin_name] in {RESET_B SET_B}} {
        set class "reset release, [unit_of $end_name]"
    } else {
        set class "registers, [unit_of $end_name]"
    }

    if {![dict exists $worst $class]} {
        dict set worst $class [list $slack $start $end 0 0.0]
    }
    if {$slack < 0} {
        set entry [dict get $worst $class]
        lset entry 3 [expr {[lindex $entry 3] + 1}]
        lset entry 4 [expr {[lindex $entry 4] + $slack}]
        dict set worst $class $entry
    }
}

# SUMMARY
puts $report "Setup at ss_100C_1v60, mode func, [llength $path_ends] endpoints"
puts $report "WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
puts $report ""
puts $report [format "%-36s %9s %9s %10s  %s" class "WNS ns" failing "TNS ns" "worst path (start -> end)"]
foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slack start end failing total
    puts $report [format "%-36s %9.3f %9d %10.1f  %s -> %s" $class $slack $failing $total [get_full_name $start] [get_full_name $end]]
}

# WORST PATH OF EACH CLASS
close $report
foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slack start end
    set report [open $report_file a]
    puts $report "\n=== $class"
    close $report
    report_checks -path_delay max -from $start -to $end -format full_clock -fields {fanout capacitance slew} -digits 3 >> $report_file
}
