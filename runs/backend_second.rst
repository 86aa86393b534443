Second back-end round
=====================

This round took the faults of the first full sign-off run (see
signoff_first.rst) and the remaining clock insertion, on a build of commit
c3eb051 with the changes of commit 49522a2. Sign-off subsets ran on that build
with a copy of the configuration pointed at it.

Flipped SRAMs in the GDS
------------------------

The merge looked for the SRAM abstracts by a path relative to the DEF's
folder, found none, and made empty stand-ins:

.. code-block:: text

   Macro not found in LEF file: sky130_sram_1kbyte_1rw1r_32x256_8 - creating dummy macro

With an empty outline the flipped row landed one macro height low. The merge
now takes absolute paths, fails when a LEF is missing, and compares every
macro's place in the GDS with its DEF place. Given no SRAM LEF on purpose, it
failed as it should ("u_bank2.u_macro at (1575.04, 903.20) for
(1575.04, 1300.70)"). lvs then passed, 11 of 11 items.

Antennas
--------

The router's antenna check counted the kit diode's gate area
(``ANTENNAGATEAREA 0.4347``), and sign-off's does not, so every net with a
diode looked 2.8 to 8 times safer to the router (scan_in[6]: 1447 against
3987 on met4). The flow now reads a run-time copy of the cell LEF without
that line, the router's check then finds the same eight nets as sign-off,
and its repair clears them. A re-check after detailed routing repairs and
re-routes up to three times. Sign-off's antenna check passed.

Ports, test clock, shift hold and clock slew
--------------------------------------------

Ports get buffers, 45 inputs and 43 outputs, except the clock pins and the
monitor's inverter pair. test_clk reaches the three test muxes through a
clock buffer of its own, and the pin net to the mux's test leg stays bare.
The shift-mode hold miss of -0.69 ns came from the unannotated clock nets of
the first run (clk_core arrived 1.4 ns early against the clk_dac tree); with
parasitics read, shift hold is +0.251, +0.113 and +0.057 ns at ss, tt and ff.
The mux enable flops, now locked beside the pins, see 53 ps of clock slew at
tt, down from 250.6 ps.

Clock insertion
---------------

On the build before this round the latest path at ss ran: root 0.70 ns into
355 fF, trunk 0.83 ns into 348 fF with 0.58 ns input slew, tap 0.58, branch
0.55, leaf 0.50. The tree script now places two drivers at a trunk or branch
point, each driving half of that point's sinks. The trunk net fell to 238 fF
and the path to root 0.72, trunk 0.75, tap 0.56, branch 0.54, leaf 0.32 ns.

.. list-table:: clk_core on the routed build with extracted parasitics (make check-tree)
   :header-rows: 1

   * - figure
     - before
     - after
   * - insertion at ss, wide / cruise / shift (ns)
     - 3.653 / 3.616 / 3.617
     - 3.372 / 3.337 / 3.280
   * - skew at ss (ns)
     - 0.462
     - 0.458
   * - insertion at ff (ns)
     - 1.338
     - 1.238
   * - worst clock-pin slew at tt (ps)
     - 142
     - 139
   * - setup slack, wide ss (ns)
     - +1.776
     - +1.624

The root stage, 372 fF, is now the heaviest. A second root buffer would load
the mux output, which the duty-cycle rule holds to 11 to 15 fF, so it stays.

Sign-off subsets on the build after this round: slack, electrical, clocks,
parasitics, antenna, structure, crossings and lvs passed. Not run in this
round: drc, equiv, rtl, power, ir, gatesim; the next full run covers them.
