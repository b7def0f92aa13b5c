# Barograph-ETG sign-off, one flat level with its pad ring
include = "signoff/barograph.limits.toml"
design = "design.json"
patience = 4

# -D final=PREFIX judges another final database and GDS
[vars]
final = "build/flow/final/barograph_chip"

[files]
synth = "build/flow/synth/barograph_chip.v"
odb = "$final.odb"
gds = "$final.gds"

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

# Scan: the tester drives the scan inputs in the middle of the cycle, 40 to
# 50% of the period after the rising CLK edge, holds RST_N high, and strobes
# the scan outputs against CLK (shift at 40 ns, capture at 10 ns). In capture
# the event outputs keep their forwarded clocks and functional budgets.
[[timing.port]]
name = ["MOSI", "CS_N", "SCLK", "START"]
modes = ["shift"]
input_ns = [16.0, 20.0]

[[timing.port]]
name = ["MOSI", "CS_N", "SCLK", "START"]
modes = ["capture"]
input_ns = [4.0, 5.0]

[[timing.port]]
name = ["RST_N"]
modes = ["shift", "capture"]
input_ns = [1.0, 6.0]

[[timing.port]]
name = ["MISO", "ERROR", "P*_CODE*", "P*_FINE*"]
modes = ["shift"]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["MISO", "ERROR"]
modes = ["capture"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["P*_CODE*", "P*_FINE*"]
modes = ["capture"]
output_ns = [-0.5, 4.5]

# Power: the bench's full-load run, over the window in which every pin plays
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Scan, stitched after global placement. The chains enter on functional input
# pads and leave through the test muxes, which the RTL already holds, so the
# functional mode compares with both test controls held low.
[[inserted]]
hold = { TEST_MODE = 0, SCAN_EN = 0 }
ports = ["MOSI", "CS_N", "SCLK", "START"]
stage = "layout"
reason = "scan chains are stitched after global placement, from the four scan-in pads through test_mux to the scan-out pads"

# Lockup latches where a chain passes from the SPI clock to CLK
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the SPI clock domain and CLK in the scan chains, open while their launching clock is low"

# Crossings between CLK and SCLK, which the specification's Register and SRAM
# access section describes
[[crossing]]
scheme = "synchroniser"
from = ["u_core.req_toggle", "u_core.u_spi_bridge.rsp_toggle"]
reason = "the request toggle crosses into CLK and the response toggle into SCLK, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_core.bus_addr", "u_core.bus_write", "u_core.bus_wdata"]
reason = "the held request word is stable for at least 24 SCLK cycles after its toggle, and chip_regs takes it only in the cycle that the synchronized request toggle marks"

[[crossing]]
scheme = "qualified"
from = ["u_core.bus_rdata"]
reason = "the read word is held in chip_regs until the next access, and the SPI side loads it at edge 32 only once the synchronized response toggle has come back"

[[crossing]]
scheme = "reset"
from = ["u_core.core_rst_n"]
reason = "the core reset clears the response synchronizer in the SCLK domain, and reaches nothing else there"

# Asynchronous inputs
[[crossing]]
scheme = "other"
from = ["RST_N"]
modes = ["func", "bist"]
reason = "the SPI logic takes RST_N straight from its pad, because no frame may start within 40 ns of the release and SCLK is idle then. The release is bounded to 20 ns into SCLK"

[[crossing]]
scheme = "other"
from = ["CS_N"]
modes = ["func", "bist"]
reason = "CS_N high clears the SPI frame state asynchronously. It changes only after a falling SCLK edge, and the frame restarts on the next rising edge"

[[crossing]]
scheme = "other"
from = ["CS_N"]
modes = ["shift", "capture"]
reason = "in the test modes CS_N carries scan data, and TEST_MODE holds the frame reset off"
