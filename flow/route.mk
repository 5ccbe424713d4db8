# ------------------------------------------------------------------------------
# route.mk
# ORFS settings for global route, detailed route and the final stage. Kept
# apart from config.mk so that a change here reruns the flow from routing.
# ------------------------------------------------------------------------------

# Antenna repair after global route, before the detailed router
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The kit ships no GDS for the fakeram macros: the merge keeps their
# abstracts' place empty instead of stopping
export GDS_ALLOW_EMPTY = fake.*

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/grt_pre.tcl
