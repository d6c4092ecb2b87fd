create_clock -name clk_root -period 888.889 [get_ports clk_root]
create_generated_clock -name clk_half -source [get_ports clk_root] -master_clock clk_root \
  -edges {1 2 5} [get_pins -hierarchical u_clocks*u_half_gate*/GCLK]
set_propagated_clock [all_clocks]
