# ==============================================================================
# pasubio_tf.toml : sign-off configuration of the block
# ==============================================================================

include  = "signoff/pasubio_tf.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/pasubio_tf/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/pasubio_tf/base/6_final.odb"
gds   = "build/flow/results/asap7/pasubio_tf/base/6_final.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==============================================================================
# Macros
# ==============================================================================

# The kit's models OR a write into the old word, and fakeram7_64x256 has none.
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped after floorplan and stitched after global placement"
