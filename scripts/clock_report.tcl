# ==============================================================================
# clock_report.tcl : insertion delay, skew and port-register spread of the
# built clock tree at the slow corner, with the port slacks
# ==============================================================================

# openroad -exit; CLOCK_DB names the database, CLOCK_SPEF optionally its
# extracted parasitics (otherwise placement estimates, or global-route
# estimates where the database has routing guides), CLOCK_SDC the mode's SDC.
# Limits, from the specification: insertion at most 300 ps, registers on port
# paths within 30 ps of the mean arrival.

set platform $::env(FLOW_PLATFORM)
foreach lib [concat \
        [glob $platform/lib/NLDM/*_SS_nldm_*.lib*] \
        [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram*.lib]] {
    if {[regexp {_(R|SRAM)_} [file tail $lib]] || [string match *_RVT_* $lib]} continue
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
    # clock wires as the tree builder modelled them (flow/cts_pre.tcl)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate, clock wires on M5"
}
puts "clock_report: $::env(CLOCK_DB), slow corner, $parasitics"

set failures 0
proc ps {seconds} { return [expr {$seconds * 1e12}] }

# registers whose data comes from an input port, or that drive an output port
proc port_registers {} {
    set regs {}
    set inputs  [get_ports -quiet {hit_* ahb_h*}]
    set outputs [get_ports -quiet {res_* ahb_hrdata* ahb_hreadyout ahb_hresp}]
    foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
        dict set regs [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
    }
    foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {[get_cells -quiet -of_objects $start] ne ""} {
            dict set regs [get_full_name [get_cells -of_objects $start]] 1
        }
    }
    return $regs
}

foreach clock {clk hclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        puts "clock_report: FAIL $clock has no propagated arrivals"
        incr failures
        continue
    }
    set corner [lindex [dict keys $means] 0]
    set mean [dict get $means $corner]
    set low 1e9
    set high -1e9
    set low_pin ""
    set high_pin ""
    set latencies {}
    dict for {pin corners} $pins {
        set time [dict get $corners $corner]
        dict set latencies [sta::get_full_name $pin] $time
        if {$time < $low}  { set low $time;  set low_pin  [sta::get_full_name $pin] }
        if {$time > $high} { set high $time; set high_pin [sta::get_full_name $pin] }
    }
    puts [format "clock_report: %s registers %d, insertion mean %.1f ps, min %.1f ps (%s), max %.1f ps (%s), skew %.1f ps" \
        $clock [dict size $pins] [ps $mean] [ps $low] $low_pin [ps $high] $high_pin [ps [expr {$high - $low}]]]
    if {[ps $high] > 300.0} {
        puts [format "clock_report: FAIL %s insertion %.1f ps is over 300 ps" $clock [ps $high]]
        incr failures
    }

    # registers on port paths against the mean
    set regs [port_registers]
    set worst 0.0
    set worst_pin ""
    set counted 0
    dict for {pin time} $latencies {
        set inst [file dirname $pin]
        if {![dict exists $regs $inst]} continue
        incr counted
        set off [expr {abs($time - $mean)}]
        if {$off > $worst} { set worst $off; set worst_pin $pin }
    }
    puts [format "clock_report: %s port registers %d, worst %.1f ps from the mean (%s)" \
        $clock $counted [ps $worst] $worst_pin]
    if {$counted == 0} {
        puts "clock_report: FAIL $clock has no port registers"
        incr failures
    } elseif {[ps $worst] > 30.0} {
        puts [format "clock_report: FAIL %s port register %.1f ps from the mean, limit 30 ps" $clock [ps $worst]]
        incr failures
    }

    # spread in 25 ps bins
    set bins {}
    dict for {pin time} $latencies {
        set bin [expr {int(floor([ps $time] / 25.0)) * 25}]
        dict incr bins $bin
    }
    foreach bin [lsort -integer [dict keys $bins]] {
        puts [format "clock_report: %s latency %4d..%4d ps: %d" $clock $bin [expr {$bin + 25}] [dict get $bins $bin]]
    }
}

# port slacks at this corner
foreach {label ports} {hit_ hit_* res_ res_* ahb_ ahb_*} {
    set worst 1e9
    foreach port [get_ports $ports] {
        set slack [get_property $port slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    puts [format "clock_report: %s ports, worst setup slack %.1f ps" $label $worst]
}
report_wns
report_tns
report_worst_slack -min

exit [expr {$failures > 0}]
