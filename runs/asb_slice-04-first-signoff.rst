asb_slice 04: first whole sign-off of the routed slice
======================================================

This was the first whole sign-off run of ``asb_slice``, on the layout with the
macro clocks of record 01, the hold repair of record 02 and the SRAM placement
of record 03. The slice was routed on M2 to M6 with no router violation and
streamed to GDS. Sign-off took 19 minutes on 4 cores and ended in SIGNOFF
FAIL, with 20 checks passed.

Every layout and timing check passed: placement, macros, grid, routing, drc,
lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions, as well as equiv, rtl, crossings and size.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +33.3 / +163.5 / +217.9 ps
   * - hold slack, func, SS / TT / FF
     - +21.4 / +12.1 / +5.4 ps
   * - clock latency (SS mean), skew
     - 242.7 ps, 26.1 ps
   * - port-register skew, clock slew at TT
     - 13.3 ps, 31.8 ps
   * - placed cells, cell area, utilization
     - 25,153, 4,101 um2, 54.5%
   * - wire length, vias
     - 187,493 um, 240,321
   * - router violations, DRC markers
     - 0, 0 (15,858 in rules that stock blocks break too)

What failed
-----------

``structure`` found 14 inputs that nothing reads::

   fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input":
   lane_data[135], lane_data[136], lane_data[137], lane_data[138], lane_data[274] and 9 more

They are the 4-bit destination field of each of the three lanes (which the
top has already decoded into ``acc_sel``), ``mi_last`` (the slice counts the
four insert beats and checks the flag only in an assertion) and
``test_mode`` (only the top's reset synchronizers use it). They are now listed
under ``[[allow]]`` with that reason.

``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power`` and ``ir`` did
not run, because the bench around the slice did not build::

   %Error-MODMISSING: rtl/asb_sram_sp64x256.sv:11:3: Cannot find file containing module: 'fakeram7_64x256'

The bench is the top's, and the slice's configuration named no model for the
top's staging memory. The model has since been committed, and the
configuration now names it under ``[[macro]]``.

``record`` failed because ``runs/signoff.csv`` has no row for the slice yet.

Not checked here
----------------

The bench, coverage, mutants, gate-level simulation, power and IR drop are
unjudged on this layout. The drc deck ran on 36 of the die's 144 windows.
The equivalence proof left 70 of 20,843 compare points (``mul_high`` of the
integrator's multiplier) to 20,000 random cycles.
