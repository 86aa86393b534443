Release 1.1: the ramp ECO on the routed 1.0 layout
==================================================

Release 1.0 halved the downlink ramp's slope whenever the uplink faded,
because the turnaround added RAMP_RATE at each loop-sample boundary and
the substitute boundaries come every 128 core cycles. The testbench's new
ramp run showed it on the 1.0 RTL before anything was changed:

.. code-block:: text

   ERROR ramp wide, no uplink: 19 steps in 2432 core cycles, more than one step off
   ERROR ramp cruise, no uplink: 19 steps in 2432 core cycles, more than one step off
   ERROR ramp wide, dropouts: 61 steps in 5731 core cycles, more than one step off
   ERROR ramp words in wide spread over 3372 core cycles against a straight line, limit below 66

The fix is ``eco/turnaround_ramp.patch``: a free-running 6-bit counter in
the turnaround, cleared by the core reset, and the ramp steps when it
reaches 63. We carried it into the routed 1.0 database as a functional ECO
rather than a new floorplan, placement or tree. Everything below comes from
one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with an
empty build folder at commit 845c8cf (63 minutes), unless a line says
otherwise.

The start
---------

``make start`` exported release 1.0 (dd98091) from the history and built it
with its own Makefile in 3 minutes. Its final DEF has the checksum that
``runs/release_1.0.def.sha256`` records (``loddon_tbb/final.def: OK``), and
``make start-check`` found all 22 figures of 1.0's record equal at the
record's precision (runs/release_1.0_start.rst has the table).

Compare and patch
-----------------

The patched RTL was synthesized with the 1.0 settings. Synthesis maps the
whole design afresh, so most cones differ in structure: 1,198 registers have
identical cones, 6,282 differ only in structure and agree on 4,096 random
patterns, 48 changed (``u_turnaround.ramp[47:0]``, D input) and 6 are new
(``u_turnaround.ramp_count[5:0]``). The start netlist with only those 54
cones replaced was proved equal to the new RTL before any layout work. The
copy reused 98 nets of the routed database. The 1.0 ramp adder had the
boundary strobe merged into it, so little of it could be kept.

.. code-block:: text

   item                                      count
   cells added                                 350
     copied from the new netlist               344
     new registers                               6
   cells removed                               337
   cells of the start resized                    0
   cells of the start moved                      0
   new cells resized by repair                  28
   fill cells removed                          522
   fill cells added                            512
   nets added                                  353
   nets removed                                337
   nets of the start rerouted                  147

The counter flops are scan flops on the ungated ``clk_core`` leaf that the
ramp registers use, stitched into chain 0 between ``u_turnaround.partial[13]``
and ``u_turnaround.ramp[28]``. The full list of cells and nets is in
``build/eco/reports/patch.txt``.

Global route
------------

We judged the patch at global route with the start's extraction on the
unchanged nets and estimates on the 461 touched ones. No gcell edge
overflowed. The copied adder, 26 levels deep, started at -2.688 ns in wide
at ss (``ramp_count[0]`` to ``ramp[46]``, the counter's leaf being 0.37 ns
later than the ramp's). Repair limited to the new cells upsized 28 of them
and gave +0.179 ns, with hold unchanged at +0.075 ns at ff, so detailed
routing went ahead. After routing and extraction the flow's own timing read
+0.710 ns and sign-off +1.042 ns.

Sign-off
--------

SIGNOFF PASS, 32 checks passed, levels and record not applicable (the run
wrote the record). Frozen passed 7 of 7 items with the 337 removed cells and
the 6 new registers under ``except`` (``signoff/eco_frozen.toml``, written by
``make eco-frozen`` and compared by ``[[rebuilt]]``). Faults passed 10 of 10.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 383 s
           note: placement: frozen.except allows 337 changes
           note: clock_tree: frozen.except allows 6 changes
   PASS  faults       10 of 10 items passed, 378 s
   SIGNOFF PASS loddon_tbb: 32 passed; not applicable: levels, record

Its frozen figures are cells_added 350, cells_removed 337, cells_resized 0,
cells_moved 0 and nets_rerouted 837, which counts the 147 rerouted start
nets with the 353 added and 337 removed ones.

Every own check passed in the same run. The ramp run on the annotated
routed netlists (``make check-ramp-sdf``, ss, maximum delays):

.. code-block:: text

   1.0 layout:  ERROR ramp wide, no uplink: 19 steps in 2432 core cycles, more than one step off
                ERROR ramp words in wide spread over 3372 core cycles against a straight line, limit below 66
                ramp sdf: the ramp run fails as expected
   1.1 layout:  ramp: 315 words, 431 steps, spread 62 core cycles in wide and 61 in cruise, limits below 66 and 65
                ramp sdf: the ramp run passes

Before and after
----------------

The 1.0 column is the closure run at a36ba54 (runs/signoff_closure.rst).

=======================================  =======================  =======================
Figure                                   1.0                      1.1
=======================================  =======================  =======================
setup at ss, wide / cruise / shift (ns)  +1.905 / 2.532 / 11.165  +1.042 / 2.531 / 11.165
hold at ss / ff (ns)                     +0.262 / +0.052          +0.262 / +0.052
clk_core insertion at ss, wide (ns)      3.313                    3.313
clk_core skew at ss / ff (ns)            0.451 / 0.156            0.451 / 0.156
tree sinks                               5,937 (see below)        5,943
mux output at ss / tt / ff (ns)          6.406 / 6.406 / 6.410    6.406 / 6.406 / 6.410
clk_core_mon at ss / tt / ff (ns)        6.405 / 6.405 / 6.408    6.405 / 6.405 / 6.408
placed cells                             48,367                   48,380
cell area (um2)                          528,299                  528,623
wire length (um)                         2,577,810                2,584,411
power, workload at tt (mW)               121.7                    121.7
IR drop                                  0.39%                    0.39%
SRAM input slew at ss (ns)               0.342                    0.342
scan chain 0 (flops)                     933                      939
model against block (port timings)       280 of 280               280 of 280
mutants, all / control                   90% / 90%                96.7% / 90%
=======================================  =======================  =======================

The 1.0 tree's sink count was not recorded in the closure run. The figure
is the 1.1 count less the six counter flops, since the ECO removed no flop.
The setup figure in wide is now set by the copied ramp adder, which still
leaves 1.04 ns at ss with the 5% OCV and the 0.4 ns uncertainty.

What failed or was not run
--------------------------

* The literal rule that every changed cone outside ``u_turnaround`` fails
  the compare could not hold, because synthesis restructures globally. The
  compare fails only on a register outside ``u_turnaround`` whose function
  differs on the random patterns, and the proof of the start netlist with
  the new cones against the new RTL covers the rest.
* The scan insertion takes the counter flops' seed places before
  legalization, so their order along chain 0 follows location only roughly.
* The refill reuses the names of removed fill cells. Sign-off's frozen
  check did not count fill.
* Metal fill and the deck's density checks were not run, as in 1.0.
