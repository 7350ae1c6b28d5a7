asb_top 01: registers pushed across the row of slices
======================================================

The top had placed at 941 ps with a WNS of -159.8 ps after detailed placement,
without scan flops. For this run the flops were swapped for scan flops after
the floorplan, as in the slice, and the first round of RTL changes went in:
a reset synchronizer for each group of ports, one ``upd_start`` register per
slice, registered copies of the signals between the scheduler and the
migration unit, and the slices' energy sums added in pairs. All figures are
at the slow corner, with ideal clocks and estimated wires.

Cause
-----

Detailed placement came out at -1,257.7 ps and a TNS of -43.5 ns. Registers
that have no load in the north spine had landed there, on the first rows
above the slices: 79 of the register block, among them the energy pair sums,
37 of the scheduler with its ``upd_start`` copies and clock gates, and the
reset stages of slices 2 and 3. A pair sum in the north sat between two
adders in the south::

   u_regs.pair_sum[205]$_DFF_P_/QN   (160,222)
   _30129_/A                          (169,38)
   _30132_/B                          (171,222)
   _30133_/B                          (174,37)
   slack (VIOLATED)                   -1257.7

We ran global placement on the same netlist with one setting changed at a
time. Without timing-driven placement no register crossed. Routability, a
density of 0.8 and leaving registers where they are along late paths changed
nothing, and the original RTL with scan flops crossed too, only less. The
timing-driven passes pull a register over the slices, where there are no
rows, and legalization then puts it in whichever spine is nearer.

The run also failed paths from ``core_rst_n`` through the scan bypass of the
reset synchronizers (-392 ps at ``g_slice[3].u_slice/rst_n``). The flow left
``test_mode`` free, so it timed that bypass under the functional bound of the
reset, a path that neither mode has.

Fix
---

For the length of global placement the migration unit is fenced into the
north spine and every other cell keeps to the south spine. Registers go by
their unit's name, and other cells by a vote of their neighbours. Placement
then runs without its own buffering, because a buffer that it adds belongs to
no fence, and the fence is removed before the repairs. Cells left over the
slices are put at the top of the south spine first. The flow's constraints
hold ``test_mode`` at 0, and sign-off still times the bypass in shift mode.

.. list-table:: Detailed placement, slow corner
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - before, no scan flops
     - -159.8
     - -1,300
     - 33
   * - scan flops, first RTL changes
     - -1,257.7
     - -43,539
     - 236
   * - with the fence
     - -160.9
     - -14,932
     - 263

With the fence the worst paths were the energy pair adders, the migration
unit's reset tree and the east port outputs, which record 02 takes up.

Not checked here
----------------

No clock tree, routing or sign-off. The fence is a placement aid only and
leaves no trace in the database after global placement.
