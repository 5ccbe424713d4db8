// Pasubio-TF RTL, in compile order
rtl/tf_pkg.sv
rtl/tf_mul.sv
rtl/tf_sync.sv
rtl/tf_reset_sync.sv
rtl/tf_clock_gate.sv
rtl/tf_sram_256x32.sv
rtl/tf_sram_256x64.sv
rtl/tf_sram_64x256.sv
rtl/tf_ingress.sv
rtl/tf_preest.sv
rtl/tf_transform.sv
rtl/tf_fit_column.sv
rtl/tf_fit_array.sv
rtl/tf_time_lane.sv
rtl/tf_time_fit.sv
rtl/tf_selector.sv
rtl/tf_ahb_slave.sv
rtl/tf_bridge.sv
rtl/tf_regs.sv
rtl/pasubio_tf.sv
