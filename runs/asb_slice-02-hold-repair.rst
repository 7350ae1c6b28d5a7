asb_slice 02: hold repair after the clock tree
==============================================

Once the SDC is read again after the tree, the port budgets count from the
registers' mean clock arrival, and setup and hold are repaired at both
corners. With the hold margin of 10 ps that the placement settings carried,
and the platform's list of barred cells, hold repair ran into its own limit
on the number of buffers.

Cause
-----

The first repair found 4,240 endpoints under the margin, stopped at its own
limit of 4,578 buffers, and left hold failing by 3.2 ps.

Most of them were not real misses. At 0 ps the fast corner had 630 failing
endpoints (385 scan inputs, 186 data inputs, 59 macro inputs), with a median
of -4 ps. The margin turned that into some 4,000 endpoints, and the scan hops
took most of the buffers: 3,206 of the buffers drove an SI pin. A hop from one
flop's QN to the next flop's SI has no logic on it, so the fast corner's
clock-to-output is all it has against the hold time, 8 ps of uncertainty, the
margin and the skew between two leaves of the tree.

The platform also bars every ``*xp*`` cell, the hold buffers ``HB1xp67`` to
``HB4xp67`` among them, so each hop was padded with one or two ``BUFx2``.

Fix
---

The margin is now 5 ps, which still covers the difference between estimated
and extracted wires on these short hops, and the hold buffers are freed just
before the repair after the tree. Global routing repairs again with the same
margin (the flow bars the hold buffers again there, so that round uses
``BUFx2``).

.. list-table:: Repair after the tree, same placement, estimated wires
   :header-rows: 1

   * - margin and cells
     - endpoints under margin
     - hold buffers
     - worst hold (ps)
     - cell area (um2)
   * - 10 ps, BUFx2
     - 4,016
     - 4,538
     - +6.7
     - 4,186
   * - 5 ps, BUFx2
     - 1,729
     - 3,418
     - +5.4
     - 4,103
   * - 5 ps, HB cells freed
     - 1,620
     - 2,955
     - +3.8
     - 4,018

The first row already has the macros fed as in record 01. Setup was met in
every row (+1.2 to +2.8 ps). The scan hops were still the larger share of the
hold buffers, which record 05 takes up. Once the chains follow the clock
leaves, a margin of 10 ps costs only 146 cells more than 5 ps, and the margin
went back to 10 ps (record 05). The hold buffers stay freed.

Not checked here
----------------

Hold after extraction is in the sign-off runs. A hold margin below 5 ps was
not tried.
