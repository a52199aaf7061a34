include = "signoff/godavari.limits.toml"
name = "godavari_eco"
design = "build/eco/src/design.json"
# The kit's extra rules run on every sign-off: on this 6.6 mm2 die their longest part
# takes close to two hours on one core, and both levels run side by side.
patience = 5

# The changed RTL's synthesis, and the frozen layout after the ECO
[files]
synth = "build/eco/synth/godavari_chip.v"
def = "build/flow/results/final_eco/godavari_chip.def"
gds = "build/flow/results/final_eco/godavari_chip.gds"

# The frozen layout of the same commit is the start. Die, pads, pin order and
# every placed cell stay as they were.
[frozen]
start = "build/flow/results/final/godavari_chip.def"
keep = ["outline", "pins", "pin_order", "placement"]
except = ["spare_*"]
reason = "spare flops take the names of the new registers; the old clock gate enables of swap_ctrl, which the changed cones replace, stay in place without loads"

# Instances changed against the frozen layout
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 600

[[goal]]
figure = "nets_rerouted"

# Modes
[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/bist.sdc"]

# Corners, with the pad ring's views
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Image banks and frame buffers
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The layout's LEF files, the pad ring's among them
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# Scan chains reuse the branch 2 and 3 pins in test mode
[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
reason = "scan chains are stitched after placement and reach the pins only through the test-mode muxes"
stage = "layout"

[power]
workload = "test=workload"

# Every input enters through an input pad, driven from the board
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# Output pads against the board
[[timing.macro_pin]]
name = ["u_pad_trunk_txd_*/pad", "u_pad_trunk_tx_en/pad", "u_pad_branch*_txd_*/pad", "u_pad_branch*_tx_en/pad", "u_pad_sync_*/pad", "u_pad_led_link_*/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad", "u_pad_mdc/pad", "u_pad_mdio/pad"]
reason = "the output pads' Liberty limit of about 2 pF lies below the 10 pF board load that the specification sets, while their delay tables reach 15 pF (10 pF for mdio), which bounds the board load that the timing covers"

# Scan lockup latches between tree branches of large skew
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1, reset tied high) where a scan chain crosses between clock tree branches, inserted by the scan stitch"

# Clock domain crossings between ref_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core.core_busy", "u_core.ref_busy", "u_core.port_release",
        "u_core.u_*_fifo*.read_gray", "u_core.u_*_fifo*.write_gray",
        "u_core.u_*_fifo*.read_flush", "u_core.u_*_fifo*.write_flush",
        "u_core.u_*_fifo*.read_peer_held", "u_core.u_*_fifo*.write_peer_held",
        "u_core.u_dc_unit_*.u_write_queue.read_gray", "u_core.u_dc_unit_*.u_write_queue.write_gray",
        "u_core.u_dc_unit_*.u_write_queue.read_flush", "u_core.u_dc_unit_*.u_write_queue.write_flush",
        "u_core.u_dc_unit_*.u_write_queue.read_peer_held", "u_core.u_dc_unit_*.u_write_queue.write_peer_held",
        "u_core.u_dc_unit_*.rx_captured", "u_core.u_dc_unit_*.tx_captured",
        "u_core.u_dc_unit_*.trunk_captured", "u_core.u_dc_unit_*.sync_out"]
reason = "Gray pointers, flush and peer-held levels of the byte FIFOs, the clock wake levels, and the DC capture toggles and SYNC level, each single bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_trunk_rx_fifo.g_entry[*].word", "u_core.u_trunk_tx_fifo.g_entry[*].word",
        "u_core.u_branch_rx_fifo_*.g_entry[*].word", "u_core.u_branch_tx_fifo_*.g_entry[*].word",
        "u_core.u_dc_unit_*.u_write_queue.g_entry[*].word", "u_core.u_dc_unit_*.trunk_capture",
        "u_core.u_dc_unit_*.tx_capture", "u_core.u_dc_unit_*.rx_capture"]
reason = "FIFO words read only behind the synchronized Gray write pointer, and the 64-bit trunk, transmit and receive time captures, held in ref_clk and loaded into core_clk registers only after their synchronized toggles"

[[crossing]]
scheme = "reset"
from = ["reset_n"]
modes = ["func", "bist"]
reason = "reset_n is asserted asynchronously and released through one reset synchronizer a clock domain"

# Test mode
[[crossing]]
scheme = "other"
from = ["reset_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so reset_n reaches every register directly; the tester holds it steady through shift and capture"

[[crossing]]
scheme = "other"
from = ["branch2_rxd", "branch3_rxd"]
to = ["u_core.u_branch_port_2.rxd_pin", "u_core.u_branch_port_3.rxd_pin"]
modes = ["func", "bist"]
reason = "RMII inputs timed against ref_clk by their input delay; only their scan-in branch to the first flop of each chain carries a maximum delay, which makes the port look asynchronous"
