make signoff 03: release 1.0
============================

``make signoff`` ran on a fresh clone of commit 2c5acf8, the release commit,
with an empty build folder and an empty HOME, on 8 flow threads and
``SIGNOFF_FLAGS="-j 7 --release"``, from 09:38 to 11:12 UTC on 2026-12-22
(1 h 34 min). It rebuilt both levels of Rev A from synthesis to GDS, took
Rev B through its ECO on Rev A's routed top, signed off the slice (run
asb_slice-13), then the top (run asb_top-12) and the Rev B top (run
asb_top_revb-05) side by side, ran every project check, and built the views
of both revisions. It ended with exit status 0.

All three configurations gave SIGNOFF PASS with ``signoff run --release``
(sign-off command 1.6d). The clone stood outside the project's working
folder, so the sign-off command found no locked limits beside it and marked
its ``lock`` check not applicable in all three runs; the locked limits
themselves are the same files as in the checkout. ``--release`` and
``--record`` cannot be combined, so this run recorded nothing in
runs/signoff.csv; its figures are below.

.. list-table::
   :header-rows: 1

   * - figure
     - asb_slice-13
     - asb_top-12
     - asb_top_revb-05
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup, func, SS / TT / FF
     - +22.2 / +154.7 / +208.6 ps
     - +73.6 / +200.6 / +236.4 ps
     - +1.7 / +108.3 / +143.8 ps
   * - hold, func, SS / TT / FF
     - +28.9 / +16.5 / +9.4 ps
     - +30.4 / +21.2 / +13.3 ps
     - +24.6 / +16.1 / +10.2 ps
   * - IR drop
     - 0.475%
     - 1.04% (7.27 mV)
     - 1.04% (7.27 mV)
   * - placed cells, cell area
     - 22,480, 3,955 um2
     - 33,928, 6,031 um2
     - 35,150, 6,333 um2
   * - synthesized cells
     - 18,076
     - 23,441
     - 25,006
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - lines and branches covered
     - 100%, 100%
     - 100%, 99.75%
     - 99.59%, 99.01%
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 30 of 30 / 16 of 20
     - 28 of 30 / 15 of 20
   * - power, workload (estimate)
     - 68.1 mW
     - 294.4 mW
     - 295.6 mW

The slice's and the top's figures equal those of make signoff 02 (runs
asb_slice-12 and asb_top-11), and Rev B's layout figures equal run
asb_top_revb-04's, so the clean rebuild made the same layouts.

Rev B's coverage and mutant figures differ from run asb_top_revb-04 (100%
and 99.75%, 30 and 16). Commit 2c5acf8 added the new input register's file
to Rev B's design list, so the coverage now counts its lines and the mutant
draw, which follows the design's sources, is a different one. Both stay
above the limits (90%, 26 of 30 and 14 of 20). The mutants that survived
this draw, none of them yet argued or given a better test:

* 14, ``u_core_reset.rst_in_n`` stuck at 0 at the bypass of the migration
  port's reset synchronizer;
* 30, bit 18 of ``u_slice0.g_box[0].low`` stuck at 0;
* control 93, the reset term of the clock gate enable of ``u_mig.u_mi_data``;
* control 94, bit 5 of the accumulator's ``init_slot`` reset value inverted;
* control 98, ``count != 0`` stuck at 0 in ``class_if_kept`` of a force
  port's queue;
* control 103, the reset term of the multiplier's clock gate enable in an
  integrator lane;
* control 108, the reset of ``op_valid`` in a slice's ingress.

Mutants 13 and 19 were set aside and 106 judged equivalent by the sign-off
command. These survivors are open.

The project's checks on the same layouts (``make checks`` and ``make
revb-checks``) all passed:

.. list-table::
   :header-rows: 1

   * - check
     - Rev A
     - Rev B
   * - four-state runs
     - pass (RTL and final netlists)
     - pass (final netlist)
   * - scan shift
     - pass, slice and top
     - pass
   * - Vt share (SLVT)
     - slice 4.8%, top 6.4%
     - top 6.7%
   * - flat skew, SS / FF
     - 56.8 / 34.8 ps over 36,238 registers
     - 56.8 / 40.9 ps over 36,753 registers
   * - flat timing, both modes and corners
     - pass
     - pass
   * - disturbance
     -
     - 3,083 added, 3 moved (2.49% of 123,848; bar 3,715), 354 resized,
       1,861 removed
   * - clock network against Rev A
     -
     - pass, 1,084 clock cells and 1,086 nets as in Rev A, 771 new flops,
       256 removed
   * - migration pin order
     -
     - pass, 518 pins in the written order
   * - views
     - 17 files in build/views/reva
     - 18 files in build/views/revb

The disturbance script counts 354 cells as resized; the ten that its log
names are fill cells, which it does not tell apart from resized logic cells
when a fill cell changes between filler and decap (a known weakness of the
script). The other 344 were not read. Resized cells are outside the bar.
