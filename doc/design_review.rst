========================
Loddon-TBB design review
========================

The plan of Loddon-TBB was reviewed against the requirements before any
design work, by working concrete cases through it and recomputing its
budgets. Each row below is a fault that a case showed, with the fix now
in the specification, or the reason for none, and the run that must
cover it. Rows 1 to 12 come from the first review of the plan, rows 13
to 16 from a second one, and row 17 is a change made since. Rows 18 to
25 are faults that the project's own checks and runs found in the
design as built, and rows 26 to 32 come from the closure of the first
signed-off layout. Rows 33 to 38 come from the review of release 1.0 and
the change of release 1.1, which went through the same review, and rows
39 to 51 from the review of release 1.1 and of the clock-gating change of
release 1.2. Rows 52 to 54 are faults and gaps found by new runs on the
1.2 RTL, rows 55 to 65 come from the review of release 1.2 and of the
plan for release 1.3, rows 66 to 74 from the review of release 1.3 and
of the plan for release 2.0, which adds the derivative ``loddon_tbb_dual``
(the same RTL at two butterflies), and rows 75 to 87 from the review of
release 2.0 and of the plan for release 2.1, which gates the SRAM clocks,
and from the runs of that release. Rows 88 to 90 come from the runs of release 2.2, and
rows 91 to 95 are faults of the 2.2 RTL at the pins and registers, each against a
rule of the interface specification. Bench runs are named as in the testbench. Whether a
run has passed is recorded in runs/, not here.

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
     - A NAND gate per leg (``test_clk`` the third) and a NAND3 to
       combine them, with matched drives and loads, nothing
       non-inverting ahead of the measuring point, and a 10 ps
       distortion budget at ss, tt and ff. The legs were NAND2 at
       first and are NAND3 since row 18.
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
       64,000 with two butterflies, 8 of about 6,000 with one, as
       built). Folding the dechirp into stage 1 would need four chirp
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
     - bench run ring (settings applied without any uplink samples),
       reset_adc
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
     - bench run reset_ring (``rst_ring_n`` during a pending apply,
       values applied whole or not at all), the constraints as read by
       sign-off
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
     - the loop unit testbench, bit-exact against the model that
       clears the CIC, and bench run mode_switch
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
     - bench run reset_core (downlink during a core-only reset), and
       reset_dac for the downlink reset
   * - 17
     - The testbench may not look inside the design, so it cannot see
       the mux output for the pulse-width figure.
     - low
     - The mux output is brought out as ``clk_core_mon``, tapped after
       the measuring point inside the mux's wrapper. The tap is two
       inverters (clkinv_2, then clkinv_4), because a kit buffer adds
       15 to 30 ps of distortion at ss. The annotated simulation
       measures both the internal net and the port.
     - mode_switch (min_core_pulse_ns on ``clk_core_mon``), the
       annotated netlist simulation of the mode switch
   * - 18
     - The mux with NAND2 legs missed the 10 ps duty-cycle budget. A
       NAND3 falls much more slowly than it rises, and a NAND2 leg
       does not cancel that, so the distortion was +66, +33 and +30 ps
       at ss, tt and ff. The low phase was 6.353 ns at ss with 20 fF on
       ``clk_core`` and 6.219 ns with the trunk on the mux output.
     - high
     - Each leg is a nand3_4 with the clock on A and the enable on B
       and C, so every edge passes one rise and one fall of the same
       stack. The distortion is now +1.7, -2.6 and +0.9 ps, and the
       shortest pulse 6.408 ns. The layout keeps the loads that this
       needs (specification, section Glitch-free mux).
     - ``make check-mux``, and the annotated mode-switch netlist run
       (``make check-switch-sdf``)
   * - 19
     - The clock insertion estimate did not hold. With wire capacitance
       fitted to extraction, the first clock-tree trial gave 4.41 ns of
       insertion at ss, against the 3.5 ns limit.
     - high
     - The tree is built by script: the mux group locked beside the
       pins, one root buffer beside the mux, and trunk, tap, branch and
       leaf levels of clkbuf_16 at the centroids of their sinks, with two
       drivers at each trunk and branch point. Routed and extracted,
       insertion at ss is 3.37 ns and skew 0.46 ns (commit 49522a2).
     - the clock-tree trial at placement, ``make check-tree``
   * - 20
     - The handover extrapolated to the wrong sample. The NCO phase runs
       about two loop samples ahead of the decimated sample N, so the
       state extrapolated to N left a phase step that grows with the
       bin, 69 degrees at bin 100 in the workload case, and a worst
       tracking error of 2.3 degrees after the handover.
     - medium
     - The state is extrapolated to N + 2. The model's step in that case
       is 5.2 degrees, and the worst tracking error after the handover
       1.0 degree.
     - bench run workload (handover against the model)
   * - 21
     - Sign-off times the scan data inputs even with ``scan_en`` held
       low, so chain links through lockup latches between unrelated
       clocks failed setup in the functional modes by about 2.5 ns.
     - medium
     - In wide and cruise ``scan_in`` and every scan data input are
       bounded by one core period with no hold check, and ``scan_out`` is
       held low by the gate at each chain's end. The
       placed, scan-stitched netlist is proved equivalent to the RTL
       with ``scan_en`` held at 0, so the exception hides nothing.
     - the constraints as read by sign-off, ``make equiv-placed``
   * - 22
     - Scan chains that ended on flops without a reset left
       ``scan_out`` unknown after reset in the functional modes. Ending
       every chain on a flop with a reset was not enough, because such a
       flop still takes unknown SRAM data that pass through the pipeline.
     - low
     - Every chain ends in an AND with ``scan_en``, so ``scan_out`` is low
       in the functional modes.
     - ``make check-reset-stitched``
   * - 23
     - The kit's and2_0 abutting some neighbours breaks the npc.2 spacing
       rule. The first deck run found 21 markers, each at an and2_0 edge.
     - medium
     - and2_0 is kept out of synthesis and of the flow's repair.
     - sign-off's drc check (passes from commit 2be0b1b)
   * - 24
     - One unpacked array in the front end held both the decimated sample
       (a wire) and the comb registers, so sign-off's register comparison
       could not pair the front end's registers and read 54 registers as
       different, although both equivalence proofs passed.
     - low
     - Stage inputs and comb registers are in separate arrays. The phase
       detector's valid pipeline is paired since row 28.
     - sign-off's rtl check
   * - 25
     - The monitor port adds its own distortion after the measuring
       point. On the routed netlist with extracted parasitics,
       ``clk_core_mon`` read 6.398 ns at ss and 6.396 ns at tt with the
       clkinv_2 and clkinv_4 pair, while the mux output read 6.408 and
       6.405 ns.
     - medium
     - The pair is now a bufinv_8 and an inv_12, whose distortions cancel
       with 5 to 10 fF on the port at every corner (row 26).
     - ``make check-mux``, ``make check-switch-sdf``
   * - 26
     - The monitor's first inverter drove about 30 um of wire to the
       second, which slowed its rising output more than its falling one,
       so no pair of the old cell types could keep the port at 6.4 ns at
       every corner and both ends of the stated 5 to 10 fF load.
     - medium
     - A bufinv_8 (which lengthens a high pulse by 15 to 17 ps) and an
       inv_12 (which shortens it by 13 to 16 ps). The bufinv_8 also puts
       less load on ``clk_core`` than the clkinv_2 did.
     - ``make check-mux`` and ``make check-switch-sdf``, each at ss, tt and
       ff with 5 fF and 10 fF on ``clk_core_mon``
   * - 27
     - The SRAM address and mask pins were allowed the design's 1.5 ns
       transition, while the SRAM timing tables end at 0.04 ns, so every
       SRAM setup and hold figure rested on an unbounded extrapolation.
       The routed layout had 190 of 403 SRAM inputs above 0.5 ns.
     - medium
     - The Liberty copies that synthesis, the flow and sign-off read hold
       every SRAM input to 0.5 ns, the view's own default, and repair
       meets it at ss. ``set_max_transition`` takes no pins, so the bound
       cannot stand in the SDC.
     - sign-off's electrical check, ``make sram-slew``
   * - 28
     - Sign-off's register comparison could not pair the phase detector's
       valid pipeline with the RTL's, and hundreds of compare points
       rested on random cycles.
     - low
     - Synthesis kept the ten registers by name. Sign-off's RTL reader
       stores an unpacked array with a reset as one vector with element 0
       at the top bit, so the stages were paired in reverse. The pipeline
       is now a packed vector, and nothing is listed under
       ``[[retimed]]``. The same reading still renames the front end's
       arrays with a reset (``comb_valid``, ``delay_i``, ``delay_q``,
       ``integrator_i``, ``integrator_q``) and the FFT engine's ``tag``,
       which the check pairs by behaviour rather than by name. About 780
       of 22,996 compare points, all in multipliers, CORDIC adders and
       sine-table outputs, remain undecided proofs that rest on random
       cycles.
     - sign-off's rtl check without a ``[[retimed]]`` entry
   * - 29
     - The project's own checks had never been seen to fail under
       sign-off, so a check that passes on anything would go unnoticed.
     - medium
     - Each own check has a planted fault listed under ``[[fault]]``.
     - sign-off's faults check
   * - 30
     - The planned size of 38,000 placed instances was below what the
       one-butterfly design places (45,743 to 48,367 cells).
     - low
     - The specification gives about 48,000 placed cells as the planned
       size and keeps 38,000 as the original estimate.
     - sign-off's size and placement checks
   * - 31
     - The clk_core insertion (3.367 ns at ss against 3.5 ns) and the
       shortest mux-output pulse (6.405 ns against 6.4 ns) have little
       margin, so a change elsewhere could use it up unnoticed.
     - medium
     - Every run record gives both figures, and a change that reduces
       either says why.
     - ``make check-tree``, ``make check-switch-sdf``
   * - 32
     - A sign-off run on a build folder that held earlier results could
       pass on stale inputs.
     - medium
     - The block is signed off only from a clean checkout with an empty
       build folder, in one ``make signoff`` at one commit.
     - ``make signoff`` from a clean checkout
   * - 33
     - Without uplink samples the substitute boundaries come every 128
       core cycles, and the 1.0 turnaround added RAMP_RATE at each
       boundary, so the downlink's Doppler-rate ramp halved its slope
       exactly when the uplink faded. A host cannot know when that
       happens.
     - high
     - The ramp adds RAMP_RATE every 64 core cycles on its own counter,
       cleared by the core reset, and each boundary's word takes the
       ramp as it stands (release 1.1, carried into the routed 1.0
       layout by a functional ECO).
     - bench run ramp (fails on the 1.0 RTL), the downlink unit
       testbench, ``make check-ramp-sdf`` on the annotated 1.0 and 1.1
       layouts
   * - 34
     - A fix of the ramp that makes substitute boundaries every 64
       cycles would step twice when a late real sample (decimator outputs
       jitter by a few cycles around 64) or a returning uplink lands next
       to a substitute boundary, and the ramp would carry a permanent
       frequency error of one step.
     - high
     - The ramp runs on core cycles and does not depend on boundaries.
       The ramp run makes each of these events happen at least twice in
       each mode and holds every word within one step of a straight line
       in time.
     - bench run ramp
   * - 35
     - The loop half of the mode-switch run missed a missing rate
       doubling at the switch to cruise and a wrong CIC shift in cruise,
       because it checked only the 5 degree bound and a wide frequency
       tolerance.
     - medium
     - The run compares PHASE_ERROR, FREQ and RATE at every snapshot with
       the model's trajectory, within twice the spread of model runs with
       the switches moved by up to 128 cycles.
     - ``make check-switch``, faults ``switch_no_rate_doubling`` and
       ``cruise_cic_shift``
   * - 36
     - Both mux benches derived ``clk_lo`` from ``clk_hi`` with aligned
       edges, so an overlap of the two legs did not show, although the
       block needs no phase relation between the pins.
     - medium
     - ``make check-mux`` sweeps ``clk_lo``'s edge over a whole
       ``clk_hi`` period in 10 ps steps near the enable flops' sampling
       points, and ``make check-switch`` runs with ``clk_lo`` 9.615 ns
       late.
     - ``make check-mux``, fault ``hi_leg_no_wait``
   * - 37
     - Two mutants survived release 1.0 (front-end comb bit 2 stuck at 0,
       dechirp partial-sum bit 13 inverted), because no run compared the
       decimator's or the dechirp's values with the model bit for bit.
     - low
     - Bench run exact drives non-periodic stimuli built against the
       model and compares PEAK, PEAK_MAG and the loop telemetry bit for
       bit. The design is unchanged.
     - bench run exact, sign-off's mutants check
   * - 38
     - The hand-off netlist leaves out taps, decaps and fill, so the chip
       cannot run LVS of the block from it.
     - medium
     - ``make handoff`` also writes a physical netlist with every cell
       and the supply pins, checked against the routed DEF.
     - the physical netlist's check in ``make handoff``, fault
       ``physical_without_taps``
   * - 39
     - ``rtl/`` held release 1.0's RTL while release 1.1's netlist was
       made from a patch applied at build time, so the RTL that a reader
       or the chip's simulation takes from ``rtl/`` was not the released
       design.
     - high
     - The ramp change is part of ``rtl/turnaround.sv``, and make builds
       the released layout from ``rtl/`` alone. An ECO patch now applies
       to a copy of its start release's RTL, in a build variant of its
       own (ECO notes).
     - sign-off's rtl and equiv checks on ``design.json``, ``make ci-eco``
   * - 40
     - The ramp adds one RAMP_RATE per 64 core cycles, so its slope in
       time halves at the switch to cruise and doubles on return, while
       the loop rescales its rate integrator at the same boundary.
       Nothing told the host.
     - medium
     - The hardware stays as it is. The interface specification and the
       integration notes say that the host stages a doubled RAMP_RATE
       with MODE = cruise, and a halved one with MODE = wide, and applies
       each pair with one APPLY.
     - interface specification, section Downlink output;
       ``make check-ramp-switch``
   * - 41
     - The ramp run does not span a switch between modes, so a ramp step
       lost or doubled at the switch would not show.
     - medium
     - A new run switches to cruise and back with RAMP_RATE staged as in
       row 40 and checks the step times and values across both switches.
     - ``make check-ramp-switch check-ramp-switch-netlist``, fault
       ``ramp_count_cleared_at_switch``
   * - 42
     - The block had no clock gating, so in tracking every one of the
       5,943 ``clk_core`` sinks saw every edge, and tracking cost 38.3 mW
       of cells' power in wide against 42.0 mW in acquisition.
     - high
     - Twelve clock gates hold 5,034 of the 5,931 core flops (section
       Clock gating).
     - ``make check-power``, ``make check-gate-edges``
   * - 43
     - A gate on the latest sinks adds a stage where 0.187 ns of
       insertion margin is left.
     - high
     - Each gate takes the place of a tree buffer and drives only a
       small load, so no gated path gains a stage (section Clock tree,
       insertion budget).
     - ``make check-tree`` over every sink, gated or not
   * - 44
     - SRAM power is a fixed allowance plus view energy that ignores the
       chip select, so an SRAM saving measured here is a modelling figure.
     - medium
     - The power targets are on the cells' power, with the SRAM part
       reported beside it as an estimate. The SRAM clock pins stay
       ungated.
     - ``make check-power``
   * - 45
     - An acquisition-engine enable taken from the sequencer's acquiring
       states stops the twiddle fill after reset and the START load of
       CENTER_FREQ, so the first ACQUIRE would wait in START forever.
     - high
     - The dechirp and FFT gates open on their own start, busy and fill
       valids, and the sequencer's gate on START as well as the sweep
       states.
     - ``make check-gate-edges`` (core reset, then ACQUIRE right after
       the fill), gating unit bench, bench runs reset_core and workload
   * - 46
     - The 1.1 sign-off configuration judged the ECO on the rebuilt 1.0
       database, so it cannot pass on a new base.
     - high
     - The configuration judges the layout that ``rtl/`` makes. The
       frozen table and its rebuilt row are gone, and no fault depends
       on a rebuilt release.
     - sign-off of release 1.2
   * - 47
     - Scan links between gated and ungated flops, and SRAM input hold at
       ff, move with the gates' delay.
     - medium
     - Shift hold at ff is repaired by the flow and judged at the links,
       and SRAM input hold at ff by sign-off's slack check.
     - sign-off's slack check in shift at ff, ``make check-scan``
   * - 48
     - A gate's enable must settle before the gate's clock pin, which
       sees each edge early by its subtree's insertion, and the comb and
       loop-filter enables have a few levels of logic.
     - medium
     - Enables come from ungated registers through shallow logic.
     - ``make check-gating`` on every gate at ss and ff
   * - 49
     - An enable stuck at 1 changes only power, so no port shows it.
     - low
     - Such mutants are listed where sign-off cannot prove them
       equivalent. The edge counts at each gate show a gate that stays
       open.
     - ``make check-gate-edges``, fault ``acquire_gate_always_open``
   * - 50
     - An abort or a ring state load in the middle of a transform must
       let the dechirp and the transform finish under their own busy, or
       the next START finds them stopped half way.
     - medium
     - Their gates follow their own busy, not the sequencer's state.
       No run aborts in the middle of a transform with the real FFT
       engine, which is a gap.
     - sequencer unit bench (mode changes in capture and sweep)
   * - 51
     - Gated registers without a reset keep old data until their first
       load after a reset.
     - low
     - No output reads them before that load.
     - sign-off's gatesim from random starts and all ones, ``make
       check-reset``
   * - 52
     - An abort, a loop-state load or a mode switch can end a sweep while
       the FFT engine is in the middle of a transform. A transform gate or
       reset tied to the sequencer's state would stop the transform half
       way, and no run showed it (row 50).
     - medium
     - None needed. The engine has no abort and finishes under its own
       busy, its gate follows that busy, and the next sweep waits for it.
     - ``make check-abort`` (abort in stage 10, load in stage 2, switch
       to cruise in stage 5 and back in stage 7), fault
       ``transform_gate_follows_sequencer``
   * - 53
     - A CIC output shift in cruise one bit off (14 or 16) scales the loop
       samples by 2 or 1/2 and hardly moves the phase angles, so every
       testbench run passes with it.
     - medium
     - None in the RTL, which shifts by 15. The loop unit testbench
       compares every loop sample bit for bit with the model.
     - loop unit testbench (``make unit``), faults
       ``cruise_cic_shift_14`` and ``cruise_cic_shift_16``
   * - 54
     - An APPLY with settings that leave MODE as it is, reaching the core
       in a capture or a sweep, did not restart acquisition, against the
       interface specification. A sweep then ran under two sets of
       settings, or a handover added a peak from a capture around the old
       CENTER_FREQ to the new one.
     - high
     - The register block's ``settings_applied`` pulse restarts the
       sequencer in a capture or a sweep, after abort and load in
       precedence (release 1.3). The reference model has the same rule.
     - ``make check-abort`` (settings in a sweep, in a capture, with a
       load), fault ``settings_apply_ignored``
   * - 55
     - clk_core insertion at ss had 0.089 ns of margin in 1.2, so any
       change near the FFT engine's flops or their gate broke the 3.5 ns
       limit.
     - high
     - The tree's stages were measured (runs/tree_1.2.rst) and the leaves
       made larger and sized to their load, which lightens the branch
       nets. The goal of 3.25 ns was not reached (runs/clock_tree_1.3.rst).
     - ``make check-tree`` over every sink, ``make goals``
   * - 56
     - The spare groups held no flip-flop, so a metal-only fix that needs
       a register was impossible.
     - medium
     - Each group is built with a dfxtp_1, which the tree trial clocks
       from a gated leaf or removes (integration notes, section Spare
       cells).
     - ``make check-tree`` (spare flops among the sinks), sign-off's
       equiv, gatesim, structure and constrained checks
   * - 57
     - Setup in wide fell 0.32 ns in 1.2 at the handover load, whose
       capture registers sat behind the sequencer's gate on the root net
       and were clocked 0.39 ns before their ungated launch register.
       Shift hold at ff fell to +0.020 ns at a ring input.
     - medium
     - The 1.3 tree clocks the handover registers 0.02 ns before their
       launch register. No rule of the tree holds that: a rule that
       brought their leaves within 0.08 ns of the latest sink was tried and
       changed nothing, so the figure rests on this layout. The ring
       input's hold follows the port registers' mean clock arrival, which
       the new tree moved.
     - sign-off's slack check, ``make goals``
   * - 58
     - 1,165 tree buffers for 5,946 sinks in 1.2, 383 of them delay pads,
       and the tree was 5.8 of the 14.1 mW of cells' power in tracking
       in wide.
     - medium
     - Larger leaves, small leaves on clkbuf_8, early leaves on smaller
       drivers before any pad.
     - ``make check-power``, ``make tree-breakdown``, ``make goals``
   * - 59
     - Spare flip-flops beside the SRAM clock pins land on the latest
       sinks and take about 0.22 ns of insertion.
     - high
     - A spare flop goes only on a leaf under a clock gate, never on an
       SRAM leaf, whose latest sink leads the tree's latest by 0.2 ns or
       more, and within the load that keeps its slew.
     - ``make check-tree`` over every sink, the trial's spare report
   * - 60
     - Skew widens 0.1 to 0.17 ns from the trial to the routed layout, so
       a pad threshold raised toward the limit misses the skew goal or the
       limit once routed, and each pad removed moves a leaf earlier at ff.
     - medium
     - The threshold stays at 0.30 ns, the goal of 0.45 ns less the
       widening. Hold at ff is judged on the routed layout.
     - ``make check-tree`` at ss and ff, sign-off's slack check
   * - 61
     - The mux cells, the root driver and the ``clk_core`` load are held
       by 4 to 6 ps of pulse margin, which neither the trial nor the
       global route shows.
     - high
     - None of them changed in release 1.3.
     - ``make check-mux``, ``make check-switch-sdf`` at ss, tt and ff
   * - 62
     - Goals stricter than the requirements, made bars, would block a
       release that beats 1.2 everywhere else.
     - low
     - The goals are reported by ``make goals`` and the bars stay those of
       1.2.
     - ``make goals``
   * - 63
     - Ungated spare flip-flops would cost about 0.6 to 1.4 mW in
       tracking in wide.
     - medium
     - Spare flops hang on gated leaves, those of gates shut in tracking
       first. The power of every spare flop is read from the power runs.
     - ``make check-power`` (runs/spare_flops.rst)
   * - 64
     - A spare flop whose clock pin is tied low is an unclocked endpoint
       in every mode, and the flow's constraint check stops on it.
     - medium
     - A spare flop that finds no usable leaf is removed at the trial.
     - the flow's SDC check in ``make handoff``, sign-off's constrained
       check
   * - 65
     - Only about a third of the spare groups keep a flip-flop, because
       usable gated leaves lie in the acquisition, configuration and loop
       areas, not along the west and east edges or the top row.
     - low
     - None. An ECO there takes the nearest group's flop or a new cell.
     - the trial's spare report, runs/spare_flops.rst
   * - 66
     - Release 1.3 missed its insertion goal of 3.25 ns (3.392 ns, 0.108 ns
       of margin). Root repeaters and splitting a loaded gate were not
       tried, and the root stage drives 2.3 mm at 0.73 ns with a 0.64 ns
       slew at the gates.
     - medium
     - On the derivative, root repeaters were tried at the tree trial and
       were slower (4.025, 3.812 and 3.674 ns against 3.388 ns), so they
       were dropped. The loaded gates were split in the RTL (row 72), and
       named gates hang at a trunk place. For ``loddon_tbb`` the change is
       left to a later base layout, since its DEF stays release 1.3's.
     - ``make cts-trial``, ``make tree-breakdown`` and ``make check-tree``
       on the derivative (runs/clock_tree_2.0.rst)
   * - 67
     - Only 50 of 169 spare groups of release 1.3 keep a flip-flop, none
       along the west and east edges or above the SRAMs.
     - low
     - None for ``loddon_tbb``. The derivative's count and map are
       recorded.
     - the trial's spare report on the derivative (runs/clock_tree_2.0.rst)
   * - 68
     - The testbench's twelve runs take about 56 s against sign-off's aim
       of 40 s.
     - low
     - None. They were measured at both butterfly counts, and the two
       designs take the same time within about 1%.
     - sign-off's bench check on each design
   * - 69
     - ``make check-abort`` never ends acquisition during a dechirp pass.
     - medium
     - Two cases end it there, one staying idle and one with START at
       once, and check the pass, its gates and the next acquisition.
     - ``make check-abort``, fault ``start_ignores_dechirp_pass``
   * - 70
     - The abort check and its model run at one butterfly only: the bench
       stops unless the ID register gives one butterfly, and times each
       apply on a 519-cycle stage.
     - high
     - The bench and the model take the count from the ID register (a
       stage of 512/B + 7 cycles, 5,120/B issue cycles).
     - ``make check-abort`` on each design, and the three abort faults of
       each sign-off configuration
   * - 71
     - An outline derived by shared scripts would move ``loddon_tbb``'s
       layout, since its core was sized from the planned area, not the
       measured one.
     - high
     - Each design's settings (``designs/``) hold its own outline, band
       heights and tree settings, and ``loddon_tbb`` keeps release 1.3's.
       The derivative's outline was derived at its first placement and
       then fixed.
     - the DEF checksum of the ``loddon_tbb`` build against
       runs/release_1.3.def.sha256 after every change
   * - 72
     - The second butterfly's flops land behind the transform and peak
       gates, 52% and 63% more sinks on the two slowest gates.
     - medium
     - At two butterflies the second unit's flops have their own
       transform and peak gates on the same enables. The gate checks take
       their list from the elaborated RTL, and the tree trial is judged
       per gate group.
     - ``make check-tree``, ``make check-gating`` and
       ``make check-gate-edges`` on the derivative
   * - 73
     - The committed power feed points and power windows are
       ``loddon_tbb``'s, so on a larger die the east feeds would sit inside
       the straps' ends.
     - medium
     - ``make power-sources`` writes each design's feed points from its own
       grid stage, and each design has its own tracking windows.
     - ``make check-power-sources``, sign-off's grid and IR checks and
       ``make check-power`` on the derivative
   * - 74
     - A define for ``BUTTERFLIES`` would reach neither synthesis nor
       equivalence, and the second butterfly's code would never be
       covered or mutated.
     - medium
     - A one-line package in each design's file list sets the count. CI
       runs the derivative's coverage and mutants, and its locked limits
       hold ``bench_butterflies`` to at least 2.
     - CI's steps for the derivative, sign-off's goal on
       ``bench_butterflies``
   * - 75
     - One clock gate per macro cannot sit near both clock pins: they are
       at opposite corners and the obstructions cover met1 to met4, so a
       gate beside clk1 of bank 3 lengthens the route to clk0 by about
       0.9 mm, about 0.33 ns at ss, taking it to about 3.6 ns.
     - high
     - One gate per port (``u_port0_gate``, ``u_port1_gate``), 14 in all.
       Each takes the place of its pin's leaf, beside the pin in the band
       it faces (``tree_leaf_gate_cells``), so no other sink's path
       changes.
     - ``make cts-trial``, ``make tree-breakdown`` and ``make check-tree``
       on both routed designs
   * - 76
     - The power goal by the SRAM views is met by any gate that stays
       shut, since the views charge a clock edge the same energy whatever
       the chip select (23.58 mW for the 14 pins in tracking in wide).
     - medium
     - The idle clock energy was estimated first from the kit's transistor
       netlists (``make sram-energy``): 6.86 and 7.19 pJ a cycle, 3.91 mW
       saved in tracking in wide with the leaves, over the 1.5 mW bar. The
       power record gives the SRAM part by the views and by the estimate.
     - ``make sram-energy`` (runs/sram_energy_2.1.rst), ``make check-power``
       and ``make goals`` on both designs
   * - 77
     - The SRAM checks were not derated: setup and hold requirements were
       the typical view's, and a hold requirement of -0.056 ns multiplied
       by 1.1 would relax it.
     - medium
     - The setup requirement gets a late check derate of 1.10. The hold
       requirement moves 10% toward positive (0.0056 ns), written as that
       much more hold uncertainty at the SRAM clock pins, because
       sign-off's constraint check reads an early check derate of 0.90 as
       a relaxation (it failed the SDCs so written), which is true only
       for positive requirements. Specification, section Clocks.
     - ``make sram-timing`` on both designs (SRAM input setup and hold and
       the bank reads at ss and ff, from sign-off's timing results),
       sign-off's sdc and slack checks
   * - 78
     - Opening the SRAM gates on the test enable needs a test input on
       each wrapper, while gates that follow the port enables clock random
       accesses in shift, so what the SRAMs hold after test must be said.
     - low
     - The wrappers take ``scan_en`` as every other gate does. Either way
       the shifted chip selects access the macros at random, so all
       contents are unknown after test, and a core reset refills the
       twiddle table (specification, section Scan).
     - ``make check-scan`` (the shift simulation through every chain),
       sign-off's bench check
   * - 79
     - A mutant that ties an SRAM gate's enable high changes no data and
       survives every testbench run.
     - medium
     - ``make check-gate-edges`` counts each SRAM port's edges and fails
       any that passes one in tracking; the gating unit bench holds every
       SRAM port shut while idle. Listed in the known limitations.
     - fault ``capture_write_gate_open``; ``make check-gate-edges`` and
       ``make check-gate-edges-final`` on both designs
   * - 80
     - An access whose gate stays shut is lost without a trace, since the
       macro never sees its chip select.
     - high
     - Each wrapper checks in simulation that every port enabled at a
       rising edge sees that edge at its clock pin.
     - fault ``capture_read_gate_shut`` (``make unit``), sign-off's bench
       check on both designs
   * - 81
     - The derivative's configuration planted 3 faults against
       ``loddon_tbb``'s 21, so floorplan-check, check-scan, check-tree and
       check-power-sources had never been seen to fail on its own
       outline, chains, tree and feed points.
     - medium
     - Four faults in the derivative's configuration
       (``macro_in_keepout``, ``scan_plan_reordered``, ``slow_leaf`` at a
       release, ``feed_point_moved``); the last is new and planted in
       both designs.
     - sign-off's faults check on each design
   * - 82
     - The README called ``make finish`` the routed, filled layout, but
       metal fill was never run.
     - low
     - The README says that it holds filler and decap cells only; metal
       fill and density remain with the chip (integration notes, section
       Not provided).
     - none; a statement in the documents
   * - 83
     - Both designs missed their insertion goals with the root-net groups
       latest, and SRAM gates, slower than the leaves they replace, could
       become the latest groups.
     - medium
     - Routed, the SRAM pins are not the latest sinks on either design
       (at most 3.319 ns in ``loddon_tbb`` against 3.337 ns, and 3.387 ns
       in the derivative against a transform leaf at 3.467 ns). Sixteen
       branch drivers beside each gate in place of eight were tried on the
       derivative and dropped (3.557 ns at the trial before pads).
     - ``make check-tree`` and the tree breakdown's tables on both designs
       (runs/clock_tree_2.1.rst; the record script failed on them, row 88)
   * - 84
     - The dechirp unit bench compared products with ``!=``, which passes
       when a product is unknown.
     - medium
     - It compares with ``!==``.
     - ``make unit``, fault ``capture_read_gate_shut``
   * - 85
     - The routed estimate reads setup about 0.45 ns low and hold up to
       0.12 ns high against the extracted layout, so the 2.1 layouts came
       out at +0.73 and +0.89 ns of setup (goal +1.0) and ``loddon_tbb``
       missed hold on a ring input in shift at ff by 0.018 ns.
     - high
     - Repair aims at 0.30 ns of setup on both designs and at 0.15 ns of
       hold on ``loddon_tbb`` (``designs/``); 0.60 ns was tried and took
       the tree's skew over its goal.
     - sign-off's slack check and ``make goals`` on both designs
   * - 86
     - ``make lint-fft`` failed because the FFT unit's file list left out
       the clock-gate wrapper.
     - low
     - The list reads the clock-gate files.
     - ``make lint-fft``
   * - 87
     - Timing repair can rebuild a port's cone and hang logic straight on
       the pin: at a setup margin of 0.30 ns the derivative's ``rst_dac_n``
       met an AND gate, which sign-off's port-buffer rule failed.
     - medium
     - After repair the route stage gives a buffer to every input port that
       meets logic (clock pins and kept nets apart, as at placement).
     - sign-off's electrical check on both designs
   * - 88
     - ``make tree-breakdown`` stopped on every 2.1 layout: an SRAM port
       gate takes its pin's leaf place, so that group's latest path has no
       leaf, and the record script expected one. Only the Tcl tables were
       read for release 2.1, and no 2.1 tree record was written.
     - low
     - The script shows no leaf for such a group, and each design's
       ``designs/DESIGN.mk`` names its next record.
     - runs/tree_2.1.rst and runs/tree_2.2_dual.rst, written from the
       clean sign-off at 35c5be0
   * - 89
     - Release 2.1's derivative repaired hold with a 0.10 ns margin and held
       +0.011 ns at ff in shift, at a ring input, under the +0.05 ns goal;
       row 85 had raised only ``loddon_tbb``'s margin.
     - medium
     - Release 2.2 repairs the derivative's hold with 0.15 ns too.
     - sign-off's slack check (+0.139 ns) and ``make goals``
       (runs/release_2.2.rst)
   * - 90
     - CI started with a bare environment failed ``ci-unit``: the unit
       benches' file lists read ``PDK_ROOT`` from the environment, which the
       Makefile set but did not export.
     - low
     - The Makefile exports ``PDK_ROOT``.
     - ``.ci/run`` under ``env -i`` with an empty home folder
       (runs/release_2.1.rst, section CI)
   * - 91
     - APPLY 0xA (load and abort) left the sequencer idle with FREQ, RATE
       and PHASE on the new load values, since the register block pulsed
       the load for bit 1 whatever bit 3 said, and the load acts on the
       loop filter, the carrier NCO and the front end directly.
     - high
     - Bit 1 and the load registers are masked by bit 3.
     - ``make check-abort``, cases abort with a load while tracking and
       without uplink
   * - 92
     - TRANSPORT read 255 after a mode switch while tracking: the switch
       squashes the phase detector without a load, so the sample that
       entered at that boundary never ended its count.
     - medium
     - A squash ends the loop filter's transport count.
     - ``make check-abort``, case switch while tracking; the loop unit
       testbench
   * - 93
     - A start or a restart by settings in a dechirp pass left FREQ and
       RATE on their old values for 190 to 400 core cycles, until the
       capture began, and an abort in that time kept them for good.
     - high
     - START loads CENTER_FREQ and rate 0 in its first cycle; the capture
       still waits for the pass.
     - ``make check-abort``, cases start, settings, and start after a
       load in a dechirp pass, and abort after a start in a dechirp pass
   * - 94
     - A reset that is not the domain's own was cleared into the other
       side's reset synchronizer at once, and its assertion reached that
       side's registers that it does not clear (the drop count and gap
       flag, the front end's gap count and the carrier NCO, the ring
       node's frame state, the turnaround's pending word) at any point of
       their clock cycle.
     - medium
     - The other side's reset enters the synchronizer as data. The FIFO's
       read side takes the ADC reset on a falling first stage, so it is in
       reset before the write pointer's jump can show. The ADC port counts
       the samples stored while a core reset passes its synchronizer as
       drops.
     - sign-off's crossings check with the narrowed waiver (row 95); bench
       runs ``reset_core``, ``reset_adc``, ``reset_dac``, ``reset_ring``
   * - 95
     - The crossing waiver's reset entry accepted every reset crossing of
       the four pins, so sign-off could not list a path like those of row
       94.
     - medium
     - One entry per pin names the synchronizers whose logic the pin
       clears entirely, and synchroniser entries take the other sides'.
     - sign-off's crossings check, seen to fail on release 2.2's layout
       (runs/release_2.3.rst)
   * - 96
     - A core reset cleared the telemetry words at once, while the ring
       node learnt of the reset two or three ``clk_ring`` edges later
       through the ring side's synchronizer, so a telemetry read decided
       in that window was acknowledged with words that the reset was
       clearing, and the qualified crossing's reason did not hold.
     - medium
     - The words have no reset. A core reset marks them stale, and they
       are cleared once the core sees the ring side in reset through a
       synchronizer. The qualified entry gives that reason.
     - register ring unit testbench, reads across a core reset (fails on
       the 2.3 RTL at both butterfly counts); sign-off's crossings check
