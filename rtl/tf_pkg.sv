// ============================================================================
// tf_pkg.sv : constants shared by the fitter units
// ============================================================================

package tf_pkg;

    localparam int FIT_COLUMNS   = 2;
    localparam int PARAM_LATENCY = 11;
    localparam int FIT_LATENCY   = 19;

endpackage
