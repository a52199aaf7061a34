include = "signoff/godavari.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/godavari_chip.v"
def = "build/flow/results/final/godavari_chip.def"
gds = "build/flow/results/final/godavari_chip.gds"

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
reason = "the output pads' Liberty limit of about 2 pF lies below the 10 pF board load that the specification sets, while their delay tables reach 30 pF"

# The die is over 6 mm2, where the extra rules alone take over an hour on one core.
[decks]
extra_rules = false
