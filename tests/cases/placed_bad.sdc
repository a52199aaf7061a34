# Functional clocks without the interface constraints

create_clock -name core_clk -period 8.5106 [get_ports core_clk]
create_clock -name ref_clk -period 20.0 [get_ports ref_clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Constrain a port that the chip does not have
set_input_delay -clock ref_clk -max 14.0 [get_ports trunk_rxd_spare]
