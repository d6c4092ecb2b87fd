# PLATFORM
set top_module cpe_lane
set cell_vts {R L SL}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set buffer_master BUFx4_ASAP7_75t_R
# The DC clock gates take 50 ps of enable setup at SS against 30 for ICGx5, and the lane's half
# gate sits at the head of its tree, where the root-to-half enable has least time.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICGx1_ASAP7* ICGx*DC_ASAP7*}
set signal_layers {M1 M6}
set clock_wire_layer M5

# FLOORPLAN
set floorplan_style pair
# The core is sized below 54% so that the lane lands there once placed and routed. In
# cpe_lane-route-1 scan, placement repair, the tree and hold buffers grew the synthesized cells
# (81% of cells, taps and SRAMs) by 11.4% to placement and 14.5% to routing, 4.9 and 6.3 points
# of the core. Centred on both, 54% / (1 + 0.81 x 0.13) = 48.9%. The width is then rounded up
# to a whole site step, which takes 0 to 1 point off every figure, so half a step is added back.
set core_utilization 0.494
# The lane keeps a fixed outline at both grades. Synthesis at 1.2 GHz maps 6% more cell area
# (2,464 against 2,323 um2), which the utilization would have taken to 100.2 x 60.5 um, over the
# 6,000 um2 goal (cpe_lane-route-6). Release 1.0's 95.04 um width grew by one step for the
# spares, which would have placed the lane above 56%.
set die_outline {96.768 60.48}
set aspect_max 2.0          ;# width over height
set step_x 1.728            ;# sites, M5 and M7 tracks
set step_y 8.64             ;# rows, M4 and M6 tracks
set pin_sides {left {rx_* dec_*} right *}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set macro_orientation MY    ;# pins face east
set macro_halo 2.0
set macro_gap_min 4.0       ;# between the two SRAMs, for the M4 pin escapes
set tap_distance 25

# POWER
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.3}      ;# width spacing pitch offset
set strap_m6 {0.288 0.096 5.4 0.513}
set sram_strap_m5 {0.12 0.072 1.08 0.3}  ;# over the SRAMs only
set supply_pin_layer M6

# SCAN
set scan_chains 4
set scan_groups {{clk_root clk_half} 4}
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chain_ports {scan_in scan_out}
set scan_enable_port scan_en
set scan_enable_fanout 24
set lockup_latch_master DLLx1_ASAP7_75t_R   ;# open while its clock is low
set scan_end_lockup 1          ;# the level above may follow a chain with any clock
set sync_first_stage first_stage
set sync_second_stage sync_out

# PLACE
set min_route_layer M2
set place_density 0.62
set place_seed 1
set setup_margin 0
set max_utilization 80
set max_wire_length 60

# SPARES
# About 1.5% of the final cells: the level grows by about 8% from global placement to routing.
# Sixteen cells with the tie. The flops give only QN, so an AND of register bits is a NOR of
# their outputs, and each cluster has two four-input NORs, which the kit has only in xp sizes.
set spare_cells {INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AND2x2_ASAP7_75t_R NAND3x1_ASAP7_75t_R NOR3x1_ASAP7_75t_R NAND4xp75_ASAP7_75t_R
  NOR4xp75_ASAP7_75t_R NOR4xp75_ASAP7_75t_R XOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
  OAI22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_cluster_width 4.32   ;# um, rows of a cluster
set spare_grid 1.08            ;# um between candidate points
set spare_share 0.016
set spare_reach 20.0           ;# um from any register to its nearest cluster
set spare_rounds 3

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_max_skew 40
set clock_cluster_size 24
set sram_clock_pins {wclk rclk}
set sram_clock_buffer BUFx12f_ASAP7_75t_R
set sram_buffer_offset 3.0   ;# from the clock pins into the core, in um
# The SRAM read path needs about 50 ps of lead at SS. It is set after the tree with placement
# estimates, within 2 ps, and the routed wires take about 10 ps of it: 50.1 ps at the tree came
# out 40.1 ps routed (cpe_lane-route-17).
set sram_lead {clk_root 60.0 2.0}   ;# clock, target and tolerance in ps
set sram_lead_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L
  BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
# The smallest delay cell steps the lead by about 9 ps, so the SRAM's own clock buffer is then
# sized for the last few ps.
set sram_lead_buffers {BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set hold_margin 10
# Shift-mode hold at FF kept only 0.3 ps on cfg_lane_enable when repaired in functional mode alone
# (release run 4), so the repair sees the shift-mode constraints as well.
set repair_modes {shift}
# WEST WINDOW
# At 1.2 GHz the rx_ inputs' window between setup at SS and hold at FF is the design's
# narrowest, in flat timing most of all. Each input crossed a port buffer and two RVT hold
# buffers, which cost 2.45 ps at SS for each ps of hold at FF (cpe_lane-route-9, rx_tone[2]:
# 112 ps against 45 ps); SLVT buffers cost about 2.05. The SLVT scan flop gave that input
# 6.4 ps more setup and 0.4 ps more hold than the RVT one. Both together took flat timing of
# the top from -0.6 to +4.4 ps of hold at FF (cpe_lane-route-14, cpe_top-route-21).
set window_ports {rx_*}
set window_vt SL
set hold_buffer_vt SL
set balance_clocks {clk_root clk_half}   ;# clk_half waits at its pin for clk_root's depth
set balance_buffer BUFx4_ASAP7_75t_R

# ROUTE
set route_setup_floor -30   ;# ps on global routes, below which detailed routing is not started
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
