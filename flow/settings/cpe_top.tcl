# PLATFORM
set top_module cpe_top
set cell_vts {R L SL}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set buffer_master BUFx4_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICGx1_ASAP7*}
set lane_master cpe_lane
set signal_layers {M1 M7}
set clock_wire_layer M7

# FLOORPLAN
set floorplan_style column
set core_utilization 0.55   ;# top cells over the area that the macros leave
set step_x 1.728            ;# sites, M5 and M7 tracks
set step_y 0.192            ;# M4 and M6 tracks
set port_strip 5.0
set lane_channel 10.0
set lane_channel_blockage 1   ;# soft blockages keep logic out of the channels
set spine_width 12.0
set logic_min_width 12.0
set fec_strip 6.0
set north_strip 24.0
set middle_height 120.0
set unit_regions {middle {u_tracker u_slip_detect} north {u_clocks}}
set pin_sides {left {rx_* dec_*} right {fec_*} top *}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set lane_orientation R0
set macro_orientation R0    ;# SRAM pins face west
set macro_halo 2.0
set tap_distance 25

# POWER
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.3}      ;# width spacing pitch offset
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 0.5 10.8 2.0}
# With M8 and M9 straps every 21.6 um, the drop rose from 0.1% in the west to 2.3% in the east,
# where the correctors, the lookback SRAMs and the FEC drivers draw most (cpe_top-route-7).
set strap_m8 {1.6 1.6 10.8 4.0}
set strap_m9 {1.6 1.6 10.8 4.0}
# The lookback SRAMs dropped 2.9% at their own supply pins with the core's M5 straps alone
# (cpe_top-route-6), the same fault as in the lane, and get the lane's straps over them.
set sram_strap_m5 {0.12 0.072 1.08 0.3}  ;# over the SRAMs only
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set supply_pin_layer M9

# SCAN
set scan_chains 9
set scan_groups {{clk_root clk_half clk_quarter} 8 clk_fabric 1}
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chain_ports {scan_in scan_out}
set scan_enable_port scan_en
set scan_enable_fanout 24
set lockup_latch_master DLLx1_ASAP7_75t_R   ;# open while its clock is low
set scan_end_lockup 0          ;# the chains end at the tester
set test_mode_port test_mode
set test_control_repair 1    ;# scan enable and test mode are repaired after the clock tree
set sync_first_stage first_stage
set sync_second_stage sync_out

# PLACE
set min_route_layer M2
set place_density 0.62
set place_seed 1
# The sign-off's setup slack came out 3.7 ps below the router's on cpe_top-route-8, and flat
# timing's 1.8 ps below the views' on cpe_top-route-10 (design plan, Budgets).
set setup_margin 5
set max_utilization 80
set max_wire_length 60
set clock_spine_m7_reserve 0.8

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
set spare_aim 18.5             ;# at global placement: one register ended 20.1 um away from 19.5
set spare_rounds 3
# Release 1.3 saturates each lane's slip count: a 16-bit all-ones detect and a gate on the
# increment, seven gates a counter with four of the four-input NORs, so two clusters a counter.
set spare_anchor {{^u_slip_detect\.slip_count\\?\[(\d+)\\?\]} 16}
set spare_anchor_groups 8
set spare_anchor_clusters 2

# CLOCK TREE
# The top's trees hang below a spine whose wires make it only 1.3 times slower at SS than at FF,
# while the lanes' own RVT trees are 1.8 times slower. SLVT trees below the taps (about 1.4)
# keep the top's registers later at FF against the lanes, which the inputs into the lanes need
# for hold (cpe_top-cts-1, cpe_top-route-4).
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 40
set clock_cluster_size 24
set sram_clock_pins {wclk rclk}
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set sram_buffer_offset 3.0
set sram_clock_lead 50.0    ;# SRAMs clocked ahead of their registers, in ps
# The views time the inputs into the lanes from the top's own mean clock arrival, flat timing
# from the mean over the lanes' registers too: its hold at FF came out 9 ps below the views'
# on cpe_top-route-10 (design plan, Budgets). The guard band is kept only where setup allows:
# taken from setup as well, it cost the inputs into lanes 6 and 7 their setup at SS, while
# flat timing needs it on lanes 2 and 3, which the spine reaches last.
set hold_margin 10
set hold_takes_setup 0

# CLOCK SPINE
set spine_clocks {clk_root clk_half clk_quarter}
set spine_trunk_x {2.4 5.4 8.4}    ;# trunk of each spine clock, east of the lane column, in um
set spine_head_depth 3.0           ;# trunk heads below the north edge
set spine_tap_x 1.0                ;# lane taps east of the lane column
set spine_buffer BUFx16f_ASAP7_75t_L
set spine_repeat 160.0             ;# longest trunk wire between two buffers, in um
set spine_delay_buffer BUFx4_ASAP7_75t_SL
# The root trunk's head delay sets the offset between clk_root and clk_half at every lane pin. With
# two BUFx4 (23 ps each at SS) clk_root came 15 ps after clk_half once routed (cpe_top-route-9).
set spine_head_delay_buffer BUFx6f_ASAP7_75t_SL
set spine_gate_master ICGx5_ASAP7_75t_L
set spine_gate_reach 60.0         ;# registers farther from their gate's others get a copy of it
set spine_clock_layers M6-M7
# Each lane's clk_half comes from a copy of the divider gate at the lane's clk_root tap, so that
# both pins share the root trunk down to the tap. On separate trunks the 5% derates took about
# 42 ps of the 55 ps pin-arrival budget at SS before any mismatch (release run 4: 51.9 ps).
set spine_tap_gates {clk_half}
# The routed branches differ by up to 15 ps where the placement estimate saw one (cpe_top-route-12):
# the ECO stage delays each lane's clk_half pin where it comes more than the threshold, in ps,
# before clk_root, with the buffer of the list that leaves the smallest difference. An early
# clk_root is left, since the lane's ports are timed on it (cpe_top-route-16).
set spine_trim_clocks {clk_root clk_half}
set spine_trim_threshold 5.0
set spine_trim_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L
  BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}

# ROUTE
# The repair on extracted wires ran 44 rounds in 40 minutes without keeping one, most of them
# rerouting through the crowded channel between lanes 2 and 3 (cpe_top-route-1).
set route_setup_floor -50   ;# ps on global routes, below which detailed routing is not started
set repair_route_seconds 900
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ECO
# The sign-off reads some paths slower than the router: the inputs into lane 6 by 5.5 ps on
# cpe_top-route-17, and a slip corrector's pilot symbols into the slip detector by 12.7 ps on
# cpe_top-route-28 (-2.7 ps against the router's +10.0). So the threshold-voltage swaps take
# every path within 20 ps at SS, each kept only where its endpoint keeps the hold margin at FF.
set eco_setup_margin 20.0
