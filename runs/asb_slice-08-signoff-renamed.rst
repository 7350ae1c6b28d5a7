asb_slice 08: whole sign-off with the slice at dut.u_slice0
=============================================================

This run judged the routed slice of record 07 again, unchanged, after the
bench had learned to find it at ``dut.u_slice0`` and to hold the design's
assertions off until the resets have reached every register. It ran for
22 minutes on the default cores, without ``--record``, and ended in SIGNOFF
FAIL with 24 checks passed.

What changed
------------

The gate-level runs and the power workload now pass. Their failures in
records 06 and 07 came from the bench, not from the slice: the instance name
of the top's RTL, and an assertion in the top's force queue that fired at
time 0 from the third random start state, before reset had reached it.
The fails of ``gatesim`` and ``power`` in this run are only their stale rows in
the pending list::

   FAIL  gatesim  fail pending/*: nothing fails under the pending row asb_slice:gatesim: remove the row
   FAIL  power    fail pending/*: nothing fails under the pending row asb_slice:power: remove the row

What failed
-----------

IR drop, now measured for the first time, misses the slice's share of the
limit::

   OPEN  ir  fail drop/VDD: 0.65386 % (at most 0.5), 4.58 mV at g_class[1].u_accum.u_rf_ze.u_macro (70.124, 84.144)
             fail drop/VSS: 0.65586 % (at most 0.5), 4.59 mV at g_class[1].u_accum.u_rf_xy.u_macro (4.18, 83.76)

Every standard cell stays within 3 mV. The six register files take the worst
drop, and each one's listed voltage is that of a single point of its supply
bars, where the analysis draws the macro's whole current (2 mW, about 2.9 mA).
The core's M5 straps cross a register file only at 0.9 and 6.3 um from its
west edge, so the current runs up to 3.3 um along a 0.096 um M4 bar before it
reaches a via. The fix, M5 straps of the macros' own grid at a 2.7 um pitch,
went into record 09.

The record check stayed open: ``runs/signoff.csv`` still held the figures of
record 07.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - record 07
     - this run
   * - setup and hold slack (func, worst corner)
     - +27.6 ps, +8.8 ps
     - +27.6 ps, +8.8 ps
   * - power (workload)
     - not run
     - 68.1 mW
   * - IR drop, VDD and VSS
     - not run
     - 0.654%, 0.656%
