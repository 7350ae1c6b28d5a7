make signoff 01: both levels rebuilt from a clean checkout
===========================================================

``make signoff`` ran on a fresh clone of commit 41e3b4d, with an empty build
folder and an empty HOME, on 6 flow threads. It rebuilt the slice and its
views and then the top from synthesis to GDS, judged both levels and ran the
project's checks. This commit was the first with the port buffers moved to
the end of global routing, so the top differs from that of record asb_top-08
by those buffers and what followed from them.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup (func, SS)
     - hold (func, FF)
     - IR drop
     - placed cells
   * - asb_slice
     - SIGNOFF PASS, 28 checks
     - +22.2 ps
     - +9.4 ps
     - 0.475%
     - 22,480
   * - asb_top
     - SIGNOFF FAIL, 29 checks passed, record failed
     - +40.9 ps
     - +2.1 ps
     - 1.04%
     - 38,080

The top's one failure is the record check: ``runs/signoff.csv has no row for
asb_top``, because the clone predates the commit that recorded the top. Every
check of the design passed. The slice came out within a few cells of record
asb_slice-10, and its record check passed against the figures recorded there.

The project's checks on the rebuilt layouts: four-state runs, scan shift at
both levels, Vt share (slice 4.8%, top 8.5% SLVT) and flat skew (79.5 ps at
the slow corner, 46.8 ps at the fast one) passed. Flat timing failed on hold at the migration input ports, in the
functional mode at both corners, where the top's own sign-off had passed::

   func  slow hold  worst     -1.1 ps  total  -1.9 ps  from mig_in_data[166]  to  u_mig.u_in_held.q[166]/D
   func  fast hold  worst     -2.1 ps  total  -7.2 ps  from mig_in_data[167]  to  u_mig.u_in_held.q[167]/D

One difference between the two checks is that flat timing takes the port
budgets against the mean clock arrival over the registers of both levels,
and the top's sign-off against the top's own; whether that explains the miss
was not checked. The signed-off layout of record asb_top-08 meets flat
timing; this rebuild does not, and the miss stands in the pending list.

The top's hold slack at the fast corner, +2.1 ps, is far thinner than in
record asb_top-08 (+9.8 ps) and was not traced in this session.
