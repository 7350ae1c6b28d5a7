asb_top_revb 03: the input register on ungated leaves
====================================================

Run asb_top_revb-02 failed only the clock check, on Rev A's input register
(``u_mig.u_in_held``): moved to the input staging's write pins, it stayed on
the gated leaves of its own clock gate at the east end, 80 to 150 um away
(record asb_top_revb-01, design review B5). These trials took the ECO stage
from Rev A's signed-off top again, with 8 router threads. Slacks are the
router's own at global route unless a sign-off run is named, at the slow
corner for setup and the fast corner for hold. Counts are those of the
project's disturbance check on a DEF of the saved database.

The change
----------

The Rev B patch rebuilds the register on the free-running clock
(``asb_mig_in_register``): a hold multiplexer loads a record on every
transfer, and the record is held inverted, so that a bit costs one flop and
one ``OAI22``. The ECO removes Rev A's 256 flops with 469 cells of their
write paths and the 873 buffers and inverters behind the ``mig_in`` pins, and
puts the new flops on the ungated leaves beside the staging's west face. The
output stage takes the other leaves near the mean arrival, west and east of
the staging macros. A leaf takes registers up to 35 on a BUFx4 and 66 on a
BUFx8, the counts that trial 9's slews allow. Rev A's clock gate and its ten
leaves stay in place and clock nothing.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup / hold (ps)
     - added / moved
     - what it showed
   * - 10
     - the new register and the leaf counts
     - -11.5 / +13.6
     - 3,890 / 2 (3.14%)
     - 1,056 hold cells, 549 setup buffers and 437 slew buffers. The hold
       repair strung two or three of its smallest cells behind each bit's
       multiplexer, and so delayed the load select of every bit. The setup
       repair buffered Rev A's export and force paths on the global-route
       estimate
   * - 11
     - one ``HB4xp67`` on each record input and write pin; the repairs on
       global routes keep to the ECO's nets
     - -17.0 / +3.8
     - 3,062 / 2 (2.47%)
     - the output stage's control flops took leaves far east, 66 ps after
       the mean, and their hold cells sat on the select tree of
       ``mig_out_ready``
   * - 12
     - control flops take the nearest leaves first; scan chains run leaf by
       leaf from the latest clock to the earliest; BUFx8 leaves take 66
     - -17.0 / +3.8
     - 3,046 / 2 (2.46%)
     - still 205 hold cells behind the register's multiplexers
   * - 13
     - the budgets are read again once the wires are estimated
     - -31.8 / +5.2
     - 2,899 / 2 (2.34%)
     - read at the ECO's start, before any wire was estimated, the mean
       arrival came out at 230 ps at the slow corner against 398 ps, and
       input hold looked 20 ps worse. The hold cells fell to 108. A fresh
       session on the saved database read ``mig_in_ready`` and
       ``mig_in_credit`` 46 and 39 ps short: their reset masks run from the
       port reset's synchronizer at the east edge, 260 um from the new pins
   * - 14 to 16
     - a slew limit on the three migration controls; the logic in front of
       them repaired too
     - -31.8 / +5.2
     - 2,983 / 2 (2.41%)
     - the repair strung inverters on those wires that a fresh session read
       slower than before
   * - 17, 18
     - the synchronizer and the masks moved beside the new pins
     - -4.3 / +5.8 (fresh session)
     - 2,924 / 10 (2.37%), routed
     - a sign-off run of slack, clocks, electrical, frozen and routing:
       clocks passed (port skew 25 ps, clock slew 57.1 ps at TT), routing and
       electrical passed, slack missed by 30.8 ps on ``frc2_data[17]``, and
       frozen counted the synchronizer's two leaves and the old register's
       gate and leaves as gone from the tree
   * - 19
     - the synchronizer stays on its leaves, only the masks move; after
       routing, Rev A's cells on missing paths take the SLVT cell of the same
       size
     - -31.8 / +5.2
     - 2,914 / 2 (2.35%), routed
     - sign-off slack (45 of 45), frozen and routing passed; electrical
       failed on ``mig_in_ready`` and ``mig_in_credit``, which repair had
       left driven by their masks
   * - 20
     - a buffer beside each migration control's pin where the mask drives it
     - +4.2 / +13.3 after routing
     - (as 19)
     -
   * - 21
     - the register loads on transfers only, without the reset term that
       Rev A's gate had (the register's valid is cleared in reset)
     - +1.7 / +10.2 (sign-off)
     - 3,083 / 3 (2.49%), routed
     - the committed ECO. Sign-off's slack, electrical, frozen, routing and
       equiv passed. Clocks passed every item (port skew 24.5 ps against
       47 ps, clock slew 58.3 ps at TT against 60 ps, on
       ``u_mig.u_in_held.held_n[0]``) and failed only on the two pending rows
       of run asb_top_revb-02, which no longer hold

The force input ``frc2_data[17]`` missed in trial 18 because detailed
routing moved one of Rev A's wires on it, beside the new cells, from 21.0 to
27.7 fF (sign-off's extraction), while the repairs on global routes kept off
Rev A's nets and the routed repair does not resize Rev A's locked cells. Ten
cells on the missing paths swapped to SLVT of the same size closed it without
a new place or wire.

What the session's timing showed
--------------------------------

Within the ECO's session the router's timing on global routes did not agree
with a fresh session on the saved database. The budgets read before any wire
was estimated put the mean arrival 170 ps early at the slow corner, and the
repairs' own views of the buffers they added were optimistic for the long
wires of the migration controls. Every figure above marked as a fresh
session comes from a new session that loads the saved database, estimates
the wires and then reads the constraints, which is the order sign-off keeps.

The committed ECO
-----------------

A whole sign-off of trial 21's layout (run asb_top_revb-04, made by the ECO
of commit 36d47bc, which commit 2c5acf8 rebuilds unchanged) gave SIGNOFF PASS
with 30 checks, and its figures are recorded in runs/signoff.csv. DRC and LVS
are clean, the bench, coverage (100% of lines, 99.75% of branches), mutants
(30 of 30, and 16 of 20 control), gate-level simulation, equivalence with the
patched RTL and the RTL check pass, and levels finds the slice's own run
standing. Against run asb_top_revb-02:

.. list-table::
   :header-rows: 1

   * - figure
     - asb_top_revb-02 (trial 9)
     - asb_top_revb-04 (trial 21)
   * - verdict
     - clocks and record fail
     - SIGNOFF PASS
   * - setup slack, func, SS (WNS, TNS)
     - +7.2 ps, 0
     - +1.7 ps, 0
   * - hold slack, func, FF
     - +13.3 ps
     - +10.2 ps
   * - port skew (limit 47 ps)
     - 85.6 ps
     - 24.5 ps
   * - clock slew at TT (limit 60 ps)
     - 248.5 ps
     - 58.3 ps
   * - cells added, moved (bar 3,715)
     - 4,017, 509 (3.65%)
     - 3,083, 3 (2.49%)
   * - cells removed
     - 1,338
     - 1,861
   * - DRC, router violations
     - 0, 0
     - 0, 0

The worst setup path is still ``frc2_data[17]`` into its port register, at
+1.7 ps, and the worst clock slew is on the input register's leaves, at
58.3 ps. Both are within their limits with little to spare. The project's
checks on the layout (make revb-checks): the clock network is Rev A's cell for
cell (771 new flops on the leaves, 256 removed flops off the old register's
ten gated leaves), the pin order matches the written order, and scan shift,
the Vt share (6.7% SLVT), the four-state run, flat skew and flat timing pass.

.. image:: ../doc/images/asb_top_revb_routed.png
   :alt: Rev B's routed top

Rev B's routed top (``make pictures``): the output stage round its leaves on
both sides of the staging macros and the input register at the input
staging's west face, under the new pins at the west half of the north edge.
