ECO patches
===========

Release 1.1 leaves the frozen RTL of release 1.0 in ``rtl/`` as it is, so
that ``make start`` rebuilds the 1.0 layout from the release commit. The
change of 1.1 is the patch below, which make applies to a copy of ``rtl/``
in ``build/eco/rtl``. Synthesis, the testbenches, the equivalence checks
and sign-off read that copy.

==========================  ===================================================
Patch                       Change
==========================  ===================================================
``turnaround_ramp.patch``   The turnaround's ramp adds RAMP_RATE every 64 core
                            cycles on its own 6-bit counter, in place of once
                            at each loop-sample boundary (specification,
                            section Known limitations of release 1.0)
==========================  ===================================================
