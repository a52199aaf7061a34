# Godavari-BRC layout settings, low-power revision
# The frozen chip's settings, with the revision's changes below each with its reason.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The tree builder spaces its own buffers: a fixed distance of 160 um put
# repeaters on short wires in the free-running top of the tree. The cells of
# the tree stop at the 8x drive, because 16x cells in delay and repeater places
# cost more internal power than their load needs. Together these cut about
# 1 mW of clock power at the clock tree stage on the frozen function.
export CTS_BUF_DISTANCE = off
export CTS_BUF_LIST = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8

# Repair after global routing
# The repair keeps 0.15 ns. It was raised from 0.05 ns for the window table's
# register-write path (reg_address to start_word), which the estimate at global
# routing reads far better than the sign-off does, so the routed repair below
# takes that path.
export SETUP_SLACK_MARGIN = 0.15

# Repair on the routed database
# The sign-off reads the slow corner with its own extraction and 11% more wire
# capacitance than the flow's. The window table's path read +0.45 ns in the
# flow and -0.030 ns at sign-off (run 24), so the repair keeps 0.5 ns in the
# flow's reading.
export ROUTED_SETUP_MARGIN = 0.5
