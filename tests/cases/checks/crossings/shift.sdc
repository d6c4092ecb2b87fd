create_clock -name clk_root -period 5000 [get_ports clk_root]
set_case_analysis 1 [get_ports test_mode]
set_propagated_clock [all_clocks]
