# Barograph-ETG power and static drop with the memory BIST running
#
# An included file cannot override the workload of signoff/barograph.toml, so
# this configuration repeats only what the power and ir checks read, and it is
# run with --only power,ir. The bist run prints no window figures, so the
# whole run is the workload.
include = "signoff/barograph.limits.toml"
design = "design.json"
patience = 4

# -D final=PREFIX judges another database
[vars]
final = "build/flow/final/barograph_chip"

[files]
odb = "$final.odb"

# Cell and pad views by corner. The cells are the kit's released views
# (libs.ref, revision 0.1.4), which the flow reads too, in place of the older
# copy (revision 0.1.3) that would otherwise be taken.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# The bist mode's case analysis selects the macros' BIST ports, which carry
# this run's SRAM activity
[[mode]]
name = "bist"
sdc = ["flow/sdc/bist.sdc"]

[power]
workload = "test=bist"
mode = "bist"
