=====================
Loddon-TBB interface
=====================

Loddon-TBB takes uplink samples from the ADC, acquires and tracks the
carrier, and drives the downlink NCO's cosine and sine to the modulator.
The chip configures it and reads its telemetry over a daisy-chained
register ring. This document gives everything that can be seen at the
pins, so that a testbench can be written from it. The top module is
``loddon_tbb`` with one parameter, ``BUTTERFLIES`` (1 or 2, default 1).
Where a value depends on it, the value for the default is given too.
Number formats and the arithmetic behind the register values are in the
specification (sections Number formats and Acquisition arithmetic).

Ports
=====

Each data port has a register next to its pin. Inputs are captured by
their first flop on the rising edge of the stated clock, and outputs are
driven directly by a register clocked on the rising edge. Port timing
budgets are in the integration notes (section Port budgets).

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_hi``
     - in
     - 1
     -
     - 78 MHz core clock for wide mode
   * - ``clk_lo``
     - in
     - 1
     -
     - 39 MHz core clock for cruise mode, rising edges aligned with
       ``clk_hi``
   * - ``clk_adc``
     - in
     - 1
     -
     - 19.5 MHz ADC sample clock, asynchronous
   * - ``clk_dac``
     - in
     - 1
     -
     - 52 MHz downlink clock, asynchronous
   * - ``clk_ring``
     - in
     - 1
     -
     - 10 MHz register ring clock, asynchronous
   * - ``test_clk``
     - in
     - 1
     -
     - 20 MHz scan clock, used only while ``test_mode`` is high
   * - ``rst_core_n``
     - in
     - 1
     - async
     - reset of the core domain, active low
   * - ``rst_adc_n``
     - in
     - 1
     - async
     - reset of the ADC domain, active low
   * - ``rst_dac_n``
     - in
     - 1
     - async
     - reset of the downlink domain, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - reset of the ring domain, active low
   * - ``adc_i``, ``adc_q``
     - in
     - 12
     - ``clk_adc``
     - uplink sample, two's complement
   * - ``adc_valid``
     - in
     - 1
     - ``clk_adc``
     - the sample on ``adc_i`` and ``adc_q`` is valid
   * - ``dl_cos``, ``dl_sin``
     - out
     - 12
     - ``clk_dac``
     - downlink carrier, two's complement
   * - ``dl_valid``
     - out
     - 1
     - ``clk_dac``
     - ``dl_cos`` and ``dl_sin`` are valid
   * - ``ring_in_data``
     - in
     - 8
     - ``clk_ring``
     - ring byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - ``ring_in_data`` holds a byte
   * - ``ring_in_sof``
     - in
     - 1
     - ``clk_ring``
     - the byte is byte 0 of a frame
   * - ``ring_out_data``
     - out
     - 8
     - ``clk_ring``
     - ring byte to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - ``ring_out_data`` holds a byte
   * - ``ring_out_sof``
     - out
     - 1
     - ``clk_ring``
     - the byte is byte 0 of a frame
   * - ``test_mode``
     - in
     - 1
     - static
     - selects shift mode
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``test_clk``
     - scan chain inputs, one bit a chain
   * - ``scan_out``
     - out
     - 8
     - ``test_clk``
     - scan chain outputs, tied low in the RTL until scan insertion
   * - ``clk_core_mon``
     - out
     - 1
     -
     - copy of the core clock, tapped after the glitch-free mux

Clocks and modes
================

The core clock ``clk_core`` is made inside the block by a glitch-free
mux. It runs on ``clk_hi`` in wide mode and on ``clk_lo`` in cruise
mode. In shift mode (``test_mode`` high) all domains, the core
included, run on ``test_clk``. The ADC, downlink and ring domains keep
their own clocks in wide and cruise.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - ``clk_core``
     - Decimation
     - Selected by
   * - wide
     - ``clk_hi``
     - 16
     - MODE bit 0 = 0 (the reset value)
   * - cruise
     - ``clk_lo``
     - 32
     - MODE bit 0 = 1
   * - shift
     - ``test_clk``
     -
     - ``test_mode`` = 1

A loop sample comes every 64 core cycles in both modes at the nominal
ADC rate. The switch between wide and cruise happens at the loop-sample
boundary at which a new MODE value is applied (section Applying
settings). While the mux changes legs, ``clk_core`` stays low for a few
cycles of the slower clock. No high or low pulse of ``clk_core`` is
shorter than 6.4 ns, in normal operation, during a switch or during a
core reset.

``clk_core_mon`` shows ``clk_core`` as it leaves the mux, through two
inverters, so that a testbench can measure its pulse widths. It carries
no timing budget and must not clock anything outside the block. The port
is loaded with 5 to 10 fF. At that load the monitor's own distortion is
at most 2 ps: on the routed netlist with extracted parasitics its
shortest pulse is 6.405 ns at ss and tt and 6.408 ns at ff, against
6.406, 6.406 and 6.410 ns at the mux output (``make check-switch-sdf``
at 5 and 10 fF, closure run in runs/signoff_closure.rst). The 6.4 ns
minimum holds at the port as well.

ADC input
=========

A sample is offered on ``adc_i`` and ``adc_q`` with ``adc_valid`` high
at a rising edge of ``clk_adc``. The block registers it at the pin and
writes it into a 16-entry FIFO on the next edge. If the FIFO is full
the sample is dropped and counted in DROPS[15:0]. A sample dropped for
any reason, on a full FIFO or in a core reset, makes the next stored
sample carry a gap flag. The core takes at most one sample
each core cycle, which is at least twice the nominal ADC rate in both
modes, so drops only occur while the core is stopped or in reset. Each
stored sample with the gap flag set is counted in DROPS[31:16] when the
front end takes it. There is no other flow control towards the ADC.

Downlink output
===============

The downlink NCO keeps a 48-bit phase in the ``clk_dac`` domain and adds
the current downlink word to it on every ``clk_dac`` cycle. A new word
arrives from the core once for each loop-sample boundary. The word is

    dl_word = ((freq * TURN_RATIO) >>> 31) + ramp

where ``freq`` is the loop's frequency integrator and ``ramp`` is a
48-bit accumulator in the core, both as they stand at the boundary. The
word of the boundary at which an apply acts is made from FREQ and
TURN_RATIO as they were before it, and the next boundary's word carries
the new values. A
core reset clears the ramp. From then on the ramp adds the applied
RAMP_RATE once every 64 core cycles, counted from the release of the
core reset, whether boundaries come from the uplink or are substitutes.
The ramp therefore has a slope of one RAMP_RATE per 64 core cycles in
both modes, and the words sample it wherever the boundaries fall. With
uplink a word usually carries one step more than the one before. Where
a boundary sits within a few cycles of a ramp step, jitter of the
decimator's output can give two steps or none between two words, and a
substitute boundary comes two steps after the word before. All sums
wrap at 48 bits. ``dl_cos`` and ``dl_sin`` are the cosine and sine of phase
bits 47:38 from the sine table, rounded from 16 to 12 bits (add 8, shift
right by 4) and saturated, so the range is -2048 to 2047. The pipeline
from the phase register to the pins has a fixed length, and
``dl_valid`` travels with it.

After either ``rst_dac_n`` or ``rst_core_n``, the outputs are zero and
``dl_valid`` is low until the first new word after release has reached
the ``clk_dac`` domain. The phase restarts from zero and takes its first
step with the first word, so the first pair with ``dl_valid`` high is
the cosine and sine of that word itself, and each later pair advances by
the word in use. ``dl_valid`` then stays high until the next reset.

Register ring
=============

Frames
------

A frame is seven bytes. Byte 0 is marked by ``ring_in_sof``, and every
byte is qualified by ``ring_in_valid``, so gaps between bytes are
allowed. ``ring_in_sof`` and ``ring_in_data`` are ignored while
``ring_in_valid`` is low.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - 0
     - Hop count. The node serves a frame whose hop count arrives as 0,
       and every node forwards the hop count less one (mod 256).
   * - 1
     - Bit 7 is 1 for a write and 0 for a read. Bits 6:0 hold the
       register address.
   * - 2
     - Status, written by the serving node (0x01 ack, 0x02 not-ready,
       0x03 error). Other nodes forward it unchanged.
   * - 3 to 6
     - Register data, most significant byte first.

Forwarding
----------

Each byte that the node samples at a rising edge *n* of ``clk_ring`` is
driven on ``ring_out_data`` from edge *n* + 1, with ``ring_out_valid``
and ``ring_out_sof`` travelling with it. The delay is the same for every
byte, whether the frame is served or not, and gaps are kept. Only
three fields of a frame are ever changed: the hop count of each frame,
and the status and data bytes of a frame that this node serves.
``ring_out_data`` and ``ring_out_sof`` carry meaning only while
``ring_out_valid`` is high.

A new ``ring_in_sof`` in the middle of a frame aborts the old frame. Its
remaining bytes were already forwarded as they came, and a write in it
takes no effect. Bytes after byte 6, or bytes that arrive after a reset
before any ``ring_in_sof``, are forwarded unchanged and otherwise
ignored.

Serving a frame
---------------

The status is decided at the ``clk_ring`` edge after the one that
samples byte 1, in this order:

#. Not-ready (0x02) while the ring side of the core crossing is in
   reset (section Resets of one domain), or while an apply or snapshot
   handshake is pending.
#. Error (0x03) for an address that the register table does not list,
   or for a write to a read-only register.
#. Ack (0x01) otherwise.

A read with ack replaces bytes 3 to 6 with the register's value at that
edge. A write with ack forwards its data bytes unchanged and takes
effect when byte 6 arrives, so a write frame cut short by a new
``ring_in_sof`` changes nothing.
Frames answered not-ready or error leave all registers as they were and
forward their data bytes unchanged.

Registers
=========

All registers are 32 bits wide. Bits that the table does not list read as 0
and ignore writes. A 48-bit value is split into a LO register with bits
31:0 and a HI register with bits 47:32 in its bits 15:0. The settings
registers (RW) are staging registers in the ring domain. Writing them
changes nothing in the core until an APPLY copies them (section
Applying settings), and a read returns the staged value. The telemetry
registers return the values of the last snapshot (section Telemetry).
APPLY and SNAPSHOT read as 0. The reset values of the RW registers are
restored by ``rst_ring_n`` and the telemetry values by ``rst_core_n``.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 14 50

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - R
     - 0x4C54_4201
     - 0x4C54_4200 + ``BUTTERFLIES`` (0x4C54_4202 with two)
   * - 0x02
     - APPLY
     - W
     -
     - [0] settings, [1] loop-state load, [2] acquisition start,
       [3] acquisition abort
   * - 0x03
     - SNAPSHOT
     - W
     -
     - any write takes a telemetry snapshot
   * - 0x04
     - MODE
     - RW
     - 0
     - [0] 1 = cruise, 0 = wide
   * - 0x05
     - GAINS_WIDE
     - RW
     - 0x0016_0D02
     - [5:0] kp, [13:8] kf, [21:16] kr, loop gains as right shifts in
       wide
   * - 0x06
     - GAINS_CRUISE
     - RW
     - 0x0016_0E03
     - same fields, for cruise
   * - 0x08, 0x09
     - CENTER_FREQ_LO, _HI
     - RW
     - 0
     - carrier NCO frequency during acquisition
   * - 0x0A, 0x0B
     - RATE_BASE_LO, _HI
     - RW
     - 0
     - Doppler rate of hypothesis 0
   * - 0x0C, 0x0D
     - RATE_STEP_LO, _HI
     - RW
     - 0
     - rate step between hypotheses
   * - 0x0E
     - HYPOTHESES
     - RW
     - 8
     - [4:0] rate hypotheses per sweep, reset value
       8 x ``BUTTERFLIES`` (16 with two)
   * - 0x0F
     - THRESHOLD
     - RW
     - 0x400
     - [16:0] peak magnitude needed for a handover
   * - 0x10
     - TURN_RATIO
     - RW
     - 0x3420_6F34
     - unsigned, value / 2^31
   * - 0x11, 0x12
     - RAMP_RATE_LO, _HI
     - RW
     - 0
     - downlink ramp added every 64 core cycles
   * - 0x14, 0x15
     - LOAD_FREQ_LO, _HI
     - RW
     - 0
     - frequency integrator for a loop-state load
   * - 0x16, 0x17
     - LOAD_RATE_LO, _HI
     - RW
     - 0
     - rate integrator for a loop-state load
   * - 0x18, 0x19
     - LOAD_PHASE_LO, _HI
     - RW
     - 0
     - carrier NCO phase for a loop-state load
   * - 0x20
     - STATUS
     - R
     - 0
     - [1:0] state (0 idle, 1 capture, 2 sweep, 3 track; 2 from the
       end of the capture until the handover is made, through the
       decision and the wait for the decimator output that the
       handover is aimed at), [2]
       ``clk_core`` runs on ``clk_lo``, [3] applied mode is cruise,
       [8:4] hypotheses done in the last sweep, [9] the last sweep
       found a peak at or above THRESHOLD
   * - 0x21, 0x22
     - FREQ_LO, _HI
     - R
     - 0
     - frequency integrator
   * - 0x23, 0x24
     - RATE_LO, _HI
     - R
     - 0
     - rate integrator
   * - 0x25, 0x26
     - PHASE_LO, _HI
     - R
     - 0
     - carrier NCO phase
   * - 0x27
     - PHASE_ERROR
     - R
     - 0
     - [15:0] last phase error (signed, one turn = 2^16), [31:16]
       largest magnitude since the previous snapshot (unsigned)
   * - 0x28
     - PEAK
     - R
     - 0
     - [9:0] bin, [19:16] hypothesis of the last sweep's best
   * - 0x29
     - PEAK_MAG
     - R
     - 0
     - [16:0] magnitude of the last sweep's best
   * - 0x2A
     - FFT_CYCLES
     - R
     - 0
     - [15:0] core cycles of the last transform
   * - 0x2B
     - SWEEP_CYCLES
     - R
     - 0
     - [16:0] core cycles of the last sweep, saturating
   * - 0x2C
     - TRANSPORT
     - R
     - 0
     - [7:0] worst loop transport delay since core reset, in core
       cycles
   * - 0x2D
     - DROPS
     - R
     - 0
     - [15:0] ADC samples dropped, [31:16] gaps seen by the front end
   * - 0x2E
     - LOOP_SAMPLES
     - R
     - 0
     - decimated samples passed to the loop since core reset

Any other address, 0x01, 0x07, 0x13, 0x1A to 0x1F and 0x2F to 0x7F
among them, answers with error. All counters wrap except SWEEP_CYCLES.
DROPS[15:0] is cleared by ``rst_adc_n`` and DROPS[31:16] by
``rst_core_n``. LOOP_SAMPLES counts the decimated samples passed to the
loop, in every state of the sequencer, with the loop open or closed.
The three withheld after a flush or a core reset and the substitute
boundaries are not counted, so a host can see from it whether uplink
samples arrive.

HYPOTHESES takes 1 to 8 x ``BUTTERFLIES`` (1 to 8 as built). When
applied, 0 is used as 1 and a larger value as 8 x ``BUTTERFLIES``, while
the register keeps what was written. FFT_CYCLES counts from the first
stage-1 read to the last stage-10 write, and SWEEP_CYCLES from the end
of a capture to the sweep's decision. TRANSPORT counts from a decimated
sample entering the phase detector to the update of the frequency
integrator for that sample.

Applying settings
=================

Loop-sample boundaries
----------------------

The core changes its settings, its mode and its loop state only at a
loop-sample boundary. Each output of the decimator is a boundary. When
the decimator has given no output for 128 core cycles, because no
uplink samples arrive, the front end makes a substitute boundary, and
another every 128 core cycles until the decimator gives an output
again. Settings, loads, commands and mode changes therefore apply with
or without uplink samples, at most 128 core cycles after they reach the
core. The downlink word is also computed at every boundary, substitutes
included. The ramp does not follow the boundaries. It adds RAMP_RATE
every 64 core cycles in any case (section Downlink output), so its
slope is the same with and without uplink samples. A new RAMP_RATE
applies at a boundary like any setting and is added from the next
64-cycle step on.

The ramp counts core cycles, so its slope in time halves when the core
clock drops to 39 MHz in cruise and doubles on the return to wide. The
loop's rate integrator does the opposite at the same boundary: it
doubles its value on the switch to cruise and halves it on the return
(section What an apply does), so the carrier's own rate stays the same in time.
Nothing in the core scales RAMP_RATE, because the commanded one-way
Doppler rate is the host's to give. To keep the ramp's slope in time,
the host stages a doubled RAMP_RATE together with MODE = cruise, and a
halved one together with MODE = wide, and applies each pair with one
APPLY. Both then take effect at the same boundary, and the ramp keeps
its slope across the switch to within one step. A RAMP_RATE applied by
a separate APPLY gives the ramp the wrong slope in time between the two
boundaries.

The APPLY register
------------------

A write of APPLY with ack starts a request/acknowledge handshake to the
core when byte 6 arrives, if any of bits 3:0 is set. A write with bits
3:0 all clear is acknowledged and does nothing. The core acts on the
request at the next boundary, in one core cycle, in this order:

#. Bit 0 copies all staged settings (MODE, both gain sets, CENTER_FREQ,
   RATE_BASE, RATE_STEP, HYPOTHESES, THRESHOLD, TURN_RATIO and
   RAMP_RATE) into the core at once.
#. Bit 3 ends acquisition or tracking. The sequencer goes to idle with
   the loop open, and the frequency and rate integrators keep their
   values. Bits 1 and 2 are then ignored.
#. Bit 1 loads LOAD_FREQ into the frequency integrator, LOAD_RATE into
   the rate integrator and LOAD_PHASE into the carrier NCO's phase, and
   the loop tracks from there. Bit 2 is then ignored.
#. Bit 2 starts an acquisition with a new capture.

The apply is pending from byte 6 of the APPLY frame until the core has
acted on it and the handshake has returned to idle. That takes at most
45 ``clk_ring`` cycles, and all frames that this node serves in the
meantime are answered not-ready. A host therefore repeats a frame that
came back not-ready.

What an apply does
------------------

A change of the applied MODE is a mode switch. At the boundary the
decimation changes, the rate integrator is doubled (to cruise) or halved
by an arithmetic shift (to wide), since it counts per loop sample, and
the gain set of the new mode takes over. The front end is flushed
(see below) and the clock mux is asked to change legs. An apply that
leaves MODE as it was is not a mode switch.

A loop-state load takes the three values as they are, in the units of
the mode applied in the same cycle, without rate scaling.

An acquisition start, from any state, clears the rate integrator, loads
the frequency integrator with CENTER_FREQ, opens the loop and begins a
capture of 1,024 decimated samples. A sweep over the rate hypotheses
follows. If the best peak of the sweep is at or above THRESHOLD, the
sequencer hands over (specification, section Acquisition arithmetic)
and the loop tracks. Otherwise a new capture begins.

The front end is flushed by a handover, a loop-state load, a mode
switch and the start of every capture (an acquisition start, a restart
by settings or by a mode switch, and the new capture after a sweep
without a peak). A flush drops the samples still in the mixer, clears
the CIC and restarts its decimation count, and the next three decimated
outputs are withheld from the loop and from capture. They still count
as boundaries. The phase detector and loop filter drop the samples they
hold. The first three decimated outputs after a core reset are withheld
in the same way.

Telemetry
=========

A write to SNAPSHOT asks the core to copy all telemetry values in one
core cycle into held registers, without waiting for a boundary. The
worst phase error in PHASE_ERROR[31:16] restarts from zero in that same
cycle. The snapshot is pending until the handshake has returned to
idle, at most 10 ``clk_ring`` cycles, and frames are answered not-ready
meanwhile. Reads then return the held values until the next snapshot,
so the registers of one snapshot are always consistent, the LO and HI
halves included. Until the first snapshot after a core reset, all
telemetry registers read 0.

When requests meet
==================

The ring is the only source of settings, and its frames arrive one at a
time, so requests can only meet in the following cases.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A frame of any kind arrives while an apply or a snapshot is
       pending
     - Answered not-ready. No staged register changes and the pending
       request is not affected.
   * - An apply reaches the core during capture or sweep
     - Settings (bit 0), whatever they change, and an acquisition start
       restart acquisition as an acquisition start does, with FREQ =
       CENTER_FREQ, RATE = 0 and the loop open from that boundary, so
       that one capture and its sweep always use one set of settings.
       The new capture begins once a dechirp pass in progress has
       ended, at most about 530 core cycles after the boundary, and
       its first three decimated outputs are withheld. A load ends
       acquisition and tracks. An abort goes to idle. When an apply
       with settings also sets bit 1 or bit 3, the settings still take
       effect, but the load or the abort decides the sequencer's next
       state and no new capture begins.
   * - An apply reaches the core at the boundary at which the sequencer
       would hand over
     - The apply wins and the handover is not made. The cases above
       then decide what follows.
   * - A loop-state load while tracking
     - The integrators and the NCO phase are loaded, the front end is
       flushed and tracking goes on. The telemetry peak of the phase
       error is not cleared.
   * - A mode switch during capture or sweep
     - The capture or sweep is abandoned, and a new capture starts in
       the new mode with the first decimated sample that is not
       withheld. PEAK,
       PEAK_MAG, SWEEP_CYCLES and STATUS[9:4] keep the last completed
       sweep.
   * - A mode switch while tracking or idle
     - The switch is made as described above and the sequencer's state
       does not change.
   * - A new apply while the clock mux is still changing legs
     - Cannot occur. The switch ends within a few ``clk_lo`` cycles,
       long before the next apply can be acted on.
   * - A telemetry read while the core values change
     - Reads return the last snapshot. A read during a snapshot is
       answered not-ready.
   * - An acquisition start before the twiddle table has been filled
       after a core reset
     - Accepted. The fill ends within 300 core cycles, long before the
       capture ends and the table is needed.

Resets of one domain
====================

Each reset pin clears its domain asynchronously and is released
through a two-flop synchronizer. A domain is released at the second
rising edge of its clock that samples its reset high. Below, *e1* is the
first such edge and *e2* the second. Each side of a crossing is also
held in reset by the reset of the other side, so a crossing always
restarts from empty on both sides. That reset reaches the side through
the side's synchronizer, so the side enters reset at the second or
third rising edge of its own clock after the pin falls (the FIFO's read
side within two core cycles of ``rst_adc_n`` falling).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``rst_core_n``
     - The core state, the applied settings (to the reset values of the
       register table), the loop, the ramp, the telemetry and the
       sequencer are cleared, and after the reset the sequencer is idle
       with the loop open. ``clk_core`` goes back to ``clk_hi``
       through the mux's normal break-before-make sequence, and the
       core is released in wide mode. The ADC FIFO is emptied and
       samples offered meanwhile are counted as drops, those stored in
       the two ``clk_adc`` cycles before the write side enters reset
       included. Frames whose status is decided once the ring side of
       the crossing is in reset are answered not-ready. A frame decided
       before that, in the two or three ``clk_ring`` cycles after the
       fall, is answered as before the reset. A telemetry read in it is
       acknowledged with the last snapshot taken before the reset, since
       the telemetry is cleared only once the core has seen the ring side
       in reset, and an APPLY or SNAPSHOT in it is acknowledged but
       dropped if its byte 6 arrives once the ring side is in reset. A
       pending apply or snapshot is dropped. The staged settings keep
       their values, so a host that wants them back in the core writes
       APPLY again. The downlink outputs zero with ``dl_valid`` low.
   * - ``rst_adc_n``
     - The ADC port, the FIFO and DROPS[15:0] are cleared. Samples
       offered meanwhile are neither stored nor counted. A sample stored
       before the reset can still be taken by the core until the read
       side enters reset. The core keeps
       running on substitute boundaries, so settings and telemetry keep
       working, and the loop holds its frequency without updates. The
       CIC is not flushed when samples return.
   * - ``rst_dac_n``
     - The downlink outputs go to zero and ``dl_valid`` low at once.
       Words made by the core meanwhile are dropped. The core is not
       affected.
   * - ``rst_ring_n``
     - The ring node and the staged settings go to their reset values,
       and ``ring_out_valid`` is low. Frames that arrive meanwhile are
       lost. The live settings in the core are never changed by it.
       An apply that was pending is either applied whole at the next
       boundary or not at all, and a pending snapshot is likewise taken
       whole or not at all. After release the staged registers hold
       their reset values, not the live settings, so a host rewrites
       all settings before the next APPLY.

The first cycle after a reset
=============================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Access
     - Outcome
   * - ADC sample at *e1* or *e2* of ``clk_adc`` after ``rst_adc_n``
       rises
     - Neither stored nor counted. A sample offered at *e3* or later is
       stored.
   * - ADC sample at *e1* of ``clk_adc`` after ``rst_core_n`` rises,
       with ``rst_adc_n`` high
     - Dropped and counted. A sample offered at *e2* or later is
       stored.
   * - Frame whose byte 1 arrives at *e1* of ``clk_ring`` after
       ``rst_core_n`` rises
     - Answered not-ready. From *e2* on, frames are served normally,
       and an APPLY waits for the core if it is not yet released.
   * - Byte at *e1* or *e2* of ``clk_ring`` after ``rst_ring_n``
       rises
     - Lost, neither forwarded nor served. A byte at *e3* or later is
       handled normally, so a frame starting there is served.
   * - Downlink after ``rst_dac_n`` or ``rst_core_n`` rises
     - Zero outputs with ``dl_valid`` low until the first new word.
       ``dl_valid`` rises at the pin within 256 core cycles of the later
       rising edge of ``rst_dac_n`` and ``rst_core_n``, with or without
       uplink samples.
   * - Telemetry read after ``rst_core_n`` rises
     - 0 until the first snapshot.

Shift mode
==========

With ``test_mode`` high, the ADC, downlink and ring domains and the core
all run on ``test_clk``, and each reset synchronizer is bypassed, so
each reset pin acts directly on its domain. ``scan_en`` high shifts the
eight chains from ``scan_in`` to ``scan_out``. The function of the block
is not defined in shift mode. ``test_mode`` must be held constant
outside of test, and is low in wide and cruise.

In wide and cruise ``scan_en`` must be held low, and ``scan_out`` is
then low, because each chain ends in an AND with ``scan_en``.
