Power of release 1.1 by activity
================================

Release 1.1 had its power measured once, on the workload run in wide. Before any RTL change
for release 1.2 we measured it in the three activities that matter to the chip, with
sign-off's own power and IR checks on the 1.1 routed layout (the sign-off build of 845c8cf,
final DEF sha256 35bc773e...), each activity in a run of its own:

.. code-block:: sh

   signoff run signoff/loddon_tbb.toml --only power,ir --out OUT/acquisition_wide
   signoff run signoff/power/tracking_wide.toml -D power_run=test=mode_switch -D power_mode=wide \
       --only power,ir --out OUT/tracking_wide
   signoff run signoff/power/tracking_cruise.toml -D power_run=test=mode_switch -D power_mode=cruise \
       --only power,ir --out OUT/tracking_cruise
   python3 checks/power_breakdown.py "acquisition, wide=OUT/acquisition_wide" \
       "tracking, wide=OUT/tracking_wide" "tracking, cruise=OUT/tracking_cruise" --groups 8

The configuration was 1.1's (commit 84efc05) with the power variables of 9f3b367. Acquisition
in wide is the whole workload run (1,802 us). Tracking takes windows of the mode-switch run,
which holds lock with acquisition idle and prints no figure that marks them, so they are given
by time: wide from 40 to 110 us (the switch to cruise comes at 113.9 us), cruise from 130 to
435 us (the switch back comes at 440.4 us). Power is at tt, as sign-off computes it. All six
checks passed (power 8 of 8 items, IR 2 of 2, in each run).

The SRAM part is reported apart in every table. It holds the specification's fixed 8 mW per
SRAM (56 mW), which sign-off adds in every activity as the IR assumption, and the views' own
clock-pin energy, which they charge on every edge whatever the chip select. Every SRAM figure
is therefore an estimate. The cells' power is the total less the SRAM part, and it is the
figure that release 1.2 sets out to recover.

Power by part (mW) and IR drop (%)

=================  ======  =====  =====  ==========  =============  =======  ===============  =========  =========
activity           total   cells  clock  sequential  combinational  leakage  SRAM (estimate)  VPWR drop  VGND drop
=================  ======  =====  =====  ==========  =============  =======  ===============  =========  =========
acquisition, wide  121.72  42.03  14.07  23.14       4.81           0.084    79.69            0.38       0.39     
tracking, wide     117.97  38.31  14.07  22.24       2.00           0.084    79.66            0.37       0.39     
tracking, cruise   89.96   22.09  7.51   12.08       2.49           0.084    67.87            0.30       0.31     
=================  ======  =====  =====  ==========  =============  =======  ===============  =========  =========

Power by unit (mW), from each instance's power

=============================  =================  ==============  ================
unit                           acquisition, wide  tracking, wide  tracking, cruise
=============================  =================  ==============  ================
SRAM views (estimate)          23.69              23.66           11.87           
clock tree                     14.22              14.08           7.56            
other logic                    4.66               1.99            2.45            
u_fft_engine registers         3.90               3.25            1.63            
u_config_regs registers        3.60               3.60            1.80            
u_front_end registers          3.19               3.11            1.70            
u_dechirp registers            2.62               2.58            1.29            
u_acq_sequencer registers      2.51               2.51            1.25            
u_phase_detector registers     1.68               1.67            0.84            
u_peak_search registers        1.33               1.25            0.62            
u_turnaround registers         1.11               1.10            0.56            
u_loop_filter registers        1.05               1.06            0.53            
u_adc_fifo registers           0.53               0.51            0.50            
u_downlink_nco registers       0.49               0.49            0.49            
u_ring_node registers          0.46               0.46            0.46            
u_carrier_nco registers        0.36               0.33            0.22            
u_acq_capture registers        0.21               0.21            0.11            
u_adc_port registers           0.06               0.06            0.06            
u_clock_gen registers          0.01               0.01            0.01            
u_rst_core registers           0.01               0.01            0.00            
u_rst_dac_crossing registers   0.01               0.01            0.00            
u_rst_fifo_rd registers        0.01               0.01            0.00            
u_rst_dac registers            0.00               0.00            0.00            
u_rst_adc registers            0.00               0.00            0.00            
u_rst_fifo_wr registers        0.00               0.00            0.00            
u_rst_ring_crossing registers  0.00               0.00            0.00            
u_rst_ring registers           0.00               0.00            0.00            
taps, fill, decaps, diodes     0.00               0.00            0.00            
=============================  =================  ==============  ================

Largest register groups, acquisition, wide (mW)

============================  =====
register group                power
============================  =====
u_config_regs.snapshot_words  1.768
u_phase_detector.stage_z      0.553
u_phase_detector.stage_y      0.527
u_fft_engine.bank_p0_wdata    0.508
u_peak_search.measured        0.488
u_fft_engine.read_data        0.485
u_phase_detector.stage_x      0.481
u_adc_fifo.memory             0.435
============================  =====

Largest register groups, tracking, wide (mW)

============================  =====
register group                power
============================  =====
u_config_regs.snapshot_words  1.768
u_phase_detector.stage_z      0.552
u_phase_detector.stage_y      0.525
u_phase_detector.stage_x      0.479
u_peak_search.measured        0.457
u_adc_fifo.memory             0.418
u_fft_engine.bank_p0_wdata    0.397
u_fft_engine.read_data        0.397
============================  =====

Largest register groups, tracking, cruise (mW)

============================  =====
register group                power
============================  =====
u_config_regs.snapshot_words  0.884
u_adc_fifo.memory             0.434
u_phase_detector.stage_z      0.276
u_phase_detector.stage_y      0.263
u_phase_detector.stage_x      0.240
u_peak_search.measured        0.228
u_front_end.integrator_i      0.220
u_downlink_nco.phase          0.199
============================  =====

What the tables show
--------------------

Tracking costs nearly as much as acquisition (38.3 against 42.0 mW of cells' power in wide),
because every one of the 5,943 clk_core sinks sees every core edge whatever the logic does.
The clock tree (14.1 mW) and the flip-flops (22.2 mW, almost all of it clock-pin power) make
up 95% of the cells' power in tracking. Combinational logic is only 2.0 mW. The acquisition
engine's registers (FFT engine, dechirp, peak search, capture and most of the sequencer) take
10.5 mW in tracking although they do no work then. The configuration and telemetry registers
take 3.6 mW, of which the snapshot words alone take 1.8 mW, for a snapshot every few
thousand cycles. The front end, phase detector, loop filter and turnaround load once per ADC
sample or once per loop sample but are clocked on every core edge. Cruise halves every
clk_core figure with the clock and nothing else.

Power by unit counts flip-flops by their unit's name. The netlist is flat, so the
combinational cells and the tree's buffers carry no unit and are listed as other logic and
clock tree. Clock gating stops a gated flop's clock pin and every tree buffer below its
gate, so the flop figures and most of the tree figure are what gating can recover.
