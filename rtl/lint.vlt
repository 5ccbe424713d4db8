`verilator_config
// scan_in is read only once the chains are stitched in the layout
lint_off -rule UNUSEDSIGNAL -file "*/pasubio_tf.sv" -match "*scan_in*"
// the kit's cell models are read as they are
lint_off -file "*/asap7_seq_L.v"
