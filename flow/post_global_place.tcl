# After global placement: stitch the scan chains by location, then place the
# spare cells of the late change, which stay off the chains.
source $::env(DESIGN_DIR)/scan_stitch.tcl
source $::env(DESIGN_DIR)/spare_cells.tcl
