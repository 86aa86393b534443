Sizing: two butterflies or one
==============================

The first synthesis of the full RTL counted the cells at both settings of
``BUTTERFLIES`` at ss_100C_1v60 with the functional SDC of wide mode. The
placed count comes from the first placement trial (scan flops swapped,
electrical repair done, before the clock tree), with taps and macros left
out.

.. list-table::
   :header-rows: 1

   * - BUTTERFLIES
     - synthesized cells
     - registers
     - placed cells
   * - 2
     - 47,287
     - 8,182
     - 49,019
   * - 1
     - 42,355
     - 7,521
     - 45,743

The plan estimated 38,000 placed instances at two butterflies. Most of the
difference is in three units that came out larger than estimated: the
dechirp (about 10,600 cells against 4,000, two complex multipliers built
from 16x8 partial products), the phase detector (about 4,800 against 1,200,
a 21-bit CORDIC datapath) and the register ring (about 4,500 against 2,500,
because the settings exist as staged, held and applied copies so that a
ring reset can never tear an apply).

One butterfly comes nearer the planned size, and the requirements accept
one or two. We therefore build with ``BUTTERFLIES = 1``. The transform then
takes 5,190 core cycles (limit 5,600) and a sweep holds eight rate
hypotheses per capture block instead of sixteen.

The one-butterfly figures are from the build at commit c703d5a (the first
count, 42,614 cells, was taken before the mux and sequencer changes). The
placed count is the early sign-off's count of cells on rows, taps left out.
