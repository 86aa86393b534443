========================
Loddon-TBB design review
========================

The plan of Loddon-TBB was reviewed against the requirements before any
design work, by working concrete cases through it and recomputing its
budgets. Each row below is a fault that a case showed, with the fix now
in the specification, or the reason for none, and the run that must
cover it. Rows 1 to 12 come from the first review of the plan, rows 13
to 16 from a second one, and row 17 is a change made since. Bench runs
are named as in the testbench. Whether a run has passed is recorded in
runs/, not here.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 33 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - An AND-OR clock mux cannot give the 6.4 ns minimum pulse. At ss
       an and2_4 then or2_4 leave a low phase of about 6.19 ns in wide
       (6.27 ns at tt, 6.32 ns at ff), and a mux2 test mux in the path
       costs another 0.25 ns.
     - high
     - A NAND2 per leg (``test_clk`` the third) and a NAND3 to combine
       them, with matched drives and loads, nothing non-inverting ahead
       of the measuring point, and a 10 ps distortion budget at ss, tt
       and ff.
     - mode_switch (min_core_pulse_ns), the annotated netlist
       simulation of the mode switch at ss, tt and ff
   * - 2
     - The SRAMs do not fit. With utilization taken over the area left
       to standard cells the core was 2.75 mm2, but seven macros need
       two rows, four banks side by side need 2,039 um, and a top row's
       port 1 would face the die edge.
     - high
     - Utilization counted as the placer and sign-off count it, giving
       a 2,644 x 1,763 um core. Two macro rows, the upper one flipped,
       port 1 of every macro facing the middle band. The insertion
       estimate was redone for the longer distance.
     - the CI floorplan check (checks/floorplan_check.py), the
       clock-tree trial at placement
   * - 3
     - The ADC FIFO breaks when one side is reset alone. With both
       pointers at 21, a pulse on ``rst_core_n`` moves five Gray bits at
       once, the write side stores up to 27 samples unaware, and the
       first read returns a stale sample. Drops during an ADC reset
       cannot be counted by a counter in reset.
     - high
     - Each side receives the other's reset through a synchronizer and
       either reset clears both pointers. Drops are counted only while
       ``rst_adc_n`` is high.
     - reset_core, reset_adc (each with an access in the first cycle
       after release), fifo
   * - 4
     - Scanned reset synchronizers clear their domains during shift.
       Shifting 0011 puts a 0 into the second stage of the core's
       synchronizer within four cycles and clears every core flop on
       the other seven chains.
     - high
     - In ``test_mode`` each reset synchronizer passes its pin, and both
       of its stages stay off the chains.
     - the scan shift simulation
   * - 5
     - With the dechirp's 512 cycles ahead of each transform, transforms
       start about every 3,300 cycles, over the 2,800 asked for.
     - high (not adopted)
     - The 2,800 cycles bound the transform itself, and the hypothesis
       count is set by the sweep budget (16 of about 3,400 cycles in
       64,000). Folding the dechirp into stage 1 would need four chirp
       generators and four more complex multipliers.
     - workload (fft_cycles, sweep_cycles, hypotheses)
   * - 6
     - A capture running during the sweep overwrites the block being
       swept. Hypothesis h would see 64h samples of the next block, all
       of ``u_capture0`` by h = 8, and reads could meet writes on one
       address.
     - medium
     - Capture and sweep alternate, capture is held off during the
       sweep, and the handover phase is extrapolated across both.
     - workload (handover against the model, and an assertion that no
       capture write occurs during a sweep)
   * - 7
     - Two 48-bit frequency registers, of which a handover loads one. The
       NCO gets +300 kHz while the filter integrator holds 0, and about
       84 cycles later the NCO takes 0 + K e again. A sample still in
       the phase detector undoes a load the same way.
     - medium
     - The loop filter's integrator is the only frequency register. A
       handover or a ring load writes both integrators and the NCO
       phase in one cycle at a boundary and drops the samples in flight.
     - workload (handover), mode_switch (in-lock start from a ring
       load), both within 5 degrees of phase error
   * - 8
     - A core reset clearing the mux enables asynchronously cuts a
       phase short (a 4.4 ns low pulse in cruise, 0.7 ns high in wide).
       Clearing both legs stops ``clk_core``, which the core's
       synchronizer needs to release.
     - medium
     - The reset makes a synchronous request for wide, carried out on
       each leg's falling edge by the normal break-before-make sequence.
     - reset_core (asserted mid-phase in cruise, pulses measured), the
       annotated netlist simulation of the mode switch
   * - 9
     - Ring writes during a pending apply tear or vanish. In cruise an
       apply waits about 22 ring cycles, and the next frame of a
       loop-state load at ring cycle 9 either overwrites half of the
       held data or is dropped without a status.
     - medium
     - Frames are answered not-ready while an apply is pending, and a
       staged loop state is applied whole at one boundary.
     - ring (back-to-back frames during an apply)
   * - 10
     - Gray pointers bounded by the destination period. The read pointer
       into ``clk_adc`` bounded at 51.28 ns can carry bits of four
       successive values (2 = 011 and 4 = 110 read as 111 = 5), so the
       writer can overrun an unread word.
     - medium
     - Gray pointer bits are bounded by the smaller of the two periods.
       Held handshake data keep the destination period.
     - the constraints as read by sign-off
   * - 11
     - The logic budget left out skew and scan-flop overhead. 12.82 ns
       less uncertainty, skew, scan-flop clock-to-output and setup and
       clock OCV, then 5% OCV, leaves about 10.0 ns, not 10.5 ns.
     - low
     - Pipeline stages are cut against 10.0 ns.
     - placed timing at ss in the clock-tree trial at placement
   * - 12
     - A sweep of 16 x 4,096 = 65,536 cycles exactly fills the nominal
       block, which a 100 ppm fast ADC shortens to 65,529 cycles before
       the sequencer's decision.
     - low
     - The sweep with its decision must end within 64,000 cycles,
       measured directly.
     - workload (sweep_cycles)
   * - 13
     - Settings hang the ring when no ADC samples arrive. With
       ``rst_adc_n`` low or ``adc_valid`` held low, no decimator output
       comes, so an apply stays pending forever and every later frame
       is answered not-ready. The host can neither read telemetry nor
       change a setting.
     - high
     - After 128 core cycles without a decimator output the front end
       makes a substitute boundary, and another every 128 cycles, so
       settings, loads, commands and mode changes apply without uplink
       samples.
     - ring (settings applied without any ADC samples), reset_adc
   * - 14
     - A ring reset alone can corrupt live core settings. If it clears
       the held data while the core waits for a boundary, the core can
       copy zeros, or a mixture of old bits and zeros, into its gains or
       turnaround ratio, and keeps them.
     - high
     - Held data have no reset and change only while no request is
       pending, requests are levels, and the core side clears
       synchronously to its own clock. Settings apply whole or not at
       all.
     - reset_ring (``rst_ring_n`` during a pending apply, settings read
       back whole), the constraints as read by sign-off
   * - 15
     - Old decimator contents reach the loop after a mode switch or a
       handover. In a two-stage CIC with zero Q input and a value a in
       the first Q integrator, a change from decimation 16 to 32 puts
       out 16a instead of zero, an arbitrary angle for the loop. A
       short noise-free test leaves a near zero and passes.
     - medium
     - At each mode switch, handover and loop-state load the mixer
       pipeline and the CIC are cleared, and the next three decimated
       outputs are withheld from the loop.
     - mode_switch (with a non-zero input before each switch), workload
       (handover)
   * - 16
     - The downlink during a reset of the core alone was undefined. One
       reading keeps ``dl_valid`` high with a frozen cosine and sine,
       another lets the NCO run on at a stale frequency, and the
       modulator would send either as valid.
     - medium
     - Either ``rst_core_n`` or ``rst_dac_n`` forces the outputs to zero
       with ``dl_valid`` low until the first new word after release
       reaches the ``clk_dac`` domain, and the phase restarts from
       zero.
     - reset_core, reset_dac
   * - 17
     - The testbench may not look inside the design, so it cannot see
       the mux output for the pulse-width figure.
     - low
     - The mux output is brought out as ``clk_core_mon``, a
       sky130_fd_sc_hd__clkbuf_4 tap after the measuring point, inside
       the mux's wrapper. The buffer adds a rise and fall
       difference, so the annotated simulation takes its figure at the
       internal net.
     - mode_switch (min_core_pulse_ns on ``clk_core_mon``), the
       annotated netlist simulation of the mode switch
