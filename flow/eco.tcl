# ------------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed block from extracted parasitics
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_routed.odb 5_0_routed.sdc

# A fresh session holds no global routes, and the resizer's edits need them,
# so the guides are made anew for the whole block first
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -verbose

# Port budgets follow the built tree
set ::clock_tree_built 1
source $::env(PASUBIO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# ==============================================================================
# Extraction
# ==============================================================================

define_process_corner -ext_model_index 0 X

proc eco_extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}

eco_extract 5_0_routed
report_worst_slack -max
report_worst_slack -min
report_tns

# ==============================================================================
# Repair
# ==============================================================================

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair against the extracted parasitics; nets that the repair changes are
# estimated from their global routes
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# only new and resized cells move
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $before [$inst getName]] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# wires of every net on a new, moved or resized cell are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
            [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# ==============================================================================
# Route and fill
# ==============================================================================

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
    error "eco: unrouted nets after the ECO"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

eco_extract 5_route
report_worst_slack -max
report_worst_slack -min
report_tns
