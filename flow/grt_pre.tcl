# ------------------------------------------------------------------------------
# grt_pre.tcl
# Ahead of global route and its timing repair
# ------------------------------------------------------------------------------

# Repair after global route works on the worst tenth of the failing endpoints
# only. At 100% it spent 20 minutes on 537 endpoints without moving the worst
# slack, and the extracted timing of the routed block is the one judged.
set ::env(TNS_END_PERCENT) 10
