Power of release 1.2 against release 1.1
========================================

Release 1.2 gates twelve register groups on ``clk_core`` (specification,
section Clock gating). We measured it with the same runs, windows and
method as release 1.1 (runs/power_1.1.rst): sign-off's own power and IR
checks on the routed layout, one run for each activity, at tt. The 1.2
runs are those of ``make check-power`` in the sign-off build of commit
280a9ce, from a clean checkout with an empty build folder. The 1.1 runs
are those of the 1.1 sign-off build of 845c8cf, with the configuration of
9f3b367.

.. code-block:: sh

   make check-power     # runs each line below into build/checks/power/NAME
   signoff run signoff/loddon_tbb.toml -D build=build --only power,ir
   signoff run signoff/power/tracking_wide.toml -D power_run=test=mode_switch \
       -D power_mode=wide -D build=build --only power,ir
   signoff run signoff/power/tracking_cruise.toml -D power_run=test=mode_switch \
       -D power_mode=cruise -D build=build --only power,ir

Every power and IR check passed, in both releases. The SRAM part holds the
specification's fixed 8 mW per SRAM and the views' clock-pin energy, so it
is an estimate, and it is the same in both releases because the SRAM clock
pins are not gated.

Before and after
----------------

.. list-table:: Power at tt (mW) and IR drop (%)
   :header-rows: 1

   * - activity, mode
     - part
     - 1.1 (845c8cf)
     - 1.2 (280a9ce)
     - change
   * - acquisition, wide
     - cells
     - 42.03
     - 21.10
     - -50%
   * -
     - clock
     - 14.07
     - 8.59
     -
   * -
     - sequential
     - 23.14
     - 7.97
     -
   * -
     - combinational
     - 4.81
     - 4.54
     -
   * -
     - leakage
     - 0.084
     - 0.084
     -
   * -
     - SRAM, estimate
     - 79.69
     - 79.69
     -
   * -
     - total
     - 121.72
     - 100.79
     - -17%
   * -
     - IR drop VPWR / VGND
     - 0.38 / 0.39
     - 0.36 / 0.37
     -
   * - tracking, wide
     - cells
     - 38.31
     - 14.05
     - -63%
   * -
     - clock
     - 14.07
     - 6.79
     -
   * -
     - sequential
     - 22.24
     - 5.48
     -
   * -
     - combinational
     - 2.00
     - 1.77
     -
   * -
     - leakage
     - 0.084
     - 0.084
     -
   * -
     - SRAM, estimate
     - 79.66
     - 79.66
     -
   * -
     - total
     - 117.97
     - 93.70
     - -21%
   * -
     - IR drop VPWR / VGND
     - 0.37 / 0.39
     - 0.35 / 0.36
     -
   * - tracking, cruise
     - cells
     - 22.09
     - 10.07
     - -54%
   * -
     - clock
     - 7.51
     - 4.08
     -
   * -
     - sequential
     - 12.08
     - 3.83
     -
   * -
     - combinational
     - 2.49
     - 2.16
     -
   * -
     - leakage
     - 0.084
     - 0.084
     -
   * -
     - SRAM, estimate
     - 67.87
     - 67.87
     -
   * -
     - total
     - 89.96
     - 77.94
     - -13%
   * -
     - IR drop VPWR / VGND
     - 0.30 / 0.31
     - 0.29 / 0.30
     -

The targets are met: in tracking the cells' power is 37% of 1.1's in wide
and 46% in cruise (at most 50% asked), and in acquisition it is 50% of
1.1's (below 1.1's asked). The IR drop stays under 0.4% in every activity,
against 2.5%.

Where the rest goes
-------------------

In tracking in wide the clock tree still takes 6.8 mW. The root, trunk and
the ungated branches see every edge, and the tree now holds 383
clkbuf_4 that delay early leaves (run record Clock tree with clock gates),
which 1.1's tree did not need. The 897 ungated flops take most of the
sequential part: the front end's mixer and integrators, which load on four
cycles of each ADC sample, the FFT engine's tags and sequencing, the
sequencer's state and counters, and the FIFO, ring node and downlink NCO on
their own clocks. Cruise saves less than wide (54% against 63%) because the
NCO gate opens on every other edge there, a sample arriving every two core
cycles, and the ungated front end does the same work in fewer edges.

.. rubric:: Power by unit (mW), release 1.2, from each instance's power

=============================  ================  =============  ===============
unit                           acquisition_wide  tracking_wide  tracking_cruise
=============================  ================  =============  ===============
SRAM views (estimate)          23.69             23.66          11.87          
clock tree                     8.77              6.80           4.13           
other logic                    4.30              1.74           2.09           
u_fft_engine registers         2.11              0.61           0.31           
u_front_end registers          1.60              1.49           0.87           
u_acq_sequencer registers      1.25              0.65           0.32           
u_adc_fifo registers           0.53              0.51           0.50           
u_downlink_nco registers       0.48              0.47           0.47           
u_ring_node registers          0.46              0.46           0.46           
u_turnaround registers         0.40              0.37           0.20           
u_phase_detector registers     0.30              0.21           0.15           
u_dechirp registers            0.23              0.11           0.05           
u_config_regs registers        0.18              0.17           0.09           
u_carrier_nco registers        0.15              0.10           0.16           
u_loop_filter registers        0.07              0.15           0.12           
u_acq_capture registers        0.06              0.06           0.03           
u_adc_port registers           0.06              0.05           0.06           
clock gates                    0.06              0.04           0.02           
u_peak_search registers        0.06              0.01           0.01           
u_clock_gen registers          0.01              0.01           0.01           
u_rst_fifo_rd registers        0.01              0.01           0.00           
u_rst_core registers           0.01              0.01           0.00           
u_rst_dac_crossing registers   0.01              0.01           0.00           
u_rst_dac registers            0.00              0.00           0.00           
u_rst_fifo_wr registers        0.00              0.00           0.00           
u_rst_adc registers            0.00              0.00           0.00           
u_rst_ring_crossing registers  0.00              0.00           0.00           
u_rst_ring registers           0.00              0.00           0.00           
taps, fill, decaps, diodes     0.00              0.00           0.00           
=============================  ================  =============  ===============


.. rubric:: Largest register groups in tracking in wide (mW), release 1.2

==============================  =====
register group                  power
==============================  =====
u_adc_fifo.memory               0.418
u_front_end.integrator_i        0.374
u_fft_engine.tag                0.372
u_front_end.integrator_q        0.360
u_downlink_nco.phase            0.181
u_turnaround.ramp               0.177
u_acq_sequencer.dechirp_rate    0.177
u_downlink_nco.freq             0.118
u_front_end.product_qh          0.080
u_front_end.product_ih          0.079
u_acq_sequencer.sweep_count     0.070
u_acq_sequencer.best_magnitude  0.063
==============================  =====


What was not measured
---------------------

Acquisition in cruise was not measured, since the workload runs in wide.
Glitch power is left out by sign-off's activity count. Every SRAM figure is
an estimate.
