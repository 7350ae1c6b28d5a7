asb_top 15: three top defects mended, and new layouts of Rev A, Rev B and the grade
===================================================================================

Three defects of the top's RTL were mended in commit 3d2719f: step done
counted markers of any step, a register bank without a reset reloaded during
a fabric reset, and the AHB-Lite slave used both resets' asynchronous falls
as data. The slice is not involved. Rev A's top was laid out again from the
mended RTL, Rev B taken from it by the ECO, and the grade's top laid out
again from the same RTL. This record covers the tests that show each defect,
the layout runs and the sign-off of all five configurations. The runs were
made in the checkout on 2026-12-24, 8 flow threads a layout stage, with the
sign-off command 1.6d beside the locked limits; the machine had been
replaced, so every level was built again from synthesis.

The defects and their tests
---------------------------

Each test was run once on the RTL of commit 8786425 (before the mend) with
the present bench, and on the mended RTL.

.. list-table::
   :header-rows: 1

   * - defect
     - test
     - before the mend (commit 8786425's RTL)
     - after
   * - step done counts a fast neighbour's marker of the next step
     - bench run ``migration,markers``: two neighbours, one a step ahead
     - BENCH FAIL cycle 11273: step done of step 4 rose with 1 of 2
       expected markers of its step counted
     - passes in every configuration's bench
   * - MARKERS_SEEN, now 16 bits (markers of the step and of the next)
     - bench run ``credits``
     - BENCH FAIL cycle 1960: register 0x02c reads 0x000000ff, expected
       0x0000ffff
     - passes
   * - a write caught by a fabric reset stores bus data
     - bench run ``reset_fab,reset_fab_write``: ``fab_rst_n`` falls 0.1 to
       2.4 ns after a write's first data-phase edge while the master drives
       HWDATA = 0x5ECFD118
     - BENCH FAIL cycle 3551: DTM13 reads 0x0000d118 after a write of
       0x00002ee7 over 0x00003d6d met ``fab_rst_n`` falling 0.1 ns after the
       data phase's first edge
     - passes
   * - the core reset's fall reaches the slave's state bits unsynchronized
     - the slave's skewed-reset bench (``make slave-skew``), which delivers
       the fall to one state bit a fabric edge later than to the others
     - BENCH FAIL: a read (cycle 182) and a write (cycle 352) waiting for
       the core when ``core_rst_n`` fell got OKAY, expected ERROR
     - BENCH PASS: both got ERROR after 7 cycles

The bench run before the mend was ``signoff run signoff/asb_top.toml --only
bench`` in a worktree of commit 8786425 with this bench; three runs of its
twelve failed, as above, and the other nine passed. The skewed-reset bench
forces one state bit inside the slave for one edge, which the sign-off
bench may not do, so it stands apart as a check of the project's own.

Rev A's layout
--------------

The mended RTL moved Rev A's placement. Its clock tree builder, uncapped,
then gathered up to 18 registers on each ungated leaf of the north spine,
which left room for only 456 of the 771 flops that Rev B's ECO hangs there
(FLW-0972). With ``CTS_CLUSTER_SIZE = 8`` the same leaves have room for 842
on 24 leaves, and the routed top reads +32.3 ps of setup in the flow's own
report (+54.1 uncapped). The grade hangs no ECO on its leaves and keeps the
uncapped tree.

Rev B's ECO
-----------

The ECO met four faults on the new database; each is mended in the ECO
script.

* Repair had tapped the next scan input off a buffer of the old input
  register's write path, directly or through buffers of its own
  (FLW-0979). Those taps now leave with the path, and the next flop takes
  the old register's scan input.
* The old register's clock gate enable is now the transfer itself, which
  also feeds the staging's write logic. Tying that net low would have
  stopped every transfer, and moving the gate's enable pin to a net of its
  own failed our clock network check, which compares every pin of every
  clock cell with Rev A's. The enable net now keeps the gate's pin and is
  tied low; the transfer's driver and its other loads move to a net of
  their own.
* The routed setup repair, left free, strung 501 buffers on a 2 ps miss,
  which took the ECO to 3,780 added and moved cells, over the bar of 3,761.
  Without buffering (``-skip_buffering``) it left -3.26 ps in the router's
  timing and -9.5 ps at sign-off. With ``-few_cells`` and an aim 8 ps past
  zero it left -0.06 ps in the router's timing and -4.05 ps at sign-off,
  on ``frc2_valid`` to the clock gate of port 2's entry, 236 um east of the
  pin, which its leaf clocks 190 ps before the budgets' reference.
* On that path the routed repair had put a buffer (``rebuffer54513``)
  beside the pin ahead of Rev A's input buffer ``input561``, which then
  drove 1.4 fF for 24 ps. A new step removes, on paths under 6 ps, a buffer
  whose driver is a buffer with no other load. It removed ``input561``; the
  router then read +8.07 ps and sign-off +11.3 ps.

* The ECO gave each BUFx4 leaf up to 35 registers. A whole sign-off run
  of that layout failed the clock check at the typical corner: 67.2 ps of
  slew (limit 60) on the 35 registers of ``clknet_leaf_83_core_clk``, whose
  wires ran on M2 and M3 along the staging macro's west face, 43 um and
  9.1 fF against 3 to 6.5 fF on the leaves beside it. That leaf now takes
  at most 24 registers (``ECO_LEAF_SINK_LIMITS``): it reads 45.4 ps, and the
  worst register reads 57.9 ps, on a BUFx8 leaf with 66.

A bypass of the whole repeater chain by one strong buffer was tried first
and read -23.3 ps in the router's timing, since one driver then carried
200 um of wire; it was not kept. The ECO's routed database is the same at 6
and at 8 flow threads (equal DEFs).

.. list-table::
   :header-rows: 1

   * - check of our own
     - result
   * - disturbance
     - 3,297 added and 6 moved, 2.63% of 125,368 placed standard cells
       (bar 3,761); 1,996 removed
   * - clock network
     - 1,825 clock cells and 1,827 nets as in Rev A, 771 new flops on 23
       leaves, 256 removed flops off 32
   * - pin order
     - 518 pins on their edges and layers in the written order

Mutants
-------

The mended RTL changed the mutant draw of the tops. A first whole sign-off
of Rev A (before the two bench checks below) passed its mutant check with
six survivors: 10 and 30 of the draw of all points, 93, 104, 108 and 109 of
the control draw.

* 10, ``state == RESPOND`` stuck at 0 in ``hreadyout``: a served access
  waits one fabric cycle more. The AHB master of the bench now fails a
  served access that holds ``ahb_hreadyout`` low for more than 8 fabric
  cycles with the core clock at or under 941 ps (ASB interface, AHB-Lite:
  7 or 8 cycles). Every served access of the twelve runs took 7 or 8, at
  941 and at 888 ps; on a copy of the RTL with the mutation every run
  failed, such as ``AHB write of 0x00000108: OKAY after 9 fabric cycles
  with hreadyout low, expected at most 8``.
* 30, the write term of an export queue entry's gate stuck at 1: the entry
  at the write pointer loads on every cycle, which matters only when the
  queue is full and that entry is its head. Test ``flits`` now ends with
  eight updates held on ``pos_ready`` with an odd number of atoms a slice,
  so that the head of a full queue stands at each entry in turn. On a copy
  with the mutation in slice 1, entry 5, ``flits`` failed (``slot 131 was
  fixed by step 21 but slice 1 exported slot 146 without it``), and a copy
  with the mutation selectable failed in all 32 slice and entry cases.
  Rev B's and the grade's benches do not run ``flits``; their draws do not
  hold this mutant.
* 104, ``!rst_n`` stuck at 0 in the enable of an integrator lane's
  multiplier stage: the stage's data registers have no reset and are read
  only in cycles when the stage's valid, which has its own reset, is high,
  and those follow a load. Equivalent at the ports (top 103 in record
  mutants-01).
* 109, ``!rst_n`` stuck at 0 in the gate of the core-side read response
  register: without the reset it keeps its value through a core reset.
  Every read loads it before its answer crosses, so the only trace is on
  ``ahb_hrdata`` in the data phase of a write, which AHB-Lite leaves
  undefined and the interface does not state. Equivalent under the
  protocol.
* 93 and 108 survived earlier draws and are argued equivalent in record
  mutants-01 (there top 94 and top 108).

Sign-off
--------

The five whole runs, with ``--record``, ran on the design files of commit
49e4336, the slices first (``-j 7`` each) and then the three tops side by
side (``-j 5`` each):

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
     - IR, DRC, router
     - lines, branches; mutants all, control
   * - asb_slice-16 (``asb_slice``)
     - SIGNOFF PASS, 28 checks passed
     - +22.2 / +154.7 / +208.6
     - +28.9 / +16.5 / +9.4
     - 0.47%, 0, 0
     - 100.00%, 100.00%; 96.7%, 95.0%
   * - asb_slice_1125-05 (``asb_slice_1125``)
     - SIGNOFF PASS, 28 checks passed
     - +13.8 / +126.5 / +186.0
     - +38.4 / +22.3 / +5.4
     - 0.47%, 0, 0
     - 100.00%, 100.00%; 96.7%, 95.0%
   * - asb_top-15 (``asb_top``)
     - SIGNOFF PASS, 29 checks passed
     - +35.7 / +172.4 / +247.1
     - +24.7 / +15.6 / +10.0
     - 1.04%, 0, 0
     - 99.79%, 99.28%; 100.0%, 80.0%
   * - asb_top_revb-12 (``asb_top_revb``)
     - SIGNOFF PASS, 30 checks passed
     - +11.6 / +111.3 / +159.9
     - +25.7 / +16.3 / +10.0
     - 1.04%, 0, 0
     - 99.79%, 99.28%; 100.0%, 80.0%
   * - asb_top_1125-06 (``asb_top_1125``)
     - SIGNOFF PASS, 29 checks passed
     - +14.4 / +103.4 / +144.3
     - +21.7 / +22.4 / +12.5
     - 1.10%, 0, 0
     - 99.79%, 99.28%; 100.0%, 80.0%

Rev B's and the grade's coverage counts both of their benches; their own
benches alone read 99.4% of lines and 98.6% of branches. Runs asb_top-15
and asb_top_1125-06 passed ``levels`` against the slices' runs
asb_slice-16 and asb_slice_1125-05, and asb_top_revb-12 passed ``frozen``
against Rev A's final DEF. Earlier whole runs of the same layouts, made
before the two bench checks above and partly with the slice's run emptied
by a run stopped beside them, are not recorded.

The project's own checks (``make checks``, ``make revb-checks``, ``make
checks-1125``, the power breakdown and the views) passed on these layouts
and the parasitics of these runs: flat core-domain skew 78.5, 78.6 and
72.7 ps at the slow corner (limit 100), flat timing worst setup +22.2,
+22.2 and +20.0 ps and worst hold +7.5, +9.4 and +5.4 ps (Rev A, Rev B,
grade). ``make ci`` on a clean clone of commit 49e4336 beside the locked
limits, with an empty HOME, passed its three parts in 11 minutes.

Not run: a clean clone's ``make signoff`` with ``--release``, so these
layouts are not released.
