Clock gates of the second butterfly
===================================

In loddon_tbb_dual the second butterfly's registers used to hang on the
first unit's gates, so ``u_transform_gate`` and ``u_peak_gate`` each drove
both units. They now have gates of their own, on the same enables, built
only when ``BUTTERFLIES`` is 2. In the FFT engine the second unit's operand
registers and its butterfly ``u_butterfly1`` move to
``u_second_transform_gate``, and in the peak search the absolute values and
magnitudes of lanes 2 and 3 move to ``u_second_peak_gate``. Both gates sit in
the ``g_second`` generate blocks, so the synthesized netlist names them with
the block, and they still match the flow's pattern ``u_*/u_*_gate/u_gate``.

The first unit's registers keep their names and their code, and the second
unit's are separate variables (``second_a``, ``second_b`` and
``second_twiddle`` in the engine, ``second_absolute`` and
``second_measured`` in the peak search) in processes of their own. That way
no variable is driven from two processes, and loddon_tbb elaborates exactly
as before: its synthesized netlist still has the SHA-256 of release 1.3,
``6d8e60d0b9dcdcdee60f4b6ed077a4cf23919bf38fa7614c5363d4ac0df39924``.

Gates
-----

Flops are counted on the synthesized netlist of loddon_tbb_dual as the
registers whose clock pin is on the gate's output net. The two gates of a
pair share one enable net in the netlist.

.. list-table::
   :header-rows: 1

   * - Gate in the netlist
     - Enable
     - Flops
   * - ``u_fft_engine.g_second.u_second_transform_gate.u_gate``
     - ``transform_enable``, as ``u_transform_gate``
     - 452
   * - ``u_peak_search.g_second.u_second_peak_gate.u_gate``
     - ``peak_enable``, as ``u_peak_gate``
     - 214
   * - ``u_fft_engine.u_transform_gate.u_gate``
     - ``transform_enable``
     - 852
   * - ``u_peak_search.u_peak_gate.u_gate``
     - ``peak_enable``
     - 338

The first unit's gates now drive the same 852 and 338 flops as in
loddon_tbb. Synthesis of loddon_tbb_dual before and after the change:

=====================  ===========  ===========
Figure                 before       after
=====================  ===========  ===========
cells                  48,072       47,839
registers              8,192        8,192
clock gates            12           14
estimated clock spare  0.25 ns      0.01 ns
=====================  ===========  ===========

The spare is synthesis's estimate of the layout, not a timed figure. It is
thin at two butterflies and should be watched at the first placement.

Gate checks
-----------

The gate checks used to hold twelve gates fixed. They now take the gate list
from the design. The RTL is elaborated from the design's file list as one
flat module (``build/checks/elaborated/loddon_tbb.v``), whose sdlclkp
instances are the design's gates. ``gate_probes.py`` and
``gating_report.py`` fail when a netlist lacks one of them or holds another.
The gating unit testbench binds a counter into every ``clock_gate`` instance
of the RTL it runs, which is the design's own file list, and fails on a gate
that it has no rule for. The edge testbench sizes its counters by the
netlist's gates, and allows 5,600 / B transform cycles with B from the
design's package, which must also match the ID register.

Runs
----

Each command ran in the working tree, for loddon_tbb and with
``DESIGN=loddon_tbb_dual``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make synth``
     - netlist SHA-256 as release 1.3
   * - ``make equiv``, both designs
     - ``Verdict: EQUIVALENT (exit 0)``
   * - ``signoff run ... --only lock,design,bench``, both designs
     - PASS, 3 of 3, 14 of 14 and 20 of 20 items (``bench_fft_cycles=2630``
       at two butterflies)
   * - ``make unit``, both designs
     - every run passes, the gating bench with 12 and with 14 gates
   * - ``make check-gate-edges``, both designs
     - PASS, transform 5,190 and 2,630 cycles
   * - ``make check-gating`` with the fault excerpt and the synthesized
       netlist in place of the hand-off one
     - ``12 clock gates in the design, 12 in loddon_tbb.v, 80 checks, 0
       faults``

Each changed check was also seen to fail on a bad input:

* the gating unit testbench at two butterflies with the rule for
  ``second_peak`` taken out: ``FAIL no rule for the clock gate
  tb.dut.u_peak_search.g_second.u_second_peak_gate.u_counter``,
* ``check-gate-edges-final`` at two butterflies on a copy of the synthesized
  netlist without the second peak gate: ``gate probes: 13 clock gates in
  ..., the design has 14``,
* the edge testbench at two butterflies with the bounds for ``second_peak``
  taken out: ``no bound for the second_peak gate``,
* the edge testbench with loddon_tbb_dual's package on loddon_tbb's netlist:
  ``ID gives 1 butterflies, the design's package 2`` and ``transform 5190
  cycles, at most 2800``,
* ``check-gating`` on loddon_tbb's netlist without the dechirp gate:
  ``u_dechirp.u_dechirp_gate.u_gate of the design is not in ...``, and at
  two butterflies on the fault excerpt, which has no rows for the two new
  gates: ``no setup gating check on
  u_fft_engine.g_second.u_second_transform_gate.u_gate/GATE``.

Not run
-------

``check-gating`` on sign-off's own timing results and
``check-gate-edges-final`` on a routed netlist need a layout, which this
build did not make, so the gates' setup and hold and their edges after the
clock tree are unchecked at two butterflies. loddon_tbb_dual has no flow
settings yet, so the tree's handling of the new gates is untried.
