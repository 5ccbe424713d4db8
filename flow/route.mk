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

# Hold margin of the repair after global route. On the 200 worst hold
# endpoints of R08 at FF, this stage's estimate read 12.5 ps (sigma 2.3 ps)
# more slack than the extraction, and 10 ps left 72 endpoints failing by up
# to 9.0 ps. 20 ps put about 11,800 endpoints, most of them shift paths, in
# reach of the repair. The timing ECO on the routed block takes the rest.
export GRT_HOLD_MARGIN = 15

# Slew margin of the design repair after global route, in percent of the
# limit (grt_pre.tcl). R11's net25622 read 17% more slew extracted than
# this stage estimated, and the tree stage's 10% let it through at 338.5 ps
# against 320 ps; 20% leaves room for that gap.
export GRT_SLEW_MARGIN = 20
