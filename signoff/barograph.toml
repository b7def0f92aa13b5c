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
