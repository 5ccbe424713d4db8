# ------------------------------------------------------------------------------
# ci_checks.tcl
# Gate after global placement: constraints, macros, supplies
# ------------------------------------------------------------------------------

# Run through ORFS: make ... run RUN_SCRIPT=flow/ci_checks.tcl
source $::env(SCRIPTS_DIR)/util.tcl

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "ci_checks: FAIL $message"
}

# ==============================================================================
# Design and constraints
# ==============================================================================

set database $::env(RESULTS_DIR)/3_3_place_gp.odb
set sdc      $::env(PASUBIO_SDC)
if {![file exists $database]} {
    puts "ci_checks: FAIL $database is missing"
    exit 1
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# The project SDC is read again here, so that every object it names is looked
# up in the placed netlist
utl::redirectStringBegin
set sdc_error [catch {read_sdc $sdc} sdc_message]
set sdc_log [utl::redirectStringEnd]
puts $sdc_log
if {$sdc_error} {
    fail "reading $sdc stopped: $sdc_message"
}
foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|ERROR} $line]} {
        fail "constraint matches nothing: [string trim $line]"
    }
}

estimate_parasitics -placement

# The SI pin at the head of each chain sees only its scan_in port, which this
# mode leaves untimed, so those pins are the only unconstrained endpoints allowed
proc chain_head {pin_name} {
    if {![regexp {^(.*)/SI$} $pin_name -> inst_name]} { return 0 }
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} { return 0 }
    set net [[$inst findITerm SI] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[string match scan_in* [$bterm getName]]} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

utl::redirectStringBegin
check_setup -verbose
set setup_log [utl::redirectStringEnd]
puts $setup_log
set section ""
foreach line [split $setup_log "\n"] {
    if {[regexp {^Warning: (.*)} $line -> section]} {
        if {![string match "*unconstrained endpoints*" $section]} {
            fail "check_setup: $section"
        }
    } elseif {[string match "*unconstrained endpoints*" $section] && [regexp {^\s+(\S+)$} $line -> pin_name]} {
        if {![chain_head $pin_name]} {
            fail "unconstrained endpoint $pin_name"
        }
    }
}
if {[llength [sta::all_clocks]] != 2} {
    fail "expected the clocks clk and hclk, found [llength [sta::all_clocks]]"
}

# Slack for the record, not judged before the tree. Setup binds at the slow
# corner and hold at the fast one.
report_worst_slack -max -digits 1
report_tns         -max -digits 1
report_worst_slack -min -digits 1
report_tns         -min -digits 1

# ==============================================================================
# Macros
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 19} {
    fail "expected 19 macros, found [llength $macros]"
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}

# ==============================================================================
# Supplies
# ==============================================================================

# Every supply pin of every instance sits on a supply net of its own kind
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr loose] <= 10} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$loose > 10} {
    fail "[expr {$loose - 10}] more supply pins are unconnected"
}

# The cells are only globally placed. They are legalized in this session, and
# not saved, so that the grid check finds every cell on its rails.
detailed_placement

foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "supply net $name is missing"
        continue
    }
    set pins 0
    foreach bterm [$net getBTerms] { incr pins [llength [$bterm getBPins]] }
    if {$pins == 0} {
        fail "supply net $name has no block pins"
    }
    set report $::env(REPORTS_DIR)/ci_grid_$name.rpt
    file delete $report
    catch {check_power_grid -net $name -error_file $report}
    if {[file exists $report]} {
        set text [read [set channel [open $report]]]
        close $channel
        set found [regexp -all -inline {violation type: ([^\n]+)\n[^\n]*\n\s*bbox = ([^\n]+)} $text]
        foreach {- kind where} [lrange $found 0 29] {
            fail "$name: $kind at $where"
        }
        if {[llength $found] > 30} {
            fail "$name: [expr {[llength $found] / 3 - 10}] more grid violations in $report"
        }
    }
}

# ==============================================================================
# Verdict
# ==============================================================================

if {[llength $failures]} {
    puts "ci_checks: [llength $failures] failures"
    exit 1
}
puts "ci_checks: constraints, macros and supplies pass"
