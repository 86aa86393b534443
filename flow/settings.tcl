# Physical flow settings, by stage

# Kit
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set power_net VPWR
set ground_net VGND
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
# and2_0 beside some neighbours breaks the kit's npc.2 rule, so repair never picks it
set dont_use {
    sky130_fd_sc_hd__and2_0
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s*
}

# Routing layers
set signal_layers {met1 met4}
set clock_layers {met3 met4}
set grid_layers {met1 met4 met5}


# Cells that no step may resize or replace: the glitch-free mux, whose NAND
# drives are matched, and the test muxes of the other clocks. Instance patterns
# here and below put / between levels, whichever separator synthesis used.
set fixed_cells {u_clock_gen/*mux*/*}

# Macro rows, listed west to east
# The upper row is flipped (MX) and the lower row unflipped (R0), so that port 1
# of every macro faces the middle band. Each lower macro is centred under the
# upper macro in the same place of lower_row_under.
set upper_row {u_capture0 u_capture1 u_bank2 u_bank3}
set lower_row {u_twiddle u_bank0 u_bank1}
set lower_row_under {u_capture1 u_bank2 u_bank3}
set port1_pins {addr1* dout1* clk1 csb1}
set macro_edge_gap 40.0
set macro_channel 60.0
set macro_halo 10.0
set soft_channel_max 150.0

# SRAM top edges sit 0.8 um above a multiple of 6.9 um, where their pins route.
set sram_top_pitch 6.9
set sram_top_offset 0.8

# Pins, as {side first_position pitch patterns}, positions in um along the edge
# from its south or west end
set pin_groups {
    clocks  {south   24.0  8.0 {clk_hi clk_lo test_clk clk_adc clk_dac clk_ring clk_core_mon}}
    resets  {south   88.0  8.0 {rst_core_n rst_adc_n rst_dac_n rst_ring_n}}
    test    {south  128.0  8.0 {test_mode scan_en scan_in* scan_out*}}
    ring    {south 1230.0 10.0 {ring_in_sof ring_in_valid ring_in_data* ring_out_sof ring_out_valid ring_out_data*}}
    adc     {west   120.0 16.0 {adc_valid adc_i* adc_q*}}
    downlink {east  120.0 16.0 {dl_valid dl_cos* dl_sin*}}
}
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Power grid
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_pitch 27.2
set met5_offset 13.6

# Taps
set tap_distance 14.0

# Scan
set scan_chains 8
set scan_balance 0.02

# Plain flops and their scan twins
set scan_pairs {
    sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
    sky130_fd_sc_hd__dfxbp sky130_fd_sc_hd__sdfxbp
    sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
    sky130_fd_sc_hd__dfrbp sky130_fd_sc_hd__sdfrbp
    sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
    sky130_fd_sc_hd__dfsbp sky130_fd_sc_hd__sdfsbp
    sky130_fd_sc_hd__dfrtn sky130_fd_sc_hd__sdfrtn
    sky130_fd_sc_hd__dfbbp sky130_fd_sc_hd__sdfbbp
    sky130_fd_sc_hd__dfbbn sky130_fd_sc_hd__sdfbbn
    sky130_fd_sc_hd__edfxtp sky130_fd_sc_hd__sedfxtp
}

# Lockup latches, for rising and for falling launch
set lockup_master sky130_fd_sc_hd__dlxtn_1
set lockup_master_high sky130_fd_sc_hd__dlxtp_1

# Scan ports
set scan_enable_port scan_en
set scan_enable_buffer sky130_fd_sc_hd__buf_8
set scan_out_gate sky130_fd_sc_hd__and2_1
set scan_in_port scan_in
set scan_in_delay sky130_fd_sc_hd__clkbuf_1
set scan_in_delay_stages 4
set scan_out_port scan_out

# Flops kept off the chains: the clock generator, both stages of every reset
# synchronizer, the first stage of every data synchronizer and the spare flops, whose
# clocks and inputs an ECO rewires. No chain may end on any synchronizer stage.
set scan_exclude {u_clock_gen/* u_rst_*/* */u_rst_*/* *u_sync*/stage1* spare_*}
set synchronizer_flops {*u_sync*/stage*}

# Spare cells
# A group of ten cells (96 um2) goes at every point of a square grid over the core, and more
# groups go where row area is still farther than spare_reach from every group centre, along
# the core edge and beside macros. A pitch of 150 um puts open row area within 106 um of a
# centre, so an ECO wire stays short. The lower row holds the tie cell in its middle with a
# free site on each side, for npc.2. The upper row's flop gets its clock at the tree trial.
set spare_pitch 150.0
set spare_reach 110.0
set spare_sample_step 20.0
set spare_macro_clearance 20.0
set spare_clock_clearance 20.0
set spare_tie_master sky130_fd_sc_hd__conb_1
set spare_lower_row {
    nand_a sky130_fd_sc_hd__nand2_2  nand_b sky130_fd_sc_hd__nand2_2  inv_a sky130_fd_sc_hd__inv_2
    tie sky130_fd_sc_hd__conb_1
    inv_b sky130_fd_sc_hd__inv_2  nor_a sky130_fd_sc_hd__nor2_2  nor_b sky130_fd_sc_hd__nor2_2
}
set spare_upper_row {
    mux sky130_fd_sc_hd__mux2_2  buf sky130_fd_sc_hd__buf_4  flop sky130_fd_sc_hd__dfxtp_1
}

# Global placement
set place_density 0.55
set place_pad 1

# Clock tree
# clk_core leaves the NAND3 at the measuring point through one clkbuf_16, the root,
# placed a few microns from it. Below the root, each level of clkbuf_16 splits its
# parent's sinks in the given number of parts (powers of two) by repeated halving
# across the longer side, where the estimated loads of the halves (Liberty pin loads
# and tree_wire_cap fF/um of wire) come closest. The other clocks' trees are left to
# the tree builder.
set core_clock_driver u_clock_gen/*/u_nand_out
set core_clock_keep {*u_monitor}
set clock_buffer sky130_fd_sc_hd__clkbuf_16

set tree_wire_cap 0.17
set tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set tree_cluster_size 24
set tree_cluster_diameter 120
set tree_max_insertion 3.5
set tree_max_skew 0.6

# Clock generator cells beside the clock pins, lower left corners in um, clear of the
# taps. The legs abut u_nand_out (hi to the west, lo below, test above). The root and
# u_monitor sit 5 and 30 um east of it, which puts the 20 to 40 um of wire on clk_core
# that the mux's rise and fall balance needs, and u_monitor_out about 45 um of wire from
# the clk_core_mon pin (5 to 10 fF). u_monitor_out (inv_12) ends short of the tap at 79.12 um.
# hi_enable ends at the tap at 37.72 um even as a dfxtp_2, which placement repair made of it in 1.2.
set clock_gen_places {
    */u_nand_out    {44.62 19.04}
    */u_nand_hi     {38.18 19.04}
    */u_nand_lo     {44.62 16.32}
    */u_nand_test   {44.62 21.76}
    */u_monitor     {82.80 16.32}
    */u_monitor_out {73.14 43.52}
    u_clock_gen/hi_sync*   {22.08 19.04}
    u_clock_gen/hi_enable* {29.44 19.04}
    u_clock_gen/lo_enable* {38.18 13.60}
    u_clock_gen/lo_sync*   {45.54 13.60}
    */u_mux_adc/*   {42.32 10.88}
    */u_mux_dac/*   {52.44 10.88}
    */u_mux_ring/*  {59.80 10.88}
}
set clock_leg_load_places {
    */u_nand_hi {20.24 21.76}
    */u_nand_lo {33.58 13.60}
}
set core_clock_root_place {55.66 19.04}
set test_muxes {*/u_mux_adc/* */u_mux_dac/* */u_mux_ring/*}
set test_clock_buffer sky130_fd_sc_hd__clkbuf_2
set test_clock_buffer_place {47.84 10.88}

# Clock tree and repair
# The functional modes come first, the first of them is the main one.
set timing_modes {wide cruise shift}
set functional_modes {wide cruise}
set setup_margin 0.05
set hold_margin 0.10
set lockup_cells scan_lockup_*

# Routing
set route_layer_adjustments {met1 0.20 met2 0.10 met3 0.0 met4 0.0}
set diode_master sky130_fd_sc_hd__diode_2
set antenna_margin 30
set route_threads 8
set cap_margin 10
set port_repair_buffer sky130_fd_sc_hd__buf_2

# Finishing
set filler_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# The design's own settings: outline, band heights, clock tree and spare flip-flops
if {![info exists ::env(DESIGN_SETTINGS)]} {
    error "settings: DESIGN_SETTINGS names no design's settings file"
}
source $::env(DESIGN_SETTINGS)
