Release 1.1
===========

Release 1.1 is commit 4b1332c, tagged ``v1.1``. It adds only documents and
the run record to 845c8cf, where ``make signoff`` from a clean checkout gave
SIGNOFF PASS with every own check passing (runs/release_1.1_eco.rst). In the
same checkout, updated to 4b1332c, ``make handoff`` found nothing to rebuild,
and ``signoff run signoff/loddon_tbb.toml --release`` then applied the
release bars: nothing may be open, every planted fault is planted (the
three marked for a release too), the committed views and the frozen table
must equal the ones just built, and the figures must match
runs/signoff.csv. It passed in 39 minutes, with make handoff.

.. code-block:: text

   PASS  lock rebuilt design size structure bench coverage parasitics
         electrical crossings slack grid equiv corners antenna frozen clocks
         constrained sdc exceptions macros placement gatesim power mutants ir
         routing lvs rtl drc goals
   PASS  rebuilt      14 of 14 items passed
   PASS  frozen       7 of 7 items passed
   PASS  faults       13 of 13 items passed
   PASS  record       24 of 24 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS loddon_tbb: 33 passed; not applicable: levels

The figures equal those of the sign-off run: setup +1.042 ns in wide at ss,
hold +0.052 ns in shift at ff, 48,380 placed cells, IR drop 0.39%, mutants
96.7% over all modules and 90% in control logic, and the frozen figures
cells_added 350, cells_removed 337, cells_resized 0, cells_moved 0 and
nets_rerouted 837.

After the tag, commit bcd539e made the ECO's global-route stage fail on a
missing congestion report, where it had counted no overflow. Rerun in a
build folder, the stage gave a final DEF equal byte for byte to the
released one (sha256 35bc773e...).

The released views are the LEF, the nine Liberty models and the three SDCs
in ``views/``. ``make handoff`` rebuilds the GDS, both netlists and the SPEF
files, which are not committed. CI (``.ci/run`` with an empty HOME) passed
its seven steps at 4b1332c in 14 minutes.
