asb_slice 05: scan chains in the order of the clock leaves
==========================================================

The first routed slice (record 04) met timing but came out at 54.5%
utilization, over the 52% +- 2 that the floorplan check allows. Most of the
increase since placement was hold repair: 3,617 hold buffers after the tree
and 602 more at global route, in a slice of 18,000 synthesized cells.

Cause
-----

The chains are stitched by place after the first global placement, before the
tree exists, so consecutive flops of a chain hang on different leaf nets. A
scan hop has no logic between QN and SI, and any skew between two leaves goes
straight against its hold. On the first clock tree, before repair, 1,205 SI pins
had less than the 5 ps margin at the fast corner, and 1,203 of them were
launched from a flop on another leaf net. After repair, 2,936 of the hold
buffers drove an SI pin.

Fix
---

After the tree, before any repair, each chain is traced from its scan input
and stitched again: same ends, same flops, now grouped by leaf net, the leaves
in the order in which the old chain first reached them, and each leaf's flops
from the nearest onwards. Buffers that served only the old hops are removed
(nine of them). The function is untouched, since SI is read only with
``scan_en`` high.

A first try that kept the old order inside each leaf almost doubled the
chains' hop length (7,172 to 12,697 um for chain 0). The nearest-flop order
inside each leaf brought that down::

   [INFO FLW-0912] scan chain 0: 3232 flops on 212 leaf nets, hops 7172 um before and 9383 um after
   [INFO FLW-0912] scan chain 1: 3233 flops on 189 leaf nets, hops 6684 um before and 8733 um after
   [INFO RSZ-0046] Found 740 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1208 hold buffers.

.. list-table:: Same netlist and placement, hold margin 5 ps, flow reports with extracted wires
   :header-rows: 1

   * - figure
     - stitched by place
     - by clock leaf
   * - endpoints under the hold margin after the tree
     - 2,383
     - 740
   * - hold buffers after the tree / at global route
     - 3,617 / 602
     - 1,208 / 582
   * - buffers driving an SI pin
     - 2,936
     - 253
   * - placed cells (no taps or fill)
     - 25,153
     - 22,686
   * - cell area
     - 4,101 um2
     - 3,957 um2
   * - utilization (floorplan check)
     - 54.5% (fails)
     - 53.5%
   * - setup, slow corner
     - +26.9 ps
     - +32.9 ps
   * - hold, fast corner
     - +5.8 ps
     - +6.5 ps
   * - router violations
     - 0
     - 0

The chains still pass the floorplan check (2 chains, none broken, one clock
domain). The 4,300 um of extra hop wire is about 2% of the slice's wiring.

Hold margin
-----------

With the scan hops out of the way, the hold margin of record 02 was tried
again at 10 ps. Timing across both levels reads hold inside a partition a few
ps worse than the partition alone, and the fast corner had only 6.5 ps.

.. list-table:: Leaf-ordered chains, flow reports with extracted wires
   :header-rows: 1

   * - figure
     - margin 5 ps
     - margin 10 ps
   * - hold buffers after the tree / at global route
     - 1,208 / 582
     - 1,217 / 591
   * - placed cells, cell area
     - 22,686, 3,957 um2
     - 22,832, 3,974 um2
   * - setup, slow corner
     - +32.9 ps
     - +19.6 ps
   * - hold, fast corner
     - +6.5 ps
     - +9.4 ps

We kept 10 ps. The setup given up lies within the slice, whose port budgets
do not move, and 13 ps of setup at the slow corner buys 3 ps of hold at the
fast one, where timing across both levels has the least room.

Not checked here
----------------

Each chain keeps its length, 3,232 and 3,233 flops, so the inversion that
every SDFH stage adds gives the same parity at the scan outputs as before. The
scan shift simulation of the final netlist (record 07's layout) shifts through
both chains.
