ECO patches
===========

A functional ECO changes a released, routed layout and leaves its RTL, scripts and
database as they were, so that make can still rebuild the start. The change itself is a
patch of the start's RTL. Make exports the start from its release commit, rebuilds it
with the start's own Makefile, applies the patch to a copy of the start's ``rtl/`` and
runs the ECO stages on the rebuilt database (``flow/start.mk``, ``flow/eco.mk``,
``flow/eco_variant.mk``). The ECO build is a variant of the main build, selected by
``ECO_PATCH``, with its own synthesis, layout and view folders under ``build/eco``.

==================  =======================================================
Variable            Meaning
==================  =======================================================
``ECO_START``       The release commit whose layout the ECO changes
``ECO_START_NAME``  The release's name, which picks its DEF checksum
                    ``runs/release_NAME.def.sha256`` and its build folder
``ECO_PATCH``       The patch of the start's RTL
``ECO_SCOPE``       The instance that the patch changes
==================  =======================================================

The start is release 2.4 for either design unless the command names
another, so that ``make start`` alone rebuilds release 2.4 from its commit
(bee35f5, tag ``v2.4``) and checks its DEF against
``runs/release_2.4.def.sha256``; with ``DESIGN=loddon_tbb_dual`` it checks
against ``runs/release_2.4_loddon_tbb_dual.def.sha256``. From release 1.3
some spare groups hold a clocked flip-flop, and the integration notes
(section Spare cells) say how an ECO uses one. The one ECO so far is release 1.1's ramp change on
release 1.0 (commit dd98091, tag ``v1.0``). It is kept as the flow's worked example,
outside CI and the build, since no later layout needs it, and ``make ci-eco`` runs it
through global route:

.. code-block:: sh

   make ECO_START=dd9809198b3b982e837de8cda8a0795573098031 ECO_START_NAME=1.0 \
       ECO_PATCH=eco/turnaround_ramp.patch ECO_SCOPE=u_turnaround eco

==========================  ===================================================
Patch                       Change
==========================  ===================================================
``turnaround_ramp.patch``   The turnaround's ramp adds RAMP_RATE every 64 core
                            cycles on its own 6-bit counter, in place of once
                            at each loop-sample boundary. Release 1.1 is release
                            1.0 with this patch. From release 1.2 on the change
                            is part of ``rtl/turnaround.sv``.
==========================  ===================================================

An ECO also needs a sign-off configuration of its own, with the same limits, a
``[frozen]`` table (``make eco-frozen`` writes it from the patch record) and its own
targets. Release 1.1's is in its commit. The main configuration judges the base layout
that ``rtl/`` makes.
