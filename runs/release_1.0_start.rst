Release 1.0 rebuilt as the ECO's start
======================================

The 1.1 ECO starts from the routed database of release 1.0, so we rebuild
that database from the repository's own history rather than keep a copy.
``make start`` exports commit dd98091 (tagged ``v1.0``) with ``git archive``
into ``build/release_1.0/src`` and runs that commit's own Makefile there, with
its defaults (4 threads, 8 for synthesis), into ``build/release_1.0/build``.
It builds the synthesized netlist, the flow to ``9_finish`` with its final DEF,
the SPEF at ss, tt and ff and the GDS. The exported tree reads nothing outside
itself apart from the kit, the installed tools and the sign-off command's SDC
helper, as 1.0 did. ``make start-check`` then compares the result with 1.0.

The run below was made with an empty build folder (``BUILD=build/h_start``).

Checksum
--------

The final DEF of the 1.0 release build has this SHA-256 checksum, which
``runs/release_1.0.def.sha256`` holds for make::

   e8a7b17a330f30e8e3820d802526b237f6926429b62ee597dac5f3dc1ffdb441

The rebuilt DEF has the same checksum (``loddon_tbb/final.def: OK``). We also
compared the other outputs by hand, and the synthesized netlist, the
``9_finish`` database, the three SPEF files and the GDS are byte for byte
those of the release build.

Times
-----

=================================  ============================================
Step                               Time
=================================  ============================================
Export                             under 1 s
Synthesis                          10 s
Flow, 1_floorplan to 9_finish      149 s, of which 7_cts 59 s and 8_route 69 s
SPEF at three corners              16 s
GDS                                38 s
Sign-off figures                   493 s on sign-off's default cores, 588 s on 8
=================================  ============================================

The whole of ``make start`` took 11 min 48 s from the empty folder. The make
rule now runs sign-off on 8 cores, and a second ``make start`` with the build
up to date took 9 min 49 s.

Figures
-------

Sign-off ran in the exported tree with ``--only
bench,size,placement,routing,power,slack,constrained,exceptions,goals``, which
gives every figure of 1.0's record. Its summary:

.. code-block:: text

   PASS  size         2 of 2 items passed, 8 s
   PASS  bench        18 of 18 items passed, 42 s
   PASS  placement    4 of 4 items passed, 82 s
   PASS  slack        81 of 81 items passed, 234 s
   PASS  power        8 of 8 items passed, 286 s
   PASS  exceptions   3 of 3 items passed, 419 s
   PASS  constrained  26 of 26 items passed, 419 s
   PASS  routing      6 of 6 items passed, 586 s
   PASS  goals        7 of 7 items passed, 0 s

The comparison allows what sign-off's record check allows, 2% of the
recorded value or of the check's own scale (the 12.82 ns period for a slack,
1 for a count). Every figure is also equal to the record at its six
significant digits.

=============================  ===========  ===========
Figure                         1.0 record   Rebuilt
=============================  ===========  ===========
bench_butterflies              1            1
bench_fft_cycles               5190         5190
bench_hypotheses               8            8
bench_max_phase_error_deg      0.176        0.176
bench_min_core_pulse_ns        6.41         6.41
bench_sweep_cycles             45713        45713
bench_transport_cycles         13           13
cell_area_um2                  528299       528299
core_area_um2                  4.66035e+06  4.66035e+06
die_area_um2                   4.754e+06    4.754e+06
excepted_endpoints             40328        40328
exceptions                     35           35
fft_cycles_per_butterfly_pair  2595         2595
hold_slack_ns                  0.052356     0.052356
hypotheses_per_butterfly       8            8
max_delays_ns                  207.69       207.69
period_ns                      12.82        12.82
power_mw                       121.671      121.671
setup_slack_ns                 1.90513      1.90513
synth_cells                    42263        42263
timed_endpoints                68439        68439
wire_length_um                 2.57781e+06  2.57781e+06
=============================  ===========  ===========

Sign-off's report for the rebuilt start holds 88 figures. Against the 1.0
release run's report, 87 are identical and the one that differs is the
testbench's simulation time (46.7 s against 35.7 s).

Failure paths
-------------

In a clone of depth 1, ``make start-build`` stopped with ``start: commit
dd9809198b3b982e837de8cda8a0795573098031 is not in this repository's
history`` and the advice to fetch the history. In a clone where ``v1.0`` had
been put on another commit, it stopped with ``start: tag v1.0 is 7941061...,
not dd98091...``. The comparison failed on a record whose wire length was
changed to 2.7e+06, on a report without ``power_mw`` and on a missing report.

Physical netlist
----------------

``make handoff`` now also writes ``loddon_tbb_physical.v``, written from the
routed database with every cell and with the supply pins connected. The rule
checks it against the final DEF and removes it when the check fails. We ran
``make handoff`` on a copy of the rebuilt start, with the database taken as
built.

========  =======  =======
Kind      DEF      Netlist
========  =======  =======
logic     48328    48328
macro     7        7
tap       40216    40216
decap     200902   200902
fill      25003    25003
diode     39       39
all       314495   314495
========  =======  =======

All 1,177,534 supply pins are on the supply net that the DEF gives them, and
VPWR and VGND are inout ports. The check failed, and make removed the
netlist, on a copy of the database with the tap ``TAP_TAPCELL_ROW_0_1``
deleted (``TAP_TAPCELL_ROW_0_1 (sky130_fd_sc_hd__tapvpwrvgnd_1) is missing``)
and on one with the VPB pin of ``_37722_`` disconnected (``_37722_/VPB is not
connected to a supply net``). On netlists edited by hand it also failed for an
SRAM ground pin moved to VPWR, for VGND dropped from the ports and for an
unreadable line.

Not run
-------

The lock check (it reads a folder beside the project's root), DRC and LVS,
and the sign-off checks coverage, mutants, gatesim, equiv, rtl, structure,
crossings, macros, grid, antenna, ir, corners, parasitics, clocks,
electrical, sdc, rebuilt, faults and record were not run on the rebuilt
start. Neither were the project's own checks or the unit testbenches.
``make start`` builds no hand-off view other than the SPEF and the GDS. The
physical netlist has not been through LVS.
