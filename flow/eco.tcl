# ------------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed block from extracted parasitics
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_routed.odb 5_0_routed.sdc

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
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

eco_extract 5_0_routed

# ==============================================================================
# Global routes
# ==============================================================================

# The resizer estimates the nets it edits from their global routes, and a
# fresh session on a routed block has none it can use (RSZ-0074, and a crash
# in the router's callback on the first cell swap). The signal wires go, the
# block is routed globally afresh, and the detailed router routes it again
# below.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -verbose

# ==============================================================================
# Repair
# ==============================================================================

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# On R08 the repair saw wire-load estimates here (EST-0027) rather than the
# extracted parasitics, and the detailed placement below stopped in the
# global router's callback (signal 11), so the stage is not in use yet.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_iterations 1000 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# only new and resized cells move
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# ==============================================================================
# Route and fill
# ==============================================================================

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
