# ------------------------------------------------------------------------------
# global_place_post.tcl
# Scan stitch and supply connection after global placement
# ------------------------------------------------------------------------------

source [file join $::env(PROJECT_FLOW) scan_stitch.tcl]

# Buffers that timing-driven placement added are not on the supply nets yet
global_connect
