# Flow settings of loddon_tbb_dual, two butterflies: outline, band heights, clock tree and
# spare flip-flops. flow/settings.tcl sources this file, named by DESIGN_SETTINGS.

# Floorplan
# The first placement held 0.565 mm2 of cells, 0.052 of taps and 1.523 of SRAMs, 2.139 mm2,
# which at 45% utilization needs a core of 4.754 mm2. At 3:2 that is 2,670 x 1,780 um, taken
# as 5,804 sites of 0.46 um by 654 rows of 2.72 um. The outline is fixed from here on.
set core_width 2669.84
set core_height 1778.88
set core_margin_x 10.12
set core_margin_y 10.88
set utilization_target 45.0
set utilization_tolerance 3.0

# Band heights below and between the macro rows (um), south and middle (flow/settings.tcl, Macro rows)
set south_band 640.0
set middle_band 250.0

# Clock tree (flow/settings.tcl, Clock tree, gives the root and the kind of buffer)
set tree_levels {trunk 2 tap 1 branch 1 leaf 1}

# Buffers per place. Each place gets this many clkbuf_16 side by side, and each drives its
# own share of the place's sinks. With one trunk buffer for half the die, the routed trunk
# net reached 350 fF and its stage 0.83 ns at ss. At auto a place gets one buffer for about
# tree_beside_fanout of its leaves, at most tree_beside_max.
set tree_drivers {trunk 2 branch auto}
set tree_beside_fanout 5
set tree_beside_max 8

# Leaves are halved while they hold over tree_leaf_sinks sinks or an estimated
# tree_leaf_load fF, which sparse flops reach first. At 30 sinks and 60 fF release 1.2 had
# 659 leaves, whose clkbuf_16 inputs made the branch nets 400 fF and the leaves half the
# tree's power. At 40 and 100 the leaves are about 400 and the clock-pin slew stays under
# 135 ps at tt. A leaf of at most tree_leaf_small_load fF gets the second of tree_leaf_sizes.
set tree_leaf_sinks 40
set tree_leaf_load 100
set tree_leaf_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
set tree_leaf_small_load 40
# Leaves whose sinks lie on both sides of a macro are halved
set tree_leaf_split_at_macros 1

# Clock gates on clk_core, the RTL's clock_gate wrappers, found by instance pattern. Each
# is a node of the tree in place of a tree_gate_level buffer, among its own sinks, with
# tree_gate_levels below it. Its clkbuf_16 sit beside it, so that it sees a short, light
# net, because an sdlclkp_4 is 0.1 ns slower than a clkbuf_16 at 10 fF but 0.4 ns slower
# at 150 fF. A gate whose sinks surround a tree_gate_early_level place sits at that place
# instead, in place of a buffer of that level. The large acquisition gates and the phase
# detector's get their clock 0.65 ns earlier there, which pays for the gate.
set tree_gate_cells {u_*/u_*_gate/u_gate}
# The SRAM port gates drive one macro clock pin each and take the place of that pin's leaf,
# beside the pin in the band that it faces, so no other sink's path changes
set tree_leaf_gate_cells {u_*/u_port?_gate/u_gate}
set tree_gate_level tap
set tree_gate_levels {branch 1 leaf 1}
set tree_gate_early_level trunk
# Gates that hang at a trunk place wherever their sinks lie. On a trunk net the second
# butterfly's gates took their clock 0.76 ns later than their twins. The settings, comb and
# telemetry gates were then the latest, and here the trial's insertion fell from 3.436 to
# 3.293 ns; with every gate here it was 3.346 ns.
set tree_gate_early_cells {*/g_second/u_second_*_gate/u_gate u_config_regs/u_settings_gate/u_gate
    u_front_end/u_comb_gate/u_gate u_config_regs/u_telemetry_gate/u_gate}

# Balance. Every leaf whose latest sink at ss leads the tree's latest by more than
# tree_pad_skew steps down one of tree_leaf_sizes while its load is within that size's
# tree_leaf_size_loads (fF, for 150 ps at tt), and otherwise gets one tree_pad_buffer in
# front, up to tree_pad_rounds times. A clkbuf_4 driving one leaf input adds about 0.29 ns
# at ss. The trial's placement estimate undercounts the long branch nets below the gates at
# the trunk places: at a threshold of 0.30 ns the layout of release 2.3's RTL padded 547
# leaves, and a transform leaf behind a pad on a 1.6 mm branch net came out at 3.592 ns of
# insertion, over the 3.5 ns limit. At 0.35 ns there are 434 pads, with 3.453 ns of insertion
# and 0.376 ns of skew at ss (runs/clock_tree_2.3.rst).
set tree_pad_skew 0.35
set tree_pad_rounds 5
set tree_leaf_size_loads {1e9 60 30}
set tree_pad_buffer sky130_fd_sc_hd__clkbuf_4


# Spare flip-flops hang on leaves of the gates that are shut in tracking, or else of the loop's
# gates (clock tree trial)
set spare_flop_master sky130_fd_sc_hd__dfxtp_1
set spare_flop_gates {u_acq_sequencer/u_acquire_gate/u_gate u_acq_capture/u_capture_gate/u_gate
    u_dechirp/u_dechirp_gate/u_gate u_fft_engine/u_transform_gate/u_gate u_peak_search/u_peak_gate/u_gate
    u_config_regs/u_settings_gate/u_gate u_config_regs/u_telemetry_gate/u_gate
    u_fft_engine/g_second/u_second_transform_gate/u_gate u_peak_search/g_second/u_second_peak_gate/u_gate}
set spare_flop_fallback_gates {u_front_end/u_comb_gate/u_gate u_carrier_nco/u_nco_gate/u_gate
    u_phase_detector/u_cordic_gate/u_gate u_loop_filter/u_filter_gate/u_gate u_turnaround/u_product_gate/u_gate}
set spare_flop_margin 0.2
set spare_flop_reach 120.0
set spare_flop_per_leaf 2
set spare_flop_pin_load 1.7

# Repair margins (flow/settings.tcl, Clock tree and repair). Against the extracted layout the
# routed estimate reads setup about 0.45 ns low: at 0.05 the 2.1 layout came out at +0.885 ns
# setup in wide at ss, short of the +1.0 ns goal. At 0.30 it is +1.06 ns; at 0.60 it was
# +1.77 ns, with 3.494 ns of insertion, 6 ps inside the limit. The estimate also reads hold
# about 0.09 ns high: at a hold margin of 0.10 (release 2.1) a ring input held +0.011 ns in
# shift at ff at sign-off, under the +0.05 ns goal. At 0.15, as on loddon_tbb, sign-off's
# slack check read +0.139 ns and setup +1.357 ns, with the tree's skew at ss 0.461 ns against
# 0.451 and the cells' power in tracking unchanged (runs/clock_tree_2.1.rst).
set setup_margin 0.30
set hold_margin 0.15
