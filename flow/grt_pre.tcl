# ------------------------------------------------------------------------------
# grt_pre.tcl
# Ahead of global route and its timing repair
# ------------------------------------------------------------------------------

# Setup repair after global route is bounded. Unbounded, it took the worst
# slack from -71.5 ps to -24.4 ps within 460 iterations and then stalled on one
# time-fit multiplier endpoint for over 700 more, both with every failing
# endpoint and with the worst tenth. The extracted slack of the routed block
# came out about 20 ps better than this stage's estimate, and hold about
# 12 ps worse, so hold is repaired with GRT_HOLD_MARGIN (route.mk).
proc ::repair_timing_helper {args} {
    log_cmd repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 500 -verbose
    log_cmd repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose
}

# Design repair after global route keeps slew GRT_SLEW_MARGIN percent under
# the limit (route.mk), wider than the tree stage's SLEW_MARGIN: on R11 one
# long net along the bottom row read 17% more slew extracted than this
# stage's estimate and missed the limit by 18.5 ps at SS
proc ::repair_design_helper {} {
    log_cmd repair_design -verbose -slew_margin $::env(GRT_SLEW_MARGIN)
}
