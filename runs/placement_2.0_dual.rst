First placement of loddon_tbb_dual
==================================

The derivative is the RTL of ``loddon_tbb`` at two butterflies, built with
``make DESIGN=loddon_tbb_dual`` in ``build/dual``. Its first placement used
the plan's estimate of the outline, 2,670 x 1,780 um, and its measured
area then fixed the outline in ``designs/loddon_tbb_dual.tcl``. Macro rows,
pin sides and pin order are those of release 1.3, found by query in the
same scripts; the upper row's gaps widen with the core.

Outline
-------

The first placement held these areas (``reports/utilization.txt`` of the
placed stage):

==================  ============
Part                Area (mm2)
==================  ============
cells               0.565
taps                0.052
SRAMs               1.523
total               2.139
==================  ============

At 45% utilization that needs a core of 4.754 mm2, and at 3:2 a core of
2,670 x 1,780 um. It is taken as 5,804 sites of 0.46 um by 654 rows of
2.72 um, 2,669.84 x 1,778.88 um (45.0%, ratio 1.501). The die adds 10.12 and
10.88 um margins, 2,690.08 x 1,800.64 um or 4.844 mm2, under the goal of
5.0 mm2. With the second butterfly's own gates (a later commit) the placed
cells came to 0.564 mm2, still 45.0%.

================================  =============  ==================
Figure                            loddon_tbb     loddon_tbb_dual
================================  =============  ==================
synthesized cells                 42,480         47,839
registers                         7,531          8,192
clock gates                       12             14
core (um)                         2,644 x 1,763  2,670 x 1,779
die (mm2)                         4.754          4.844
================================  =============  ==================

Bands
-----

The band heights stay those of release 1.3 (south 640 um, middle 250 um),
so the taller core adds its 16 um to the north band, which is 71 um high.
A count of the placed DEF by band (cell area over the band's rectangle,
taps and fill left out) gives:

=======  =============  ====================  ====================
Band     Height (um)    loddon_tbb            loddon_tbb_dual
=======  =============  ====================  ====================
north    55 / 71        0.002 mm2, 1.5%       0.002 mm2, 1.0%
middle   253            0.146 mm2, 21.8%      0.186 mm2, 27.6%
south    641            0.282 mm2, 16.6%      0.287 mm2, 16.7%
=======  =============  ====================  ====================

The north band holds almost nothing, so it was not widened. The second
butterfly, its operand registers and the wider peak search add 0.04 mm2 to
the middle band. The global router's first routes overflowed on 9,078 gcell
edges, and its repair left 4 tracks over, beside ``u_bank0`` at the middle
band's north edge (``reports/congestion.rpt``); detailed routing ended with
no violations.

Placed timing
-------------

Placed timing comes from ``make place`` (``reports/timing_6_place_*.txt``):
clocks ideal, scan flops and clock gates in place, 5% OCV and 0.4 ns of
setup uncertainty, worst of ss and ff. A hold slack of -0.050 ns is the hold
uncertainty on a reset synchronizer, which the tree and repair meet.

=======  ============  =========  ====================================
Mode     Period (ns)   Setup      Worst endpoint
=======  ============  =========  ====================================
wide     12.82         +0.500     ``u_front_end.integrator_i[0][30]``
cruise   25.64         +4.095
shift    50.0          +11.539
=======  ============  =========  ====================================

Every mode is met at placement, inside the 5% of the period (0.64 ns in
wide) that the flow allows before detailed routing.

The bank reads are the paths the second butterfly adds most to. Each bank's
port 1 gives its data after the falling edge, so the path into the read
registers has half a period. ``make bank-reads`` gives, in wide at ss:

============================================  ============
Path                                          Setup (ns)
============================================  ============
``u_bank0`` port 1 into ``read_data[0]``      +4.785
``u_bank1`` port 1 into ``read_data[59]``     +4.783
``u_bank2`` port 1 into ``read_data[64]``     +4.553
``u_bank3`` port 1 into ``read_data[127]``    +4.126
read registers into the first butterfly's     +9.621
operands (``operand_b[25]``)
read registers into the second butterfly's    +9.654
operands (``g_second.second_b[5]``)
============================================  ============

Not run
-------

Placement fences for the gate groups and a placement that keeps the two
butterflies side by side were not tried.
