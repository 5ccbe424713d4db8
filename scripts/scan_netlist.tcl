# ==============================================================================
# scan_netlist.tcl : netlist and scan chain order for the shift simulation
# ==============================================================================

# openroad -exit; SCAN_DB in, SCAN_NETLIST and SCAN_CHAINS out
read_db $::env(SCAN_DB)

set block [ord::get_db_block]

# ==============================================================================
# Netlist without physical-only cells
# ==============================================================================

# Taps, fill and decap have power pins only
set physical {}
set seen     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signal }
    }
    if {!$signal} { lappend physical $name }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

# ==============================================================================
# Chain trace
# ==============================================================================

# Scan path from a net to the next scan input, through buffers and inverters.
# Returns a list of {kind object inversions}, kind being si or port.
proc next_stage {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                lappend found [list port $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list si $iterm $inversions]
            } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
                set out [$inst findITerm Y]
                if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
                lappend queue [list [$out getNet] [expr {$inversions + ($kind eq "INV")}]]
            }
        }
    }
    return $found
}

set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}

set facts  [open $::env(SCAN_CHAINS) w]
set chains 0
set placed 0
while {[set port [$block findBTerm "scan_in\[$chains\]"]] ne "NULL"} {
    set net        [$port getNet]
    set length     0
    set inversions 0
    set state      ""
    set visited    {}
    while {$state eq ""} {
        set hits [next_stage $net]
        if {[llength $hits] != 1} {
            set from [expr {$length ? "after $length flip-flops, at [$inst getName]" : "at scan_in\[$chains\]"}]
            set state "broken [llength $hits] scan paths $from"
            break
        }
        lassign [lindex $hits 0] kind object through
        incr inversions $through
        if {$kind eq "port"} {
            set state [expr {[$object getName] eq "scan_out\[$chains\]" ? "ok" : "broken ends on [$object getName]"}]
            break
        }
        set inst [$object getInst]
        if {[dict exists $visited [$inst getName]]} {
            set state "broken loops back to [$inst getName]"
            break
        }
        dict set visited [$inst getName] 1
        incr length
        incr inversions
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set state "broken QN of [$inst getName] unconnected"
        }
    }
    puts $facts "chain $chains length $length inverting [expr {$inversions % 2}] $state"
    incr placed $length
    incr chains
}
puts $facts "flops $flops chained $placed"
close $facts
