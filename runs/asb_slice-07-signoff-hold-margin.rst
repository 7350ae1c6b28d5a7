asb_slice 07: whole sign-off with the 10 ps hold margin
=======================================================

This run judged the slice as it now stands: leaf-ordered scan chains (record
05) with the hold margin back at 10 ps. The layout was rebuilt from synthesis,
routed with no violation, and its abstract was written from it. Sign-off ran
for 38 minutes on 4 cores, with ``--record``, and ended in SIGNOFF FAIL with
23 checks passed. The four failures are those of record 06, and none lies in
the slice's layout.

.. list-table:: Main figures, against record 06
   :header-rows: 1

   * - figure
     - record 06 (margin 5 ps)
     - this run (margin 10 ps)
   * - setup slack, func, SS / TT / FF
     - +40.1 / +158.8 / +213.3 ps
     - +27.6 / +159.5 / +216.2 ps
   * - hold slack, func, SS / TT / FF
     - +24.5 / +13.3 / +6.4 ps
     - +29.2 / +16.4 / +8.8 ps
   * - clock latency (SS mean), skew
     - 241.5 ps, 28.1 ps
     - 242.1 ps, 26.9 ps
   * - port-register skew, clock slew at TT
     - 12.5 ps, 33.3 ps
     - 12.9 ps, 33.3 ps
   * - placed cells, cell area, utilization
     - 22,686, 3,957 um2, 53.5%
     - 22,832, 3,974 um2, 53.6%
   * - wire length, vias
     - 192,313 um, 234,342
     - 192,344 um, 234,135
   * - router violations, DRC markers
     - 0, 0
     - 0, 0 (15,913 in rules that stock blocks break too)
   * - bench update cycles
     - 543
     - 545

The flow's own final report, with the SPEF read for each corner, gave +19.6 ps
of setup at the slow corner and +9.4 ps of hold at the fast one. Sign-off's
extraction gave +27.6 and +8.8.

What failed
-----------

As in record 06::

   FAIL  bench    fail dut: asb_slice must stand as asb_tb.dut.u_slice0; found: asb_tb.dut.g_slice[0].u_slice, ...
   FAIL  gatesim  fail synth/test=workload: fails from seed2: %Error: asb_frc_voq.sv:223: Assertion failed
                  in asb_tb.dut.g_port[1].u_voq.g_queue[2].a_no_overflow
   ERROR power    error run: the workload test=workload fails on the final netlist: it is not in the bench
   ERROR ir       (the same)

The design description names the slice ``dut.u_slice0`` in the top's bench,
while the top's RTL names it ``g_slice[0].u_slice``, and power and IR drop
need the final netlist at that instance. The gate-level runs stop at time 0
from the third random start state, in the top's force queue, on the
synthesized netlist as well as the final one.

Not checked here
----------------

Power and IR drop are unjudged. The drc deck ran on 36 of 144 windows. The
proof left 70 compare points of the integrator's multiplier to random cycles.
The scan shift simulation of this final netlist passes both chains. This run
replaced the slice's rows of ``runs/signoff.csv``.
