=========================
Loddon-TBB specification
=========================

Loddon-TBB is the carrier baseband of the deep-space transponder. It
takes uplink samples from the ADC, finds the carrier with an FFT search
over Doppler rate, tracks it with a third-order loop, and synthesizes
the coherent downlink carrier for the modulator. It is one flat sky130hd
block, ``loddon_tbb``, with seven SRAM macros, and it is sized by one
parameter, ``BUTTERFLIES`` (1 or 2). The repository builds two products
of the same RTL: ``loddon_tbb`` with one butterfly, and the derivative
``loddon_tbb_dual`` with two, which acquires twice as fast on an outline of
its own (section Derivative with two butterflies). Unless a figure says
otherwise it is for one butterfly.

What the chip sees at the pins and registers is in the interface
specification, and what chip integration provides and receives is in
the integration notes. This document is the design behind both. Figures
derived from the plan are estimates, and a measured figure names the
run or commit that produced it. SRAM timing figures rest on the macros'
typical-only Liberty and are estimates.

The RTL is frozen at commit f7b52e1. The testbench covers more than 90% of
its lines and branches (sign-off's coverage check), and any later RTL change
needs a reason from a report, a review or a failing test.

Frequency plan
==============

The core clock runs at 78 MHz in wide mode and at 39 MHz in cruise, and
ADC samples arrive at 19.5 Msps. The front end therefore sees one sample
every 4 core cycles in wide and every 2 in cruise. Decimation by 16 in
wide and by 32 in cruise gives a loop sample every 64 core cycles in
both modes.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Quantity
     - Wide
     - Cruise
   * - Core clock
     - 78 MHz
     - 39 MHz
   * - Core cycles per ADC sample
     - 4
     - 2
   * - Decimation D
     - 16
     - 32
   * - Loop sample rate
     - 1.21875 MHz
     - 609.375 kHz
   * - Capture block of 1,024 loop samples
     - 840.2 us
     - 1,680.4 us
   * - FFT bin width (loop rate / 1,024)
     - 1,190.2 Hz
     - 595.1 Hz
   * - Search range (loop rate)
     - 1.219 MHz
     - 609.4 kHz

A block is 65,536 core cycles in either mode. We never count cycles to
find a loop-sample boundary. ``clk_adc`` is asynchronous to the core,
so boundaries follow the decimator's output, and a front end limited to
the nominal rate would overflow the FIFO in cruise on any ppm offset.
The front end instead accepts one sample every core cycle whenever the
FIFO holds one. The substitute boundary (interface specification,
section Applying settings) covers the case where no samples arrive.

Units and pipeline
==================

Samples flow from the ADC port through a 16-word FIFO into the core
domain. The front end mixes them with the carrier NCO's cosine and sine
and decimates them in a CIC filter. Each decimated sample goes to the
phase detector, whose error drives the loop filter, and the loop
filter's frequency integrator steps the NCO. During acquisition the
capture unit also writes decimated samples into the capture buffers.
For each rate hypothesis the dechirp reads them back, removes the
quadratic phase and writes into the FFT banks, and the FFT engine and
peak search find the strongest bin. The sequencer then hands
frequency, rate and phase over to the loop. At every boundary the
turnaround scales the tracked frequency into a downlink word for the
downlink NCO.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 44 10

   * - Unit
     - Module
     - Clock
     - Function
     - Planned instances
   * - ADC port
     - ``adc_port``
     - ``clk_adc``
     - pin registers, FIFO write side, drop counter
     - 400
   * - ADC FIFO
     - ``async_fifo``
     - both
     - 16 words of 25 bits, Gray pointers
     - 600
   * - front end
     - ``front_end``
     - core
     - mixer, CIC decimator, flush, boundaries
     - 6,500
   * - carrier NCO
     - ``carrier_nco``
     - core
     - 48-bit phase accumulator, sine and cosine
     - 2,000
   * - phase detector
     - ``phase_detector``
     - core
     - CORDIC vectoring
     - 1,200
   * - loop filter
     - ``loop_filter``
     - core
     - third-order filter, frequency and rate integrators
     - 2,000
   * - capture
     - ``acq_capture``
     - core
     - 1,024 samples into the capture buffers
     - 500
   * - dechirp
     - ``dechirp``
     - core
     - quadratic phase, complex multiply, bit-reversed write
     - 4,000
   * - FFT engine
     - ``fft_engine``, ``butterfly``
     - core
     - bank addressing, butterflies, twiddle fetch
     - 12,000
   * - peak search
     - ``peak_search``
     - core
     - strongest bin of each transform
     - 800
   * - sequencer
     - ``acq_sequencer``
     - core
     - twiddle fill, capture and sweep, threshold, handover
     - 2,500
   * - turnaround
     - ``turnaround``
     - core
     - downlink word and ramp
     - 2,500
   * - downlink NCO
     - ``downlink_nco``
     - ``clk_dac``
     - phase accumulator, 12-bit cosine and sine
     - 2,000
   * - register ring
     - ``ring_node``, ``config_regs``
     - ring, core
     - frames, staging, apply and snapshot handshakes
     - 2,500
   * - clocks and resets
     - ``clock_gen``, ``reset_sync``
     - all
     - glitch-free mux, test muxes, reset synchronizers
     - 300

The planned size is about 48,000 placed cells with one butterfly,
counting scan, the clock tree and repair buffers: 45,743 on rows before
the clock tree, and 47,369 to 48,367 in the routed layouts. The closure
run's 48,367 include the buffers that hold the SRAM inputs to 0.5 ns. The original estimate was about 38,000 placed instances
with two butterflies. The design came out larger, so we build with one
butterfly, and the estimate is kept below only for comparison.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Count
     - Original estimate, B = 2
     - Measured, B = 2
     - Measured, B = 1
   * - synthesized cells
     -
     - 47,287
     - 42,355
   * - registers
     -
     - 8,182
     - 7,521
   * - placed cells, before the clock tree
     - 38,000
     - 49,019
     - about 45,700
   * - placed cells, routed
     -
     -
     - 48,367

The synthesized counts come from the sizing runs (commit "Build with one
butterfly, nearer the planned size") and the synthesis of the current
RTL. The placed count at two butterflies is from the first placement
trial, and the one at one butterfly from early sign-off on the placed
DEF, which finds 45,743 cells on rows. Most of the growth is in three
units. The dechirp has about 10,600 cells against 4,000, because its
two complex multipliers are built from 16 by 8 partial products. The
phase detector has about 4,800 against 1,200, because its CORDIC
datapath is 21 bits wide. The register ring has about 4,500 against
2,500, because the settings exist as staged, held and applied copies
so that a ring reset can never tear an apply.

Kit cells for clock gating, clock selection and synchronization, and the
SRAMs, appear only inside the wrappers ``clock_gate``, ``clock_mux``,
``clock_nand_mux``, ``sync_cell``, ``sram_512x32`` and ``sram_256x32``.

Front end and loop
------------------

For each sample it takes from the FIFO, the front end steps the carrier
NCO and mixes the sample with the cosine and sine of the phase before
that step, which arrive one cycle later from ``sincos``. The mixer forms
I cos + Q sin and Q cos - I sin, rounds them by 12 bits and saturates
to 16 bits, with two pipeline stages for the multiplies. The CIC has
three integrators and three combs with 31-bit registers, so that the
gain of 16^3 = 2^12 (wide) or 32^3 = 2^15 (cruise) fits above the
16-bit input. Its output is rounded by 12 or 15 bits to 16 bits and
saturated.

A flush, at a mode switch, a handover, a loop-state load or the start of
any capture, drops the samples still in the mixer, clears the CIC,
restarts its decimation count and withholds the next three decimated
outputs from the loop and from capture (interface specification, section
What an apply does). The first three outputs after a core reset are
withheld in the same way. We flush because any CIC of two or more stages keeps
history. Take two stages, zero Q input and a value a left in the first
Q integrator. The second integrator grows by a on every sample, so
after a change from decimation 16 to 32 the comb sees 16a and 32a and
puts out 16a instead of zero. After a handover the first outputs would
likewise mix samples rotated by the old and the new NCO phase. The
first outputs after a flush cover only part of the filter's window of
3D - 2 input samples, which is why they are withheld.

The carrier NCO updates its 48-bit phase every cycle as

    phase = load ? load_phase : phase + (step ? freq : 0) + (add ? add_phase : 0)

in one cycle, with no split carry. ``freq`` is the loop filter's
frequency integrator, which is the only frequency register in the
block. ``add_phase`` carries the loop's proportional kick or the
sequencer's handover phase.

The phase detector is a CORDIC in vectoring mode with 16 iterations,
two per cycle, and a fixed latency of 10 cycles. It gives a 16-bit
phase (one turn = 2^16) and a magnitude. A second input takes the
sequencer's peak bin while the loop is open.

For each valid error e with the loop closed, the loop filter forms
E = e << 32 (sign-extended to 48 bits) and updates

    kick = E >>> kp,   freq = freq + (E >>> kf) + rate,   rate = rate + (E >>> kr)

where the old rate enters the frequency sum and kp, kf and kr are the
gain set of the applied mode. A load writes both integrators in one
cycle and the NCO phase in the same cycle. At a mode switch the rate
integrator is rescaled, because it counts per loop sample (interface
specification, section What an apply does).

Acquisition units
-----------------

The capture unit writes 1,024 consecutive decimated samples n = 0 to
1,023 through port 0, samples below 512 into ``u_capture0`` and the rest
into ``u_capture1`` at address n mod 512. Capture is held off during a
sweep because the two buffers hold exactly one block.

For hypothesis rate rho, the dechirp runs two second-order phase
generators, A for n = c and B for n = c + 512, over c = 0 to 511. Each
steps phi(n + 1) = phi(n) + d(n) and d(n + 1) = d(n) + rho, from
phi(0) = 0 and d(0) = rho >>> 1, so that phi(n) = rho n^2 / 2. B starts
at phi(512) = rho << 17 and d(512) = (rho >>> 1) + (rho << 9). The
dechirp reads both buffers on port 1 at address c, multiplies each
sample by exp(-j 2 pi phi / 2^48) using ``sincos`` of phi[47:38], rounds
by 15 bits, saturates to 16 bits, and writes the pair to the FFT engine
at bitrev10(c) and bitrev10(c + 512). A pass takes 512 cycles.

The FFT engine computes a 1,024-point radix-2 decimation-in-time
transform in place, from bit-reversed input to natural-order output, in
10 stages. A butterfly forms X = (A + W B) / 2 and Y = (A - W B) / 2,
with W B rounded to 16 bits (by 15 bits, half up) and the halving
rounded half up, both saturated to 16 bits. In the stage with span
h = 2^s and pair (i, i + h), the twiddle index is
k = (i mod h) (512 / h) and W = exp(-j 2 pi k / 1024). Table entry k
serves k below 256, and k of 256 or more uses entry k - 256 times -j.

The peak search forms max(\|re\|, \|im\|) + (min(\|re\|, \|im\|) >>> 1) as a
17-bit magnitude for each bin of the last stage's write-back, and keeps
the strongest bin of the transform. Which of equal bins in one
transform is kept is not specified. The sequencer keeps the best over
the sweep, and only a strictly greater magnitude replaces it, so a tie
between hypotheses keeps the earlier one.

Sequencer, turnaround and downlink
----------------------------------

After a core reset the sequencer fills the twiddle table with 256
entries and then waits for a command. An acquisition is a capture
followed by a sweep over the hypotheses h = 0 to H - 1, each with
rho = RATE_BASE + h RATE_STEP. After the sweep the sequencer compares
the best magnitude with THRESHOLD and either hands over or starts a new
capture. The handover values are in section Acquisition arithmetic, and
the order of commands and the cases where they meet are in the
interface specification.

The turnaround forms one downlink word at every boundary with a 48 by
32 bit multiply, pipelined or sequential. Its ramp adds RAMP_RATE every
64 core cycles from the core reset on, counted by its own free-running
6-bit counter, so the commanded Doppler-rate ramp keeps its slope when
the uplink fades and substitute boundaries take over. In release 1.0
the ramp stepped at each boundary and ran at half rate without uplink.
TURN_RATIO folds the turnaround ratio 240/221 and the change from ADC
samples to ``clk_dac`` cycles (19.5/52) into one factor, 0.4072398 x
2^31 at reset. The word
passes to the ``clk_dac`` domain through a request/acknowledge handshake
with held data. The downlink NCO adds the word to its phase every ``clk_dac``
cycle and drives cosine and sine from registers at the pins.

Latency budgets
---------------

Stages are cut against the logic budget in section Timing budgets. The
latencies below are budgets. Those marked fixed are part of the
function and must be met exactly.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Budget (core cycles)
     - Note
   * - ``sincos``, phase in to cosine and sine out
     - 1
     - fixed
   * - mixer, sample and sine in to rounded product
     - 3
     -
   * - phase detector
     - 10
     - fixed
   * - loop filter, error in to integrator update
     - 8
     -
   * - register transfer to the NCO
     - 2
     -
   * - loop transport, phase detector input to new frequency
     - 20
     - limit 24
   * - dechirp pass, first read to last write
     - 512 + 16
     -
   * - FFT stage, with pipeline drain
     - 512 + 24 (two butterflies 256 + 24)
     -
   * - peak search after the last write
     - 4
     -
   * - handover values after the decision
     - 60
     - handover at a decimator output aimed three ahead
   * - twiddle fill after core reset
     - 300
     -
   * - turnaround, boundary to word
     - 48
     - below 64, one word per loop sample

The transport budget is 10 cycles of phase detector, 8 of loop filter
and 2 of register transfer, 20 of the 24 that the loop design assumes.
The telemetry register TRANSPORT reports the worst value seen, and the
testbench measured 13 cycles (commit a7bbd35 and later).

Number formats
==============

Model and RTL agree bit for bit on the formats below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Format
   * - phase
     - 48-bit unsigned, one turn = 2^48
   * - carrier frequency word
     - 48-bit two's complement, turns per ADC sample x 2^48
   * - rate integrator
     - 48-bit two's complement, carrier frequency word change per loop
       sample
   * - hypothesis rate rho
     - 48-bit two's complement, turns per loop sample squared x 2^48
   * - downlink word
     - 48-bit two's complement, turns per ``clk_dac`` cycle x 2^48
   * - turnaround ratio
     - 32-bit unsigned, value / 2^31
   * - phase error and handover angle
     - 16-bit two's complement, one turn = 2^16
   * - ADC sample
     - 12-bit two's complement I and Q
   * - mixer, CIC and memory samples
     - 16-bit two's complement, memory word [31:16] real, [15:0]
       imaginary
   * - peak magnitude
     - 17-bit unsigned
   * - gains kp, kf, kr
     - 6-bit unsigned right-shift amounts

A right shift by n that is said to round adds 2^(n - 1) first and
then shifts arithmetically, which rounds half up. Saturation is to the
stated width. All 48-bit sums wrap.

The sine table holds T[i] = floor(32767 sin(2 pi i / 1024) + 0.5) for
i = 0 to 256. It is generated into ``rtl/sine_table_pkg.sv`` by
``model/gen_sine_table.py``. ``sincos`` takes a 10-bit phase p, splits
it into quadrant q = p[9:8] and index i = p[7:0], and registers the sine
and cosine given below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - q
     - sine
     - cosine
   * - 0
     - T[i]
     - T[256 - i]
   * - 1
     - T[256 - i]
     - -T[i]
   * - 2
     - -T[i]
     - -T[256 - i]
   * - 3
     - -T[256 - i]
     - T[i]

Users pass bits 47:38 of a 48-bit phase, truncated.

For scale, one unit of the carrier frequency word is 69.3 nHz, so 1 Hz
is about 14,434,614 units. One unit of the rate integrator is 84.4 mHz/s
in wide and 42.2 mHz/s in cruise, and one unit of rho is 5.28 mHz/s in
wide and 1.32 mHz/s in cruise.

Memories
========

All seven macros are sky130 OpenRAM 1rw1r macros. Port 0 reads and
writes and has its data pins on the macro's south edge. Port 1 only
reads and has its data pins on the north edge. Both ports run on
``clk_core``, each through a clock gate of its own. Read data leave the
macro after the falling edge, so a read has half a period before the
register that takes it.

.. list-table::
   :header-rows: 1
   :widths: 24 34 16 26

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_capture0``, ``u_capture1``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.1 x 416.5
     - samples 0 to 511 and 512 to 1,023
   * - ``u_bank0`` to ``u_bank3``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.8 x 397.5
     - FFT working store
   * - ``u_twiddle``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.8 x 397.5
     - twiddle table

Each wrapper instance in the top holds one macro named ``u_macro``, with
the write mask tied to all ones, chip select the inverse of enable and
write enable the inverse of write. From release 2.1 the wrapper also
holds a clock gate for each port, ``u_port0_gate`` and ``u_port1_gate``,
whose outputs ``clk_port0`` and ``clk_port1`` drive the pins ``clk0`` and
``clk1``. Each gate opens on its port's enable, so a clock pin sees a
rising edge exactly when the port samples a low chip select, and stays
low otherwise. The gate passes the whole high phase, so a read completes
after the falling edge as before, and the read registers take port-1 data
at the next edge of ``clk_core``. The wrapper's test enable is ``scan_en``
(section Scan).

In simulation each wrapper checks every access. A port whose enable is
high at a rising edge of ``clk_core`` must see that edge at its clock pin,
or the simulation reports an access with the gate shut and fails. The
check is left out of synthesis and equivalence, which define
``SYNTHESIS``, and runs in the simulator and in Verilator, which sign-off
uses for the testbench.

The twiddle table entry k holds {cos, sin} = {T[256 - k], T[k]} for k =
0 to 255, both non-negative, so W = cos - j sin. The sequencer fills it
after each core reset, and the FFT engine reads it on both ports.

Bank mapping
------------

The bank map is designed for two butterflies, which need four reads and
four writes a cycle. With four banks that is exactly one port-1 read
and one port-0 write per bank, so the mapping must be free of conflicts
in every stage. One butterfly uses the same map and the same groups of
four addresses, taking one pair of a group in each of two cycles, so
its two reads and two writes a cycle always fall in two different
banks. A 10-bit address a maps to

* bank bit 0 = XOR of all ten bits of a,
* bank bit 1 = XOR of bits 1, 3, 5, 7 and 9 of a,
* word = a[9:2].

For a given word, the four values of a[1:0] give four different banks,
so the map is one to one. In stage s (span 2^s) the pair of a butterfly
differs in bit s, and the second butterfly of a cycle differs from the
first in bit t = s XOR 1. Of bits s and t one is odd and one is even.
Flipping the even bit changes bank bit 0 only, flipping the odd bit
changes both bank bits, and flipping both changes bank bit 1 only, so
the four addresses of a cycle always fall in four banks. Each address is
read once and written once in a stage, always at a later cycle, and a
stage is drained before the next one reads, so a read never meets a
write to the same address.

As an example, take stage 5 (s = 4, t = 5, span 16) and the cycle whose
base address is 0x203.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 30

   * - Role
     - Address
     - Bank
     - Word
     - Twiddle
   * - butterfly 0, A
     - 0x203
     - 1
     - 128
     - k = 96
   * - butterfly 0, B
     - 0x213
     - 0
     - 132
     -
   * - butterfly 1, A
     - 0x223
     - 2
     - 136
     - k = 96
   * - butterfly 1, B
     - 0x233
     - 3
     - 140
     -

Both butterflies use table entry 96 here. In odd-numbered s the two
twiddle indices differ by 256, so they still share one table entry, the
second one times -j. The dechirp's two writes a cycle, at bitrev10(c)
and bitrev10(c + 512), differ in bit 0 and so in bank bit 0 (for c = 5,
addresses 0x280 and 0x281 in banks 0 and 1).

The read-data registers sit at the port-1 pins with nothing else on
that path, because that read has only half a period. The write-back to
port 0 crosses to the other edge of the macro, and has a pipeline stage
of its own.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 14 36 16 34

   * - SDC clock
     - Source
     - Period (ns)
     - Modes
   * - ``clk_hi``
     - port ``clk_hi``
     - 12.820
     - wide, cruise, shift (clock generator only)
   * - ``clk_lo``
     - port ``clk_lo``, rising edges aligned with ``clk_hi``
     - 25.640
     - wide, cruise, shift (clock generator only)
   * - ``clk_core``
     - mux output, from ``clk_hi`` (wide) or ``clk_lo`` (cruise)
     - 12.820 or 25.640
     - wide, cruise
   * - ``clk_adc``
     - port ``clk_adc``
     - 51.280
     - wide, cruise
   * - ``clk_dac``
     - port ``clk_dac``
     - 19.230
     - wide, cruise
   * - ``clk_ring``
     - port ``clk_ring``
     - 100.000
     - wide, cruise
   * - ``test_clk``
     - port ``test_clk``
     - 50.000
     - shift

Uncertainty is 0.4 ns for setup and 0.05 ns for hold on all clocks.
Setup is timed at ss_100C_1v60 and hold at ss and ff_n40C_1v95, with 5%
OCV. The timing exceptions are listed in section Timing exceptions.

The SRAMs have typical views only, so their cell delays get 10% either
way in place of 5% (``-cell_delay`` 0.90 early, 1.10 late), and from
release 2.1 their setup and hold requirements move 10% in the
pessimistic direction too. The setup requirement at an SRAM input is
raised by a late check derate (``-cell_check`` 1.10: 0.103 to
0.113 ns). The hold requirement moves toward positive, which for the
views' values, all -0.056 ns, is 0.0056 ns later (-0.050 ns); a factor
above one would relax it. It is written as hold uncertainty of
0.0556 ns, in place of 0.05 ns, at the 14 SRAM clock pins (with the
setup uncertainty of 0.4 ns repeated there, since a pin's uncertainty
replaces its clock's), because sign-off's constraint check reads any
early check derate below one as a relaxation. A view with other hold
values would need a new figure (``constraints/environment.tcl``).

Glitch-free mux
---------------

``clk_lo`` comes from the chip synthesizer beside ``clk_hi``, so there
is no divider in our clock path. The mux in ``clock_gen`` gates each of
its three legs (``clk_hi``, ``clk_lo`` and ``test_clk``) with a
sky130_fd_sc_hd__nand3_4 that has the clock on A and the leg's enable
on both B and C. A fourth nand3_4 combines the legs, with ``test_clk``'s
leg on A, ``clk_lo``'s on B and ``clk_hi``'s on C. The four cells sit in
the wrapper ``clock_nand_mux``, and the combining NAND's output net
``clk_core`` is the measuring point. Each clock edge passes one rising
and one falling transition of the same cell type, so their delays
nearly cancel, and nothing non-inverting sits before the measuring
point.

The margin is small. In wide each half period is 6.410 ns and the
minimum pulse is 6.4 ns, so the mux may distort the duty cycle by 10 ps
at ss, tt and ff, with a 50% duty cycle at the pins. An AND-OR mux would
lose 0.2 to 0.6 ns of the low phase at ss, and a mux2 in the path
another 0.25 ns, which is why none is used.

A rising clock edge passes the leg's fall and the combine's rise, and a
falling edge the leg's rise and the combine's fall. The low phase of
``clk_core`` is therefore the half period less the duty-cycle
distortion

    DCD = (out fall - out rise) - (leg fall - leg rise)

and a high phase is longer by the same amount. The first mux had NAND2
legs, and they did not cancel. A NAND3 falls through three series
transistors and its fall is much slower than its rise, which a NAND2
leg does not match. DCD was +66, +33 and +30 ps at ss, tt and ff, and
the annotated check (``make check-mux``) gave a low phase of 6.353 ns at
ss with 20 fF on ``clk_core`` and 6.219 ns with the trunk on the mux
output. A NAND3 leg with its enable on two inputs pulls down through the
same stack as the combine, so its difference cancels the combine's.

The table gives the annotated figures with NAND3 legs (commit "Balance
the glitch-free mux with NAND3 legs"), at 0.1 ns pin slew, 13 fF on
``clk_core``, no wire on the leg nets and 10 fF on the monitor port.
Each delay is that of one cell, leg or combining NAND, on the edge
named.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 16 16 12 12

   * - Corner
     - Leg fall (ns)
     - Leg rise (ns)
     - Out rise (ns)
     - Out fall (ns)
     - DCD (ps)
     - Monitor DCD, first pair (ps)
   * - ss
     - 0.1332
     - 0.1117
     - 0.1815
     - 0.2047
     - +1.7
     - +1.3
   * - tt
     - 0.0734
     - 0.0832
     - 0.1084
     - 0.0960
     - -2.6
     - -5.8
   * - ff
     - 0.0452
     - 0.0677
     - 0.0801
     - 0.0585
     - +0.9
     - -0.6

The shortest pulse is now 6.408 ns on ``clk_core`` at ss, tt and ff, and
6.403 ns on ``clk_core_mon`` (ss, minimum SDF). The balance depends on
the loads. At ss DCD grows by 1.5 ps per fF on ``clk_core`` and falls by
3.3 ps per fF on a leg net, and at ff the 10 ps budget holds only up to
about 0.13 ns of pin slew. The layout must therefore keep these rules:

* each leg abuts the combining NAND, so that a leg net is at most about
  3 um long,
* ``clk_core`` drives only the monitor inverter and one clkbuf_16 at the
  root of the tree, with 11 to 15 fF on the net besides the monitor
  input,
* the four NANDs and the two monitor stages are never resized or
  buffered,
* ``clk_core_mon`` is loaded with 5 to 10 fF,
* the clock pins are driven at 50% duty cycle with 0.08 to 0.12 ns of
  slew (integration notes, section Clocks).

Each leg has two enable flops on the falling edge of its own clock. A
leg turns on only after it has seen both flops of the other leg low
(break-before-make), and it changes while its clock is low, so
``clk_core`` stays low between the last pulse of the old leg and the
first of the new one. A switch from wide to cruise takes two falling
edges of ``clk_hi``, two of ``clk_lo`` and one more ``clk_lo`` cycle,
about 103 ns. In ``test_mode`` the ``clk_hi`` and ``clk_lo`` enables are
forced low and the test leg is on. The enable flops have no reset.
From an unknown state they settle within a few cycles, since the
request is for wide during a core reset.

The mux switches only at a boundary, on the applied MODE. The enables
are not held constant by case analysis, so the gating checks of both
legs are timed in wide and in cruise, at ss and at ff.

``clk_core_mon`` taps the measuring point through two inverters in the
same wrapper, a sky130_fd_sc_hd__bufinv_8 (``u_monitor``) and a
sky130_fd_sc_hd__inv_12 (``u_monitor_out``). The testbench cannot look
inside the design, so it measures pulse widths there. A kit buffer adds
15 to 30 ps of distortion at ss. The first pair we used, a clkinv_2 and
a clkinv_4, looked balanced in the table above but shortened the high
pulse by 5 to 12 ps on the routed layout, because the clkinv_2 drives
about 30 um of wire to the second stage. With extracted parasitics the
bufinv_8 lengthens a high pulse by 15 to 17 ps and the inv_12 shortens
it by 13 to 16 ps at ss, tt and ff, so the pair stays within 2 ps on
the routed layout with 5 to 10 fF on the port. The bufinv_8 also loads ``clk_core`` with
2.3 fF instead of 5.2 fF, which costs the mux output about 2 ps at ss.
The annotated checks measure both ``clk_core`` and ``clk_core_mon``, at
5 fF and at 10 fF on the port.

Test muxes
----------

``clk_adc``, ``clk_dac`` and ``clk_ring`` each pass a test mux (the
wrapper ``clock_mux`` around one sky130_fd_sc_hd__mux2_2, selected by
``test_mode`` with ``test_clk`` on A1). In shift mode all domains run
on ``test_clk``. ``clk_core`` has one tree behind the glitch-free mux,
which must meet 0.6 ns skew and 3.5 ns insertion from the clock pin in
all three modes, at ss and at ff.

Clock gating
============

Most registers of the core load only on an enable, so from release 1.2
twelve register groups take ``clk_core`` through a clock gate. Release
2.1 adds a gate at each of the fourteen SRAM clock pins, which makes 26
gates in ``loddon_tbb``. Each gate is an instance of the wrapper
``clock_gate`` (one sky130_fd_sc_hd__sdlclkp_4, a latch that is open
while the clock is low, followed by an AND). It sits inside its unit as
``u_<group>_gate``, and its output net is ``clk_<group>``. The SRAM gates
sit inside the SRAM wrappers as ``u_port0_gate`` and ``u_port1_gate``,
so the checks name them by instance and port (``capture0_port1``). The
clock generator, every synchronizer and reset synchronizer, and all logic
on ``clk_adc``, ``clk_dac`` and ``clk_ring`` stay ungated.

The rule for every gate is that its enable must be high in each cycle at
whose closing edge any register of its group loads, clears, counts or
shifts a valid. The enable comes from registers on the ungated
``clk_core``, never from a register behind the same gate, with at most a
few gates of logic after them. It is therefore settled for the whole
cycle before the edge that it opens, while the latch is transparent. The
gate's clock pin sits above the group's part of the tree and sees each
edge early by that part's insertion delay, which is why deep enable logic
is not allowed. The control registers that feed the enables (states, busy
flags, counters and pipeline valids) stay on ``clk_core``.

An SRAM port's group is its macro pin, and its enable is the port's own
enable, which is high in exactly the cycles at whose closing edge the
port reads or writes. All seven wrappers meet the rule with no logic
after the register. The capture buffers' write enables are the capture's
``capture0_write`` and ``capture1_write`` registers, their read enable is
the dechirp's ``capture_read_enable`` register, and the bank and twiddle
enables are the FFT engine's ``bank_p0_enable``, ``bank_p1_enable``,
``twiddle_p0_enable`` and ``twiddle_p1_enable`` registers (port-0 write
is the same register as port-0 enable). Every one of them is on the
ungated ``clk_core`` and is reset by the core reset.

Gates
-----

Flops are counted on the synthesized netlist at one butterfly. The share
of ``clk_core`` edges that pass each gate is taken from the workload run
of the testbench in wide. Tracking is counted from the handover to the
end of the run, and acquisition from the first START to the handover.

.. list-table::
   :header-rows: 1
   :widths: 24 22 7 27 10 10

   * - Gate
     - Group
     - Flops
     - Enable and its source
     - Tracking
     - Acquisition
   * - ``u_acq_sequencer.u_acquire_gate``
     - sweep results, handover multiplier, loop load words
     - 513
     - sequencer ``state`` in START, SWEEP, DECIDE, PHASE or COMPUTE
     - 0
     - 41.0%
   * - ``u_acq_capture.u_capture_gate``
     - capture address and data
     - 41
     - ``busy``, a loop sample and no ``start`` (capture counter,
       front-end ``loop_valid``, sequencer ``capture_start``)
     - 0
     - 0.9%
   * - ``u_dechirp.u_dechirp_gate``
     - phase generators, sine lookups, products, output words
     - 768
     - ``start`` or ``busy`` (sequencer ``dechirp_start``, dechirp pass
       control)
     - 0
     - 3.7%
   * - ``u_fft_engine.u_transform_gate``
     - read and write addresses and data, butterfly
     - 852
     - ``start``, ``busy``, ``load_valid`` or ``tw_fill_valid``
       (sequencer ``fft_start``, FFT sequencing, dechirp valids)
     - 0
     - 40.9%
   * - ``u_peak_search.u_peak_gate``
     - magnitude pipeline and running best
     - 338
     - ``clear``, a result, or a result in the last three cycles
       (sequencer ``fft_start``, FFT tag, own ``arrivals`` record)
     - 0
     - 3.7%
   * - ``u_front_end.u_comb_gate``
     - decimated word, combs and delays, ``loop_i`` and ``loop_q``
     - 444
     - decimating integrator update, ``decimated_valid``, a comb valid
       or ``flush``
     - 7.8%
     - 7.8%
   * - ``u_carrier_nco.u_nco_gate``
     - phase accumulator and its lookup
     - 80
     - ``step``, ``add_valid`` or ``load_abs`` (FIFO, loop filter kick,
       sequencer handover, ring state load)
     - 25.0%
     - 25.0%
   * - ``u_phase_detector.u_cordic_gate``
     - CORDIC stages and result
     - 525
     - an input valid or any stage valid
     - 15.5%
     - 15.6%
   * - ``u_loop_filter.u_filter_gate``
     - error, gain shifts, integrators, error and transport telemetry
     - 304
     - an error taken, ``error_valid``, ``step_valid``, ``load``,
       ``snapshot``, ``cruise`` unlike ``cruise_applied``, or a
       transport count
     - 20.2%
     - 1.6%
   * - ``u_turnaround.u_product_gate``
     - sample words, ratio multiplier, downlink word
     - 230
     - ``sample_strobe``, ``busy`` or ``launch``
     - 15.6%
     - 15.6%
   * - ``u_config_regs.u_settings_gate``
     - applied settings and loop-state values
     - 427
     - ``apply_now`` (synchronized request, acknowledge, boundary)
     - one edge per APPLY
     - one edge per APPLY
   * - ``u_config_regs.u_telemetry_gate``
     - snapshot words, loop-sample count
     - 512
     - ``snapshot_take`` or a loop sample
     - 1.6%
     - 1.6%
   * - ``u_capture0.u_port0_gate``, ``u_capture1.u_port0_gate``
     - capture buffer write port
     - 0
     - ``capture0_write``, ``capture1_write`` (capture write-port
       registers)
     - 0
     - 0.5% each
   * - ``u_capture0.u_port1_gate``, ``u_capture1.u_port1_gate``
     - capture buffer read port
     - 0
     - dechirp ``capture_read_enable``
     - 0
     - 3.7% each
   * - ``u_bank0.u_port0_gate`` to ``u_bank3.u_port0_gate``
     - bank write port
     - 0
     - FFT engine ``bank_p0_enable`` (dechirp loads, butterfly
       write-back)
     - 0
     - 20.2% each
   * - ``u_bank0.u_port1_gate`` to ``u_bank3.u_port1_gate``
     - bank read port
     - 0
     - FFT engine ``bank_p1_enable`` (butterfly reads)
     - 0
     - 18.3% each
   * - ``u_twiddle.u_port0_gate``
     - twiddle table write port
     - 0
     - FFT engine ``twiddle_p0_enable`` (dechirp ``tw_fill_valid``)
     - 0
     - 0 (256 edges after each core reset)
   * - ``u_twiddle.u_port1_gate``
     - twiddle table read port
     - 0
     - FFT engine ``twiddle_p1_enable`` (butterfly reads)
     - 0
     - 36.7%

The register gates hold 5,034 flops, and 897 flops stay on ``clk_core``.
The SRAM gates hold no flops, since each drives one macro clock pin. No
memory is read or written in tracking, so none of them opens there. The
SRAM rows come from the workload run on the release 2.1 RTL, with an
edge counter on every gate (111,623 core cycles of acquisition and 25,476
of tracking), in which the other rows came out as before. The
largest ungated group is the front end's mixer and integrators (365
flops with the valids and output flags). They load on four successive
cycles of each ADC sample, so in wide a gate over them would be open on
every edge. The sequencer keeps 173 ungated flops (state, counters,
command pulses and results), the FFT engine 166 (sequencing, tags and
port enables), the turnaround 62 (ramp and handshake) and the other
units 131 between them. In cruise the NCO gate opens on every other edge,
because a sample arrives every 2 core cycles, and the other figures stay
about the same.

At two butterflies (loddon_tbb_dual) the second butterfly's registers take
gates of their own, on the same enables as the first unit's, so the design
has 28 gates, with the same fourteen SRAM gates.
``u_fft_engine.g_second.u_second_transform_gate`` clocks the second
unit's operand registers and its butterfly (452 flops), and
``u_peak_search.g_second.u_second_peak_gate`` the absolute values and
magnitudes of lanes 2 and 3 (214 flops). The first unit's gates keep the
852 and 338 flops of the table.

Wake-up
-------

No group needs an early enable. Each enable is the group's own load
condition, or a superset of it, so it rises one cycle before the first
edge that the group needs and the latch passes that edge. The transform
(5,190 cycles), the sweep (45,713 cycles with the decision) and the loop
transport delay (13 cycles) keep their 1.1 counts. For example, the
sequencer's ``dechirp_start`` register is high in the cycle before the
first edge of a dechirp pass, and the dechirp's own ``busy`` holds the
gate open from that edge to the last output word.

The acquisition engine's gates follow the work itself, not the
sequencer's state, because some of that work runs while the sequencer is
in IDLE or TRACK. After every core reset the sequencer leaves FILL for
IDLE at once, while the dechirp still writes the 256 twiddle entries
(its gate is open for 259 cycles and the FFT engine's for 256). An abort
or a ring state load in the middle of a sweep leaves the dechirp or the
transform to finish under their own ``busy``, as in 1.1, so the next
START finds the dechirp idle. START itself loads CENTER_FREQ into the
loop's load register, which is why START opens the sequencer's gate.

Resets and mode switches
------------------------

A core reset clears every enable source asynchronously. ``clk_core``
keeps running while the reset is held, so each gate closes within one
low phase. Gated registers with a reset are cleared without a clock.
Registers without a reset keep their old contents until their first
load, and no output reads them before it. When the reset is released,
the FILL pulse opens the dechirp and FFT gates and the twiddle table's
write port for the twiddle fill.

An ADC reset also resets the FIFO's read side, so ``fifo_valid`` stays
low and the NCO and comb gates stay closed until samples return. The
front end's substitute boundaries come from its ungated idle counter,
and they open the turnaround's gate every 128 cycles. A DAC reset clears
the downlink request and its acknowledge synchronizer, which are both
ungated. The next launch opens the turnaround's gate to load the word. A
ring reset reaches the core only as a request that falls, so it opens no
gate and clears no gated register.

A mode switch is an APPLY. The settings gate passes the one edge that
loads ``mode_cruise``, and the command pulse in the next cycle flushes
the front end through the open comb gate. The loop filter's gate opens
for the edge where ``cruise`` first differs from ``cruise_applied``, so
the rate integrator is rescaled on time. Every gate's latch is behind
the glitch-free mux, which keeps each ``clk_core`` pulse at least 6.4 ns
wide across the switch (section Glitch-free mux).

Scan
----

The test enable of every gate is the port ``scan_en``. In shift every
gate is open, so the chains run through gated flops as through the
others. In capture (``scan_en`` low) each gate follows its enable, which
is computed from the shifted-in state, so a gated flop captures only when
that state opens its gate. The gate latches are not scan flops and are
on no chain. In the functional modes ``scan_en`` is held low.

The SRAM gates take ``scan_en`` as well, through the wrappers'
``test_enable`` input, so in shift both clock pins of every macro see
every ``test_clk`` edge, as they did before the pins had gates. This is
preferred over gates that follow the port enables in shift (test pin tied
low), because it keeps one rule for every gate and leaves the macros'
clocks in shift mode, and so the tree and the timing in that mode, as in
release 2.0. Following the enables would not protect the memories
either. The port enables, write enables, addresses and data are scan
flops or come from them, so while the tester shifts, each port reads or
writes at random with either choice, and in capture it accesses its macro
whenever the shifted-in state enables it.

The contents of all seven SRAMs are therefore unknown after test. The
capture buffers and banks need nothing, because every acquisition writes
them before it reads them. The twiddle table is written only by the
sequencer's fill after a core reset, so after test the chip must hold
``rst_core_n`` low with ``test_mode`` low, as at power-up, before it uses
the block. The fill that follows the release rewrites all 256 entries
within about 260 cycles, long before the first transform reads them,
since a capture alone takes 1,024 loop samples.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 48

   * - Mode
     - ``clk_core``
     - Decimation
     - Also changes
   * - wide
     - ``clk_hi``
     - 16
     - CIC output shift 12, gain set GAINS_WIDE
   * - cruise
     - ``clk_lo``
     - 32
     - CIC output shift 15, gain set GAINS_CRUISE
   * - shift
     - ``test_clk``
     -
     - all domains on ``test_clk``, reset synchronizers bypassed

Wide serves launch and flyby dynamics, and cruise saves power with half
the core clock. The mode is a setting and changes at a boundary, where
the rate integrator is rescaled and the front end flushed. Shift is
entered by ``test_mode`` alone.

Resets
======

Each domain has its own asynchronous active-low reset pin and a
``reset_sync`` (two flops cleared by the pin, output bypassed to the
pins in ``test_mode``). Where one side of a crossing must also restart
when the other side is reset, the other pin enters that side's
synchronizer as the first stage's data, so it asserts there on the
side's own clock. Cleared at once, it would reach registers of that
side that it does not clear (the drop count, the front end's gap count,
the ring node's frame state, the turnaround's pending word) at any
point of their clock cycle. The core side of the ring crossing is the
exception. A ring reset reaches it only as a request that falls through
the request synchronizer, so that an apply is made whole or not at all.

No reset clears data that another domain reads while that domain can
still serve them. The held settings, the FIFO words and the downlink word
have no reset. The telemetry words are the core's, but the ring node reads
them until the core reset has passed the ring side's synchronizer, so a
core reset only marks them stale. They are cleared once the core sees the
ring side's reset through a two-flop synchronizer on ``clk_core``
(``u_config_regs.u_sync_ring_side``, without a reset of its own). The ring
side enters reset at least one ``clk_ring`` cycle after ``rst_core_n``
falls and stays there at least one more, and the core needs about 103 ns
to switch back to ``clk_hi`` and three of its cycles to see and clear, so
the clear always falls while the ring side is in reset. A frame decided
before then is acknowledged with the last snapshot. A ring reset alone
leaves the telemetry.

An ADC reset clears the FIFO's write pointer at once. The read side's
synchronizer has its first stage on the falling edge of ``clk_core``,
so the read side is in reset by the rising edge at which the pointer's
synchronizer can first show the jump to zero, and never reads a word
at a wrong address. On the write side a core reset arrives two
``clk_adc`` edges late, and the samples stored at those edges go with
the FIFO. The ADC port counts them as drops when the write side
closes, one a cycle in cycles without another drop, so the Gray copy
still steps by one.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Logic
     - Reset pins
     - Clock
   * - core
     - ``rst_core_n``
     - ``clk_core``
   * - FIFO read side
     - ``rst_core_n``, ``rst_adc_n`` (synchronized)
     - ``clk_core``
   * - ring crossing, core side
     - ``rst_core_n``
     - ``clk_core``
   * - downlink crossing, core side
     - ``rst_core_n``, ``rst_dac_n`` (synchronized)
     - ``clk_core``
   * - ADC port, drop counter
     - ``rst_adc_n``
     - ``clk_adc``
   * - FIFO write side
     - ``rst_adc_n``, ``rst_core_n`` (synchronized)
     - ``clk_adc``
   * - ring node, staging registers
     - ``rst_ring_n``
     - ``clk_ring``
   * - ring crossing, ring side
     - ``rst_ring_n``, ``rst_core_n`` (synchronized)
     - ``clk_ring``
   * - downlink NCO and its crossing side
     - ``rst_dac_n``, ``rst_core_n``
     - ``clk_dac``

A core reset never clears the mux's enable flops, since that would cut
a clock phase short (a 4.4 ns low pulse in cruise, or 0.7 ns high in
wide). The core's select register is cleared to wide instead, which
makes a synchronous request carried out on each leg's falling edge.
``clk_hi`` and ``clk_lo`` keep running during the reset, so ``clk_core``
returns on ``clk_hi`` within a few ``clk_lo`` cycles and the core's
synchronizer can release.

The held data of the handshakes have no reset. They change only while
no request is pending, requests are levels, and the receiving side
clears its state synchronously to its clock. A ring reset alone
therefore cannot tear a setting in the core. If the ring side falls out
of a request just as the core reaches a boundary, the core either sees
the request and copies data that are still stable, or it sees the
request gone and copies nothing.

What each reset does at the pins is specified in the interface
specification (sections Resets of one domain and The first cycle after
a reset).

Crossings
=========

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - From, to
     - What
     - Scheme and bound
   * - ``clk_adc``, core
     - samples
     - FIFO of 16 words with 5-bit Gray pointers and two-flop
       synchronizers. Pointer bits are bounded by the smaller period of
       the two clocks, so at most one bit is in flight.
   * - ``clk_adc``, core
     - drop count
     - 16-bit Gray counter, bounded like the pointers
   * - ``clk_ring``, core
     - staged settings, commands
     - level request and acknowledge, data held stable, bounded by the
       core period
   * - core, ``clk_ring``
     - telemetry snapshot
     - level request and acknowledge, data held stable, bounded by the
       ``clk_ring`` period
   * - core, ``clk_dac``
     - downlink word
     - level request and acknowledge, data held stable, bounded by the
       ``clk_dac`` period, one word per boundary
   * - core, ``clk_hi`` and ``clk_lo``
     - mux select
     - two falling-edge enable flops on each leg
   * - reset pins, each domain
     - reset release
     - reset synchronizers

Each crossing path has a ``set_max_delay -ignore_clock_latency`` with
its bound and a ``set_false_path -hold``. Bounding the Gray pointers by
the destination period is not enough. A read pointer bounded by 51.28 ns
could carry bits of four successive values into ``clk_adc`` (2 = 011
and 4 = 110 read as 111 = 5), and the writer could overrun a word not
yet read.

An apply waits for a boundary, at most 128 core cycles, which in cruise
is 3.28 us or 33 ``clk_ring`` cycles. The request needs about 3 core
cycles to reach the core, the acknowledge 3 ``clk_ring`` cycles to
return, and the return to idle the same again, so the apply is pending
for about 41 ``clk_ring`` cycles at most. A snapshot does not wait for
a boundary and is pending for about 8.

Timing exceptions
=================

The constraints have no multicycle paths and no blanket false paths.
Every exception is one of the following.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Paths
     - Modes
     - Exception and reason
   * - crossings, by clock pair
     - all
     - ``set_max_delay -ignore_clock_latency`` with no hold check.
       Gray-coded and synchronized bits are bounded by the shorter
       period of the two clocks, held data by the destination period
       (section Crossings).
   * - reset pins
     - all
     - ``set_max_delay`` of one period (``clk_hi`` in wide and cruise,
       ``test_clk`` in shift) with no hold check, because the pins are
       asynchronous and reach only the reset synchronizers outside
       shift.
   * - ``scan_in`` and every scan data input (SCD)
     - wide, cruise
     - One core period with no hold check, because ``scan_en`` is held
       at 0 and no shift happens. ``scan_out`` has no constraint there,
       since the gate at each chain's end holds it at 0.

The scan exception needs a word. Sign-off times the scan data inputs
even with ``scan_en`` held low, and chain links through lockup latches
join flops of unrelated clocks. Timed as ordinary paths they failed
setup by about 2.5 ns in the functional modes. The bound and the hold
false path to the SCD pins inside ``clk_core`` hide nothing as long as
those pins cannot change the function while ``scan_en`` is 0, and that
is proved twice. The placed, scan-stitched netlist is proved equivalent
to the RTL with ``scan_en`` held at 0 and ``scan_out``, which the RTL
ties low, left out of both (``make equiv-placed``, equivalent in 35 s).
Sign-off's own RTL and equivalence checks also run on the inserted scan
with ``scan_en`` = 0. In shift ``scan_en`` is free, and shift and
capture are both timed against ``test_clk``.

Floorplan
=========

Utilization is the area of standard cells, taps and SRAMs over the core
area, as the placer and the sign-off command count it. The target is 45%
at placement with scan flops, before the clock tree. The plan sized the
core from the estimate below, and the first routed run measured the
placed design at one butterfly.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Planned (mm2)
     - Placed, B = 1 (mm2)
   * - standard cells (original estimate 38,000 at 13 um2)
     - 0.50
     - 0.496
   * - tap cells
     - 0.08
     - 0.050
   * - 2 x 683.1 x 416.54 um + 5 x 479.78 x 397.5 um of SRAM
     - 1.52
     - 1.523
   * - total
     - 2.10
     - 2.069
   * - core
     - 4.67 (at 45%)
     - 4.660
   * - utilization
     - 45%
     - 44.4%

At 3:2 the planned area is 2,647 x 1,765 um. We take 2,644 x 1,763 um
(4.66 mm2), which the placed design fills to 44.4%. The standard cells
and taps fill only about 17% of the 3.14 mm2 left beside the SRAMs,
which is why the SRAMs can keep wide open bands. The outline is fixed
at RTL freeze from the measured cell area.

The SRAMs stand in two rows across the north. The upper row is flipped
(MX) and holds the two capture buffers in the west and banks 2 and 3 in
the east. The lower row (R0) holds the twiddle table under the capture
buffers and banks 0 and 1 under banks 2 and 3. Port 1 of each macro,
whose read has half a period, faces the middle band between the rows.
The read registers, the dechirp and the butterflies sit there, with the
butterflies between the bank rows. Port 0 faces the north band (upper
row) or the south band (lower row), where the write-back stage sits. No
macro is flush with the core edge, because all macros have pins on all
four sides, and the bands are open rows, not blockages.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Band, from south to north
     - Height (um)
     - Holds
   * - south band
     - 640
     - FIFO, front end, NCO, loop, ring, turnaround, downlink
   * - lower macro row
     - 397.5
     - ``u_twiddle``, ``u_bank0``, ``u_bank1``
   * - middle band
     - 250
     - read registers, dechirp, butterflies
   * - upper macro row
     - 416.5
     - ``u_capture0``, ``u_capture1``, ``u_bank2``, ``u_bank3``
   * - north band
     - 59
     - port-0 write registers of the upper row

The upper row is the widest, with 2 x 683.1 + 2 x 479.78 = 2,325.8 um of
macros. With 60 um between macros and at least 20 um to each core edge
it needs 2,546 um, so the core cannot be narrower than that whatever the
measured cell area, and at 2,644 um it has 98 um to spare. The plan
put about 16,000 instances (0.21 mm2) into the middle band's 0.66 mm2,
32% local density, and about 22,000 (0.29 mm2) into the south band's
1.69 mm2, 17%.
In the south band the ADC FIFO, front end, NCO and loop sit in the west
beside the ADC pins, the ring node and configuration registers behind
the south pins, and the turnaround and downlink NCO in the east behind
their pins. ``clock_gen`` sits at the southwest corner beside the clock
pins.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Edge
     - Ports
     - Pins
   * - west
     - ADC
     - 25
   * - east
     - downlink
     - 25
   * - south
     - ring
     - 20
   * - south, west end
     - resets, test
     - 22
   * - southwest corner
     - clocks, ``clk_core_mon``
     - 7

Power grid and IR budget
========================

The grid has met1 rails, met4 vertical straps and met5 horizontal
straps, with met5 crossing the SRAMs to reach their met4 rings (SRAM
supplies vccd1 and vssd1 on VPWR and VGND). Signals use met1 to met4.
The chip grid joins the block at both ends of every met5 strap, and
those points are the sign-off power sources.

Static IR drop is at most 2.5% on VPWR and on VGND, which is 45 mV of
1.80 V each at the typical corner, where sign-off computes it. For the
budget we take 8 mW for each SRAM (56 mW), as the requirements give it
at 78 MHz, and about 30 mW for the logic in wide (an estimate until the
workload run gives its figure), 86 mW or 48 mA in all. Most of it is
drawn in the macro rows and the middle band, about 13 mA/mm2 there. A
met5 strap fed at both ends and loaded evenly drops most at its middle,
by

    dV = J rho (p / w) L^2 / 8

with J the current density, rho the sheet resistance (0.0285 ohm per
square on met5), p the strap pitch, w its width and L = 2,644 um. For
30 mV, leaving 15 mV for met4, the vias, the rails and the SRAM rings,
p / w must stay below 92, for example 1.6 um straps no more than 148 um
apart. The rails and met4 straps carry current over much shorter runs
and add little. The sign-off figure is computed with the workload's
activity.

Clock-tree insertion
====================

The farthest ``clk_core`` sinks are the clock pins of banks 2 and 3, in
the northeast. Between the macros they lie about 3.9 mm from the clock
pins by Manhattan distance, and we allow 4.2 mm for the route through
the channels. A clkbuf_16 every millimetre of met4 costs about 0.37 ns
per millimetre at ss.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Insertion at ss (ns)
   * - pin to mux output
     - 0.4
   * - trunk, 4.2 mm
     - 1.6
   * - two leaf levels and a clock gate
     - 1.2
   * - total
     - 3.2
   * - margin to 3.5 ns
     - 0.3

The tree is therefore a planned trunk from the mux toward the sink
centroid, with as few levels as slew allows. It is tried at placement,
with insertion and skew over every sink (SRAM clock pins and gated
branches included) in each mode at ss and ff, before the floorplan is
frozen (``make check-tree``).

The estimate above did not hold at first. Once the wire capacitance per
layer was fitted to extraction, the first trial, a two-buffer trunk with
the tree builder's leaves under it, gave 4.41 ns of insertion at ss
against the specification's 3.5 ns. Most of it was buffers driving
capacitance: the mux placed 160 um from the pins, a trunk buffer hung on
the mux output 1 mm away, and five tree-builder levels that ran from the
centroid back southwest.

We now build the whole clk_core tree by script. The mux, its enable flops
and the test muxes are locked beside the clock pins, and one clkbuf_16
root 5 um from the combine NAND is the only load on the mux output besides
the monitor. Below it, each level splits its sinks in two across the
longer side at the point of equal estimated load and places a clkbuf_16
at the centroid of each part: 4 trunk buffers (two drivers at each of two
points), 8 taps, 64 branch buffers (two drivers each) and 308 leaves. Every
SRAM clock pin has a leaf of its own, because the two clock pins of a
macro sit on opposite edges. Routed and extracted (commit 49522a2),
insertion at ss is 3.37 ns in wide, 3.34 in cruise and 3.28 in shift, with
0.46 ns of skew, and 1.24 ns at ff. These figures include the SRAM clock
pins and are estimates, since the SRAM views are typical only.

Clock gates in the tree
-----------------------

From release 1.2 the twelve clock gates are nodes of this tree. At ss an
sdlclkp_4 is slower than a clkbuf_16 at the same load, by 0.10 ns at
10 fF, 0.19 ns at 50 fF and 0.40 ns at 150 fF, and its output slew passes
0.26 ns at 50 fF. The 1.1 tree, timed stage by stage on its routed layout,
had its latest sinks (the FFT engine and banks 2 and 3) at 3.313 ns, with
0.187 ns of insertion margin and 0.149 ns of skew margin, so a gated
branch had to get the gate's time back inside the branch. The budget
below, from 1.1's extracted stage delays (runs/clock_gating_budget.rst),
is why no gate adds a stage and none drives a long net.

.. list-table::
   :header-rows: 1
   :widths: 26 22 22 30

   * - Stage of 1.1 (count)
     - Load at ss (fF)
     - Delay at ss (ns)
     - In release 1.2
   * - mux, pin to ``clk_core``
     - 16
     - 0.40 to 0.49
     - unchanged
   * - root (1)
     - 373
     - 0.60
     - unchanged
   * - trunk (4)
     - 118 to 222
     - 0.69 to 0.81
     - a gate whose sinks surround a trunk place takes a trunk buffer's
       place there, on the root net (sequencer, dechirp, FFT engine, peak
       search, phase detector)
   * - tap (8)
     - 116 to 220
     - 0.44 to 0.58
     - every other gate takes a tap's place, at the centroid of its own
       flops
   * - branch (64)
     - 57 to 197
     - 0.35 to 0.56
     - clkbuf_16 beside each gate, one for about five leaves, so the gate
       drives 16 to 35 fF and takes about 0.42 ns instead of the tap's
       0.44 to 0.58 ns
   * - leaf (310)
     - 4 to 132
     - 0.26 to 0.42
     - at most 30 sinks or 60 fF; leaves more than 0.3 ns ahead of the
       latest sink get a clkbuf_4 in front

The gate in place of a tap gets its extra delay back from its light load.
The gates hung on the root net skip a level, which pays for their slow
input slew there. The SRAM clock pins keep leaves of their own on the
ungated tree. Routed and extracted, at ss the tree has 3.411 ns of
insertion and 0.380 ns of skew over all 5,946 sinks in wide (latest sinks
in the FFT engine), and 1.238 ns and 0.151 ns at ff, with 85 ps of
clock-pin slew at tt (main build at 7077d19, ``make check-tree``). The
insertion margin is therefore 0.09 ns, less than 1.1's 0.19 ns.

Release 1.3 keeps that structure and changes the leaves
(runs/tree_1.2.rst, runs/clock_tree_1.3.rst). In 1.2 the 659 leaves'
clkbuf_16 inputs were about a quarter of each large branch net, and the
leaves half of the tree's power in tracking. A leaf now holds up to 40
sinks or 100 fF, a leaf of at most 40 fF is a clkbuf_8, and a leaf more
than 0.3 ns ahead of the latest sink steps down to clkbuf_8 and then
clkbuf_4, within 60 and 30 fF of load for 150 ps of slew at tt, before it
gets a clkbuf_4 in front. The tree has 403 clkbuf_16, 113 clkbuf_8 and
248 clkbuf_4 against 1.2's 782 and 383, and takes 4.41 mW in tracking in
wide against 5.82 mW. Routed and extracted, insertion at ss is 3.392 ns
and skew 0.403 ns in wide, 1.227 ns and 0.152 ns at ff, with 127 ps of
clock-pin slew at tt. The latest sink is a settings register behind a
gate in place of a tap. The same tree on the 1.2 RTL gave 3.320 ns, so
the figure moves by about 0.07 ns with the placement.

Release 2.1 puts each SRAM clock pin behind its port's gate
(runs/clock_tree_2.1.rst). The gate takes the place of the pin's leaf,
beside the pin in the band it faces, on the branch net that fed the leaf,
so no other sink's path changes; the balancing step treats it as a leaf
and can put a pad in front of its clock pin. An sdlclkp_4 with one macro
pin and about 20 um of wire takes about 0.33 to 0.52 ns at ss, about
0.25 ns more than the leaf it replaces, so the SRAM pins, which were
early and padded in 1.3, now lie among the later sinks but are not the
latest. Routed and extracted, insertion at ss in wide is 3.337 ns in
``loddon_tbb`` (SRAM pins 3.01 to 3.32 ns) with 0.375 ns of skew, and
3.467 ns in the derivative (SRAM pins 3.14 to 3.39 ns, the latest sink a
transform leaf) with 0.451 ns of skew; clock-pin slew at tt is 134 and
130 ps. The derivative's insertion has 33 ps of margin to the limit.

Timing budgets
==============

At ss a 12.82 ns cycle loses 0.4 ns of uncertainty, up to 0.6 ns of
skew, about 1.15 ns of scan-flop clock-to-output and setup, and 0.15 ns
of clock-path OCV. That leaves 10.52 ns, and 5% data OCV takes it to
about 10.0 ns of logic a stage. Pipeline stages are cut against 10.0 ns.
At ss a full adder or a mux4 takes about 1.2 ns, so a stage holds about
eight such levels, and a full 16 by 16 multiply takes two stages. The
48-bit phase and frequency accumulators, each with its load mux, close
in one cycle without a split carry. Placed timing at ss, with scan
flops, clock gates, OCV and uncertainty, must be within 5% of the
period before the floorplan is frozen.

The SRAM read has half a period. The macros give read data about
0.48 ns after the falling edge (typical, 0.53 ns with the 10% derate
for their typical-only view). In wide, 6.41 ns less that, 0.4 ns of
uncertainty, 0.6 ns of skew and about 0.15 ns of register setup leaves
about 4.7 ns for the wire to the read register beside the pin
(estimate). In cruise everything has twice the time, and the core's
timing is set by wide.

The port budgets (integration notes, section Port budgets) leave these
margins. The ADC input has 51.28 - 23 - 0.4 = 27.9 ns to the first flop,
and the 2 ns hold at the pin allows at most about 1.9 ns of ``clk_adc``
insertion at the port registers before hold buffers are needed. The
downlink output has 19.23 - 9.6 - 0.4 = 9.2 ns from the port register's
clock to the pin. The ring has 60 ns either way.

Measured timing
---------------

The placement run of commit c703d5a, with ideal clocks at ss, gives a
WNS of -0.160 ns in wide, within 5% of the period (0.64 ns), +2.35 ns in
cruise and +11.5 ns in shift. The first routed run timed all three modes
with extracted parasitics in the flow, with the results below. Router
DRC and antenna violations were both 0. All these slacks, placed and
routed, include paths to and from the SRAMs, whose timing rests on the
typical-only view, so they are estimates. They are the flow's figures,
not sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Setup at ss (ns)
     - Setup at ff (ns)
     - Hold at ss (ns)
     - Hold at ff (ns)
   * - wide
     - +0.984
     - +5.135
     - +0.093
     - 0.000
   * - cruise
     - +1.850
     - +5.257
     - +0.104
     - +0.004
   * - shift
     - +11.178
     - +12.046
     - +0.128
     - +0.013

Test
====

There are eight scan chains, balanced within 2%, stitched by location
after placement, with lockup latches where a chain changes clock tree.
The flops of ``clock_gen``, both stages of every reset synchronizer and
the first stage of every data synchronizer stay off the chains, and no
chain ends on a synchronizer. The reset synchronizers must stay off,
because a shifted 0 in a second stage would clear its whole domain in
the middle of a shift. The spare flip-flops (release 1.3) stay off as
well: an ECO that uses one rewires its D, Q and clock, and on a chain it
would also have to be cut out of the chain and the chain stitched again,
which changes the chain's length and the test patterns. In ``test_mode`` each synchronizer passes its
pin instead. Synthesis at one butterfly gives 7,521 registers, a few of
which stay off the chains, so a chain holds about 940 flops, 2% is
about 19, and one load at 20 MHz takes about 47 us.

The scan ports are in the RTL, with ``scan_out`` tied low until
insertion. Every chain ends in an AND with ``scan_en``, so ``scan_out``
is low in the functional modes, where the chains carry functional flops
and ``scan_en`` is held at 0. Every clock gate is open while
``scan_en`` is high (section Clock gating). The four-state reset
check on the scan-stitched netlist covers this
(``make check-reset-stitched``). How the scan paths are timed outside
shift is in section Timing exceptions.

Acquisition arithmetic
======================

Cycles
------

With B butterflies a stage takes 1,024 / (2B) cycles, so a transform is
5,120 cycles of butterflies at one and 2,560 at two, plus a drain of at
most 24 cycles a stage. A hypothesis adds the dechirp pass (528) and the
peak search (4), and the decision takes at most 100 cycles. The
measured figures come from the testbench (commit a7bbd35 and later) at
one butterfly and from the FFT unit testbench at two.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Core cycles
     - B = 1, planned
     - B = 1, measured
     - B = 2, planned
     - B = 2, measured
   * - transform, first stage-1 read to last stage-10 write
     - 5,360
     - 5,190
     - 2,800
     - 2,630
   * - hypothesis (dechirp, transform, peak)
     - 6,000
     - about 5,710
     - 3,400
     -
   * - hypotheses per sweep
     - 8
     - 8
     - 16
     -
   * - sweep with decision
     - 48,100
     - 45,713
     - 54,500
     -

The bounds on these figures are in section Testbench figures. The
sweep's bound of 64,000 cycles is one block of 65,536 cycles less 2.3%,
which covers a fast ADC clock (100 ppm gives 65,529) and the decision. The measured sweep leaves 18,287 cycles of margin at
one butterfly, and the planned one 9,500 at two. HYPOTHESES resets to
8 x B, which is 8 as built. The dechirp runs ahead of each transform
rather than inside stage 1, since folding it in would need four chirp
generators and four more complex multipliers a cycle.

Handover
--------

When the handover multiplies start, the sequencer aims the handover at
the decimator output three loop samples ahead, because the multiplies
take about 35 cycles and samples can come 16 cycles apart while the
ADC FIFO drains. If that output arrives before the values are ready,
the sequencer aims again at a later one. The handover is never made at
a substitute boundary. Its index N counts decimator outputs from the
first captured sample (N = 0). Let k be the best bin as a signed number
(k - 1024 for k of 512 or more), rho the best hypothesis's rate, D the
decimation during the capture and d = log2 D (4 or 5). Then, all mod
2^48,

    freq = CENTER_FREQ + (k << 38 >>> d) + ((rho (N + 2)) >>> d)

    rate = rho >>> d

    NCO phase = NCO phase + theta0 + ((k (N + 2)) << 38) + ((rho (N + 2)^2) >>> 1)

where theta0 is the angle of the peak bin's value, from the phase
detector's second input, shifted left by 32. A bin is 1/1,024 turn per
loop sample, which is 2^38 / D per ADC sample, and rho is per loop
sample, so both are divided by D for the per-sample NCO. The phase
terms carry the carrier's phase from the first captured sample to
sample N + 2. The loop filter and phase detector drop the samples they
hold and the front end is flushed in the same cycle, and the loop
tracks from there.

The state is extrapolated two loop samples past N because the NCO
phase that the handover adds to already runs about that far ahead of
the decimated sample N, through the CIC's group delay and the
pipeline. Extrapolated only to N, the handover leaves a phase step that
grows with the bin.

For example, in wide with the best bin at 1,000 (k = -24), rho = 4,096
and N = 1,100, so N + 2 = 1,102, the frequency moves by
-24 x 2^34 + 282,112 = -412,316,578,304 units (-28.56 kHz), the rate
becomes 256, and the NCO phase advances by theta0 plus
0x2C00_943E_2000 (0.17188 turn).

Testbench figures
=================

The self-checking testbench prints the figures below, and sign-off
holds them to their bounds. The measured values are from the testbench
at one butterfly (commit a7bbd35 and later). The pulse is measured on
``clk_core_mon`` and the phase error in the mode-switch run.

.. list-table::
   :header-rows: 1
   :widths: 26 44 15 15

   * - Figure
     - Meaning
     - Bound
     - Measured
   * - ``fft_cycles``
     - core cycles of one transform, first stage-1 read to last
       stage-10 write
     - at most 5,600 / B
     - 5,190
   * - ``sweep_cycles``
     - core cycles from the end of a capture to the sweep's decision
     - at most 64,000
     - 45,713
   * - ``hypotheses``
     - rate hypotheses in that sweep
     - at least 8 B
     - 8
   * - ``butterflies``
     - ``BUTTERFLIES`` as built
     -
     - 1
   * - ``transport_cycles``
     - worst loop transport delay
     - at most 24
     - 13
   * - ``min_core_pulse_ns``
     - shortest high or low pulse of the core clock
     - at least 6.4
     - 6.410
   * - ``max_phase_error_deg``
     - worst loop phase error
     - at most 5
     - 0.176

Derivative with two butterflies
===============================

``loddon_tbb_dual`` is the same RTL with ``BUTTERFLIES`` = 2, set by the
package ``rtl/config/loddon_tbb_dual_pkg.sv`` at the head of its file list
(``designs/loddon_tbb_dual.json``), so that synthesis, equivalence,
coverage and the mutant draw all elaborate it as built. The module and its
GDS cell keep the name ``loddon_tbb``, because a chip holds one of the two.
Ports, pin sides and order, SRAMs, clocks, modes, constraints and port
budgets are those of ``loddon_tbb``. ``make DESIGN=loddon_tbb_dual`` builds
it in ``build/dual``, and ``signoff/loddon_tbb_dual.toml`` signs it off
against its own limits.

A transform takes 2,630 core cycles in the testbench (at most 2,800), and a
sweep holds 16 rate hypotheses per capture block. The second butterfly,
its operand registers and lanes 2 and 3 of the peak search have their own
transform and peak gates on the same enables as the first unit's, so the
derivative has 28 gates (section Gates).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``loddon_tbb``
     - ``loddon_tbb_dual``
   * - synthesized cells, registers (release 2.4)
     - 42,958, 7,540
     - 47,785, 8,201
   * - cells, taps and SRAMs at placement (mm2)
     - 2.084
     - 2.139
   * - core (um), utilization
     - 2,644.08 x 1,762.56, 44.7%
     - 2,669.84 x 1,778.88, 45.0%
   * - die (mm2)
     - 4.754
     - 4.844
   * - ``clk_core`` sinks (release 2.4)
     - 6,016
     - 6,688

The outline was derived from the first placement's measured area at 45%
and 3:2 and then fixed (runs/placement_2.0_dual.rst). The macro rows and
band heights are those of ``loddon_tbb``; the upper row's gaps widen with
the core, and the north band is 71 um high. Each design's flow settings
(``designs/``) hold its outline, band heights and clock-tree settings, and
each design's power feed points come from its own grid.

The derivative's clock tree hangs the second butterfly's gates and the
settings, comb and telemetry gates at a trunk place wherever their sinks
lie, and halves a leaf whose sinks lie on both sides of a macro
(runs/clock_tree_2.0.rst). Both rules are off in ``loddon_tbb``. The
derivative pads a leaf only when it leads the tree's latest by more than
0.35 ns, against 0.30 ns in ``loddon_tbb``, since the trial undercounts its
long branch nets below the gates at the trunk places
(runs/clock_tree_2.3.rst).

Known limitations
=================

These were found by tests, by the mutant draw or by reading the design, and
are left as they are. Each is either harmless in operation or outside what a
short test can reach.

* The exact run catches the two mutants that survived release 1.0 (a
  front-end comb bit stuck at 0 and a dechirp partial-sum bit inverted)
  with stimuli chosen by fault simulation in the model. They catch only
  some of the neighbouring faults: the rounding-edge pattern moves loop
  samples for first-comb bits 2 and 6 to 13 stuck at either value, not
  bits 0, 1 and 3 to 5, and the capture's noise shows partial-sum bits 12,
  13 and 15 inverted, not bits 8 to 11, 14 or 16.
* Two mutants of the 1.2 draw survive, and neither can change anything at
  the ports. The FFT engine gate's test pin stuck at 1 only keeps that
  gate open, which costs power; sign-off could not prove it equivalent,
  and its mutant runs use the testbench alone, which cannot see power.
  ``make check-gate-edges`` counts the edges at that gate and would show
  it. ``acquisition_abort`` without a reset is loaded on the first core
  edge in reset, because the clocks run while reset is held, and the value
  it loads is its reset value. Release 1.1's other survivors,
  ``u_peak_search.winner`` without a reset and the ring node's
  ``load_freq`` loaded outside an apply, are not in the 1.2 draw.
* An acknowledged APPLY or SNAPSHOT is dropped if byte 6 arrives while
  ``rst_core_n`` is low or before *e2* of ``clk_ring`` after it rises,
  and is carried out, once the core is released, if byte 6 arrives at
  *e2* or later.
* An ADC reset clears the drop counter in one step, not in Gray code, so a
  snapshot within a few core cycles of it can read a wrong DROPS[15:0].
* The telemetry clear after a core reset falls while the ring side of the
  crossing is in reset because of the clock ratios: the ring side stays in
  reset for at least one ``clk_ring`` cycle, and the core sees it and
  clears within three ``clk_core`` cycles once the mux is back on
  ``clk_hi``. The register ring unit testbench shows it with the core on
  78 MHz throughout; a core reset in cruise, with the mux's switch back to
  ``clk_hi`` in the window, is argued, not simulated there. If the ring
  side never entered reset (``clk_ring`` stopped through the whole core
  reset), the words would keep the last snapshot until it did.
* A ring reset can never tear an apply because an APPLY frame lasts at
  least nine ring cycles, while the core's request synchronizer falls
  within three core cycles. This rests on the clock ratio, with a wide
  margin.
* The FFT engine does not guard a twiddle fill during a transform. The
  sequencer fills the table only after reset, before any transform.
* A second turnaround strobe within nine core cycles restarts the multiply
  and loses the first word. Decimator outputs are at least 16 cycles
  apart, but when the uplink returns its first output can come 1 to 4
  core cycles after a substitute boundary (the ramp run of the testbench
  makes this happen). The substitute's word is then lost and the
  downlink keeps the word before it for one more boundary. Since release
  1.1 the ramp does not depend on boundaries, so no ramp step is lost.
* The twelve testbench runs take 40 to 57 s together on a quiet machine
  (56 s in the release 1.2 sign-off) and 80 to 92 s under load, against
  sign-off's aim of 40 s. The two designs take the same time within about 1%.
* The ramp run holds the words of each mode to one straight line, but
  does not join the two modes, because the ``clk_dac`` part of a word's
  latency is a different number of core cycles in each. Its measured
  spread is 62 and 61 core cycles against limits below 66 and 65. The
  switch is covered by its own run (``make check-ramp-switch``), which
  counts steps from the core reset across a switch to cruise and back.
  That run lets the new rate start at a step up to 16 cycles before the
  first edge of the new clock, so a step gained that close before a
  switch would pass as an early rate change. It tries one switch timing.
* Only 65 of the 169 spare groups keep their flip-flop in release 2.4 (76
  of 170 on the derivative), since a spare flop needs a gated leaf 0.2 ns ahead of the
  latest sink within 120 um. The west and east edges and the row above the
  SRAMs have none.
* The clock-tree insertion margin at ss is 75 ps in ``loddon_tbb`` in
  release 2.4 (3.425 ns, at the clock pin of an SRAM bank behind its port
  gate), missing its goal of 3.407 ns in wide, and about 0.07 ns of it
  moves with the placement: release 2.3's layout had 3.378 ns, at the
  configuration settings registers. A change that moves flops under a gate
  in place of a tap, or the gate, needs ``make check-tree`` before anything
  else. The derivative keeps 88 ps (3.412 ns, at a leaf of the transform
  gate on a long branch net from the gate at the trunk place), missing the
  same goal in wide. Its first layout of release 2.3's RTL, with the pad
  threshold of 0.30 ns, reached 3.592 ns, so the margin depends on the
  trial's pads as much as on the placement (runs/tree_2.4.rst,
  runs/tree_2.4_dual.rst, runs/clock_tree_2.3.rst,
  runs/clock_tree_2.1.rst).
* An ADC reset reaches the FIFO's read side through a first stage on the
  falling edge of ``clk_core``, so that the read side is in reset by the
  rising edge at which the write pointer's synchronizer can show the jump
  to zero. That ordering rests on reasoning: a zero-delay simulation
  resolves both synchronizers at the same edge and cannot show the race
  that a rising first stage would have.
* The SRAM clock energy that decides the SRAM gates is an estimate from
  the kit's transistor netlists without parasitics, for the control logic
  and input flops only (runs/sram_energy_2.1.rst). A read and a write were
  not simulated, since a whole macro takes hours a case, so the SRAM part
  of the power in acquisition is given by the views only.
* Sign-off's constraint check reads an early check derate below one as a
  relaxation, which holds only for positive requirements, so the SRAM hold
  requirement's 10% is written as hold uncertainty at the SRAM clock pins
  (section Clocks), correct only while every hold value of the views is
  negative. Tried again with sign-off 1.6d on the derivative's release 2.1
  layout, ``-early -cell_check 0.90`` on the SRAM cells in place of the
  uncertainty still fails the constraint check in every mode ("the derate
  helps, by 10%").
* ``make check-abort`` ends acquisition in the middle of a transform with
  the real FFT engine, by each kind of APPLY, and in a dechirp pass by an
  abort, a start or settings, at either butterfly count, but not in a
  dechirp pass by a load or a switch, in DECIDE, PHASE, COMPUTE or WAIT,
  nor with settings and an abort in one APPLY. Its loop-state cases read
  FREQ, RATE and PHASE through snapshots, so a wrong value that lasts
  less than the frame and snapshot time (about 90 core cycles after the
  handshake) is not seen. TRANSPORT keeps its worst value since reset, so
  of its two readings across switches only the first can fail on its own.
  The model's mode switch flushes the front end but does not squash the
  phase detector, which the RTL does, and its transport figure meets the
  rule either way. At two butterflies the transform in flight ends
  before the next capture starts, so a capture beside a running transform is
  reached at one butterfly only. It runs on the RTL only, because it reads internal
  signals. The sequencer's next START never waits for the engine's busy;
  that is safe only because a capture outlasts a transform, and no run can
  reach the sweep's guard on the engine's busy.
* The testbench never applies settings during an acquisition, so sign-off's
  mutant draw cannot catch a fault in the sequencer's restart on
  ``settings_applied``. ``make check-abort`` covers it.
* Each gate's enable covers its group's loads by construction and by the
  testbench's runs. A gate that stays open only costs power, so no port
  shows it. ``make check-gate-edges`` counts the edges at every gate in
  tracking and acquisition, and the gating unit testbench checks that
  every gate is shut while its unit is idle.
* An SRAM gate whose enable is tied high changes no data, because the
  macro still takes its chip select at every edge and the chip select
  follows the port's enable. Such a mutant passes every testbench run, so
  sign-off's mutant draw would count it as a survivor. ``make
  check-gate-edges`` catches it, since every SRAM port must pass no edge
  in tracking (fault ``capture_write_gate_open``), and so does the gating
  unit testbench, which holds every SRAM port shut while the block is
  idle. The opposite fault, a gate that stays shut while its port is
  enabled, loses accesses, and the wrappers' access check reports it in
  every simulation of the RTL (fault ``capture_read_gate_shut``).
* At two butterflies the locked testbench writes at most 16 hypotheses, so
  the sequencer's limit of 8 x BUTTERFLIES is taken only by the derivative's
  extra bench (``tb/sweep_limit_tb.sv``), which sign-off runs but does not
  count at a release.
* A CIC output shift in cruise that is one bit off (14 or 16) doubles or
  halves the loop samples but leaves their phase angles almost unchanged,
  so every testbench run passes with it. The loop unit testbench compares
  ``loop_i`` and ``loop_q`` bit-exactly with the model and fails at the
  first cruise output (faults ``cruise_cic_shift_14`` and
  ``cruise_cic_shift_16``). ``make check-switch`` catches the wide shift
  of 12 kept in cruise. It also catches a shift of 16, by a narrow margin
  in rate, but misses a shift of 14.
* The mode-switch run's telemetry tolerances are twice the largest
  difference between model runs with the clock switches moved by up to
  128 cycles, not a closed-form bound.
* ``make check-mux`` reads its SDF without timing checks, because a
  setup or hold miss on a leg's first enable flop, which samples the
  other leg asynchronously, would make it unknown in simulation. The
  check therefore takes either resolution of that flop, and setup and
  hold are left to sign-off and ``make check-gating``.
* ``make check-mux`` (the clock generator alone, without wires) leaves
  the monitor port 1 ps of margin at ss with minimum delays and 5 fF
  (6.401 ns). The routed check has 5 ps.
* Sign-off's RTL reader stores an unpacked array with a reset as one
  vector, so the front end's arrays with a reset (``comb_valid``,
  ``delay_i``, ``delay_q``, ``integrator_i``, ``integrator_q``) and the
  FFT engine's ``tag`` keep no names of their own there. The register
  comparison pairs them by behaviour, and passes, but not one by one.
* About 780 of the 22,996 compare points of sign-off's register
  comparison, in multipliers, CORDIC adders and sine-table outputs, are
  undecided proofs and rest on random cycles. The equivalence proofs of
  the synthesized and the placed netlists cover them.
