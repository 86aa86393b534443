Release 1.0
===========

The release run judged commit dd98091 from the clean checkout that made the
closure run at a36ba54 (runs/signoff_closure.rst). Between the two commits
only the run record, the run table, the README and the integration notes
changed. In that checkout ``make handoff`` found every view up to date, and
then ``signoff run signoff/loddon_tbb.toml --release`` ran every check with
the release bars, planted all nine faults and compared the main figures with
runs/signoff.csv. It took 26 minutes.

.. code-block:: text

   PASS  lock rebuilt design size structure bench antenna grid equiv
         crossings coverage parasitics electrical macros slack corners
         placement clocks constrained sdc exceptions gatesim power ir mutants
         routing lvs rtl drc goals
   PASS  rebuilt      13 of 13 items passed
   PASS  faults       9 of 9 items passed
   PASS  record       24 of 24 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS loddon_tbb: 32 passed; not applicable: frozen, levels

The faults check planted the six faults of the closure run and the three
that need the routed database (a slow clk_core leaf for check-tree, extra
load on clk_core for check-switch-sdf, and views written without parasitics
for check-model), and each of the nine own checks failed on its fault with
the line the configuration names. The rebuilt check found the LEF, the nine
Liberty models and the three SDCs in views/ equal to the ones just built.
The mutant draw left the five survivors that the specification lists under
Known limitations, three of which cannot change anything at the ports.

Not run: metal fill and the deck's density checks, checks inside the SRAMs
(black boxes in DRC and LVS), and power and IR drop in cruise. Timing and
power through the SRAMs are estimates, because their views are typical only.
