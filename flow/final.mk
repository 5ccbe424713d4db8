# ------------------------------------------------------------------------------
# final.mk
# ORFS settings for the final database, DEF and GDS
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/final_pre.tcl
