# Barograph-ETG sign-off, one flat level with its pad ring
include = "signoff/barograph.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/barograph_chip.v"
odb = "build/flow/final/barograph_chip.odb"
gds = "build/flow/final/barograph_chip.gds"

# Pad cells by corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

# The board's 5 pF lies above the output pads' Liberty capacitance limit,
# though their delay tables reach well past it
[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "the pads drive the card's 5 pF load, above their Liberty limit and inside their delay tables"

# Port budgets in the modes that the specification's limits leave open. In
# bist the chip is functional with the BIST running, so it keeps the func
# budgets of START and the event outputs.
[[timing.port]]
name = ["START"]
modes = ["bist"]
input_ns = [2.0, 12.0]

[[timing.port]]
name = ["P*_CODE*", "P*_FINE*"]
modes = ["bist"]
output_ns = [-0.5, 4.5]

# Scan: the tester drives scan-in and reset from CLK and strobes scan-out
# against it, at 40 ns in shift and 10 ns in capture
[[timing.port]]
name = ["MOSI", "CS_N", "SCLK", "START"]
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = ["MOSI", "CS_N", "SCLK", "START"]
modes = ["capture"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["RST_N"]
modes = ["shift", "capture"]
input_ns = [1.0, 6.0]

[[timing.port]]
name = ["MISO", "ERROR", "P*_CODE*", "P*_FINE*"]
modes = ["shift"]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["MISO", "ERROR", "P*_CODE*", "P*_FINE*"]
modes = ["capture"]
output_ns = [0.0, 3.0]
