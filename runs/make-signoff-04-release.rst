Make signoff 04: release 1.0.1
===============================

``make signoff`` ran on a clean clone of commit 7a07253, the release commit,
made beside the working checkout (``git clone`` into a sibling folder), so
that the sign-off command found the same locked limits there. The build
folder and HOME were empty, with 8 flow threads and
``SIGNOFF_FLAGS="-j 7 --release"``, from 21:10 UTC on 2026-12-22. It rebuilt both levels of Rev A from synthesis to GDS, took
Rev B through its ECO on Rev A's routed top, signed off the slice (run
asb_slice-14), then the top (run asb_top-13) and the Rev B top (run
asb_top_revb-08) side by side, ran every project check, and built the views
of both revisions. The three sign-off runs had ended by 23:06 UTC. The
run stopped at 23:46 UTC, when the machine's session ended, in Rev B's
project checks (flat skew), so it wrote no exit status, and Rev B's
remaining project checks, the power breakdown, the excerpts and the views
did not run. Make signoff 05 repeats the whole run on the same commit from
a new clean clone, and shows every result.

The ECO in the clone made the same layout as in the checkout: its last
timing summary matched that of run asb_top_revb-06 within 2 ps and the
written [frozen] table was unchanged (10 moved and 1,855 removed cells).

All three configurations gave SIGNOFF PASS with ``signoff run --release``
(sign-off command 1.6d), and the ``lock`` check was judged and passed in
each. At a release the coverage and mutant checks count the design's own
bench alone, so Rev B's figures there leave out its second bench. The
slice's and the top's figures equal those of make signoff 02 and 03, so the
clean rebuild made the same Rev A layouts, and Rev B's equal run
asb_top_revb-07's.

.. list-table::
   :header-rows: 1

   * - figure
     - asb_slice-14
     - asb_top-13
     - asb_top_revb-08
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - ``lock``
     - passed, 2 of 2 items
     - passed, 2 of 2 items
     - passed, 1 of 1 items
   * - ``record``
     - passed, 17 figures
     - passed, 19 figures
     - passed, 19 figures
   * - setup, func, SS / TT / FF
     - +22.2 / +154.7 / +208.6 ps
     - +73.6 / +200.6 / +236.4 ps
     - +3.3 / +113.5 / +154.0 ps
   * - hold, func, SS / TT / FF
     - +28.9 / +16.5 / +9.4 ps
     - +30.4 / +21.2 / +13.3 ps
     - +28.5 / +21.2 / +13.3 ps
   * - port skew, clock slew at TT
     - 10.4 ps, 31.0 ps
     - 26.8 ps, 32.5 ps
     - 25.4 ps, 57.6 ps
   * - IR drop
     - 0.475% (3.33 mV)
     - 1.04% (7.27 mV)
     - 1.04% (7.27 mV)
   * - placed cells, cell area
     - 22,480, 3,955 um2
     - 33,928, 6,031 um2
     - 35,541, 6,386 um2
   * - synthesized cells
     - 18,076
     - 23,441
     - 25,006
   * - DRC, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
   * - lines and branches covered (own bench)
     - 100%, 100%
     - 100%, 99.75%
     - 99.59%, 99.01%
   * - mutants caught, all / control (own bench)
     - 29 of 30 / 19 of 20
     - 30 of 30 / 16 of 20
     - 30 of 30 / 16 of 20
   * - power, workload (estimate)
     - 68.1 mW
     - 294.4 mW
     - 295.7 mW

The ``record`` check compares each run with runs/signoff.csv. The slice's
and the top's figures there were written by the ``--record`` runs of make
signoff 02 (asb_slice-12 and asb_top-11), and Rev B's by run
asb_top_revb-07 on the layout of the current ECO (record asb_top_revb-06).

Project checks
--------------

What this run's project checks had given when it stopped, and what a
run of ``make revb-checks`` in the working checkout gave by then on the same
Rev B layout (the ECO made the same layout there, with the sign-off
parasitics of run asb_top_revb-07):

.. list-table::
   :header-rows: 1

   * - check
     - Rev A, release run
     - Rev B, checkout run
   * - four-state runs
     - pass (RTL and final netlists)
     - pass (final netlist)
   * - scan shift
     - pass, slice and top
     - pass
   * - Vt share (SLVT)
     - slice 4.8%, top 6.4%
     - top 7.8%
   * - flat skew, SS / FF
     - 56.8 / 34.8 ps over 36,238 registers, pass
     - 56.8 / 41.8 ps over 36,753 registers, pass (by 23:44 UTC)
   * - flat timing
     - pass, both modes at SS and FF (finished at 23:44 UTC)
     - not finished when the session ended
   * - disturbance, clock network, pin order, port budgets, ECO against
       a fresh session, idle gate power
     -
     - not run here (see make signoff 05); on the layout of run asb_top_revb-06 they
       passed or gave the figures of record asb_top_revb-06 (2.81%, clock
       network as Rev A, 518 pins in order, ECO within 1.07 ps)

Rev B's SLVT share rises from 6.7% at release 1.0 to 7.8%. The new ECO's
repairs on global routes use more SLVT cells.

Views
-----

This run stopped before the views; make signoff 05 built them.

What was not run
----------------

This run's project checks of Rev B after flat skew, its power breakdown,
excerpts and views did not run, since the run stopped with the session.
They ran, and passed, in make signoff 05.

The release run's mutant check counts the design's own bench only, so
Rev B's second bench did not count there. The four surviving control
mutants of the top and the two of the slice have arguments but no proof
(records mutants-01 and mutants-03). The top's DRC ran on the sign-off
command's sample of windows, and the memories' figures rest on typical
views.
