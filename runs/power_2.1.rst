Power of release 2.1 against release 2.0
========================================

Both designs, by activity, at tt_025C_1v80. Release 2.1's figures are from
``make check-power`` (sign-off's power check on the routed layouts) in the
clean sign-off run at 35019dd (runs/release_2.1.rst); release 2.0's are from
its record (runs/release_2.0.rst, runs/tree_1.3.rst, runs/tree_2.0_dual.rst).
Every SRAM figure is an estimate: the views are typical only, and the
transistor-level figures come from the kit's netlists without parasitics
(runs/sram_energy_2.1.rst).

The power check's SRAM part holds the fixed 8 mW per macro that the IR
budget assumes (56.00 mW for seven) and the views' own energy. The views
charge every clock edge the same energy whatever the chip select, so their
drop from 2.0 to 2.1 is an upper bound on the saving. The transistor-level
estimate gives the idle clock energy (chip select high) of the 14 ports:
3.79 mW at 78 MHz and 1.90 mW at 39 MHz with every edge reaching the
macros, as in 2.0, and none in 2.1 in tracking, where ``make
check-gate-edges`` counts no edge at any SRAM port. In acquisition the
2.0 figure weighs each port's idle cycles by the edge counts of the
acquisition in that run's ``final`` case (115,655 core cycles on
``loddon_tbb``, 94,251 on the derivative), not by the power check's
window. Reads and writes were not simulated, so the access part has no
transistor-level figure.

``loddon_tbb``
--------------

.. list-table::
   :header-rows: 1

   * - Activity
     - Cells 2.0 / 2.1 (mW)
     - SRAM by the views 2.0 / 2.1 (mW, beside the fixed 56.00)
     - SRAM idle clock by the estimate 2.0 / 2.1 (mW)
     - Total 2.0 / 2.1 (mW)
     - IR drop 2.1, VPWR / VGND
   * - acquisition, wide
     - 19.20 / 19.00
     - 23.69 / 2.53
     - 3.32 / 0 (accesses not estimated)
     - 98.89 / 77.53
     - 0.26% / 0.26%
   * - tracking, wide
     - 12.67 / 12.54
     - 23.66 / 0.08
     - 3.79 / 0
     - 92.33 / 68.62
     - 0.24% / 0.25%
   * - tracking, cruise
     - 9.33 / 9.29
     - 11.87 / 0.08
     - 1.90 / 0
     - 77.20 / 65.37
     - 0.24% / 0.24%

``loddon_tbb_dual``
-------------------

.. list-table::
   :header-rows: 1

   * - Activity
     - Cells 2.0 / 2.1 (mW)
     - SRAM by the views 2.0 / 2.1 (mW, beside the fixed 56.00)
     - SRAM idle clock by the estimate 2.0 / 2.1 (mW)
     - Total 2.0 / 2.1 (mW)
     - IR drop 2.1, VPWR / VGND
   * - acquisition, wide
     - 22.06 / 22.30
     - 23.71 / 4.39
     - 3.24 / 0 (accesses not estimated)
     - 101.77 / 82.69
     - 0.27% / 0.27%
   * - tracking, wide
     - 12.54 / 12.77
     - 23.66 / 0.08
     - 3.79 / 0
     - 92.20 / 68.85
     - 0.24% / 0.24%
   * - tracking, cruise
     - 9.28 / 9.42
     - 11.87 / 0.08
     - 1.90 / 0
     - 77.15 / 65.50
     - 0.24% / 0.24%

The 0.08 mW left in the views' part in tracking is the views' leakage. The
2.0 views' figures are the power check's SRAM part less the fixed 56.00 mW.

Saving
------

The saving by the estimate is the idle clock energy that stops plus the
change in the cells' power (the gates in place of the SRAM leaves, and the
tree built around them):

.. list-table::
   :header-rows: 1

   * - Activity
     - ``loddon_tbb`` (mW)
     - ``loddon_tbb_dual`` (mW)
     - By the views, upper bound (mW)
   * - tracking, wide
     - 3.79 + 0.13 = 3.92
     - 3.79 - 0.23 = 3.56
     - 23.58
   * - tracking, cruise
     - 1.90 + 0.04 = 1.94
     - 1.90 - 0.14 = 1.76
     - 11.79
   * - acquisition, wide
     - 3.32 + 0.20 = 3.52
     - 3.24 - 0.24 = 3.00
     - 21.16 / 19.32

Goals (``make goals``): the saving in tracking in wide by the estimate at
least 3.52 mW (the record's 3.91 mW less 10%) is met on both designs, and
the cells' power in tracking within 2% of 2.0's is met on both
(``loddon_tbb_dual`` by 0.02 mW in wide, 12.77 against at most 12.79 mW).
The derivative's cells' power rose by 0.23 mW in tracking in wide; which
part of the design takes it was not analysed. Static
IR drop is at most 0.27% per rail in every activity against the bar of 2.5%.
