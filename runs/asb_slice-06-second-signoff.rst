asb_slice 06: whole sign-off of the slice with leaf-ordered scan chains
=======================================================================

This run judged the layout of record 05, rebuilt from synthesis after the
shared package changed, with the configuration that now names the model of
the top's staging memory and lists the 14 unread inputs (record 04). It ran
for 34 minutes on 4 cores, with ``--record``, and ended in SIGNOFF FAIL with
23 checks passed.

Every check of the slice's own layout and timing passed, and so did design,
structure, equiv, rtl, crossings, coverage and mutants. The bench now builds
and all eleven of its runs pass on the RTL.

.. list-table:: Main figures, against record 04
   :header-rows: 1

   * - figure
     - record 04
     - this run
   * - setup slack, func, SS / TT / FF
     - +33.3 / +163.5 / +217.9 ps
     - +40.1 / +158.8 / +213.3 ps
   * - hold slack, func, SS / TT / FF
     - +21.4 / +12.1 / +5.4 ps
     - +24.5 / +13.3 / +6.4 ps
   * - clock latency (SS mean), skew
     - 242.7 ps, 26.1 ps
     - 241.5 ps, 28.1 ps
   * - port-register skew, clock slew at TT
     - 13.3 ps, 31.8 ps
     - 12.5 ps, 33.3 ps
   * - placed cells, cell area, utilization
     - 25,153, 4,101 um2, 54.5%
     - 22,686, 3,957 um2, 53.5%
   * - wire length, vias
     - 187,493 um, 240,321
     - 192,313 um, 234,342
   * - router violations, DRC markers
     - 0, 0
     - 0, 0 (15,947 in rules that stock blocks break too)
   * - bench update cycles, flits per kcycle
     - not run
     - 543, 3000 (2497 with one class)

What failed
-----------

None of the four failures lies in the slice's layout.

``bench`` holds the slice to the instance that its design description
names::

   fail dut: asb_slice must stand as asb_tb.dut.u_slice0; found: asb_tb.dut.g_slice[0].u_slice,
   asb_tb.dut.g_slice[1].u_slice, asb_tb.dut.g_slice[2].u_slice, asb_tb.dut.g_slice[3].u_slice

``power`` and ``ir`` follow from it, since the final netlist is put in the
bench at that instance::

   error run: the workload test=workload fails on the final netlist: it is not in the bench

``gatesim`` failed in all 22 runs, on the synthesized and the final netlist
alike, from the third random start state, at time 0, in the top's force
queue::

   [0] %Error: asb_frc_voq.sv:221: Assertion failed in asb_tb.dut.g_port[1].u_voq.g_queue[2].a_no_overflow

Not checked here
----------------

Power and IR drop are still unjudged on any layout of the slice. The drc deck
ran on 36 of 144 windows. The proof of the routed netlist left 70 compare
points of the integrator's multiplier to random cycles. The reordered scan
chains are not shifted by any simulation yet. This run first wrote the slice's
rows of ``runs/signoff.csv``.
