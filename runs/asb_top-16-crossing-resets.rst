asb_top 16: the register crossing under both resets, and new layouts of the tops
=================================================================================

Two defects of the top's register crossing were mended in commit 0f5b347.
Both came with the synchronized reset falls of record asb_top-15, and both
are in every revision. Rev A's top was laid out again from the mended RTL,
Rev B taken from it by the ECO, and the grade's top laid out again. The
slices' layouts are unchanged. The runs were made in the checkout on
2026-12-24, 8 flow threads for Rev A and Rev B and 6 for the grade, with
the sign-off command 1.6d beside the locked limits.

The defects
-----------

A read that the core had performed when ``core_rst_n`` fell could end OKAY
with 0. The core's read data register was reset by the core reset while its
acknowledge was still crossing, and the slave, which now sees the fall two
fabric edges late, loaded HRDATA from the cleared register at the first or
second fabric edge after the fall. The register now has no reset and loads
only on a read, so a read that ends OKAY carries the value read. The slave
loads HRDATA only for reads, so that a write's response never shows the
register's power-up contents.

A fabric reset in the first fabric edges after ``core_rst_n`` rose made the
core perform the last access again. The slave clears its request toggle
while both resets are asserted as it sees them, and its copy of the core
reset releases up to four fabric edges after the core side does, so the
clear reached a running core side as one more toggle. That repeats the last
access taken into the request register, which can also be a write that a
fabric reset stopped before its toggle, loaded with whatever the bus drove.
The core side now takes an access only while the slave's copy of the core
reset is high. It follows the copy through a two-flop synchronizer when it
falls, ahead of any clear, and through two more flops when it rises, after
the last one, and it absorbs a clear into its acknowledge. The first access
after a core reset is sent four fabric edges (10 ns) after the copy rises,
and the core side opens within six core edges, so no access is longer than
before. The edges at which an access can still end OKAY after the fall
stay the first and second.

The tests
---------

Two tests were added to the main bench from the interface's rules, driving
and reading only the ports. ``reset_core_read`` lets ``core_rst_n`` fall at
140 points from 3 ns before a read's address phase to 25 ns after it, with
the core clock at another eighth of its period each time, and asks for
ERROR, or OKAY with the written value and a response cycle that begins by
the second fabric edge after the fall. ``reset_fab_after_core`` lets
``fab_rst_n`` fall at 69 points from 2 ns before the release of a core reset
to 15 ns after it, held 2 to 4 fabric cycles, after a write of 0xE88C to
DTM1 as an even and as an odd access, and asks for the reset values of DTM1
and of POS_SHIFT or LO_Z after both resets. Both join the ``reset_fab`` run
of each configuration's main bench.

.. list-table::
   :header-rows: 1

   * - test
     - on commit ce414f1's RTL
     - on the mended RTL
   * - ``reset_core_read``
     - BENCH FAIL cycle 28907: read of 0x018 with core_rst_n falling 12.75 ns
       after its address phase (0.694 ns into the core period): OKAY with
       0x00000000, expected 0xc5a03e71 or ERROR
     - passes; 57 of the 140 reads end OKAY with the value written, the
       rest with ERROR
   * - ``reset_fab_after_core``
     - BENCH FAIL cycle 2932: DTM1 reads 0x0000e88c with fab_rst_n falling
       0.00 ns after core_rst_n rose (0.20 ns after a fabric edge) and held
       4 fabric cycles, after a write of 0x0000E88C as access 5 since the
       fabric reset before; expected 0x00000000
     - passes, all 138 points

The first column comes from ``signoff run signoff/asb_top.toml --only
design,bench`` in a worktree of commit ce414f1 with the new bench, in which
the run that holds both tests failed and the other eleven passed. The
bench stops at its first failed check, so ``reset_fab_after_core`` was run
alone from the same build for its line. Run without that stop, 23 of the
140 reads and 36 of the 138 DTM1 points failed at 941 ps, and about as many
at 888 ps and in Rev B's bench. The second column is the bench group of all
three tops on commit 6303e65, which passed 16 of 16 items each.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - worst setup in the router's report (ps)
     - sign-off
   * - Rev A's top, tree capped at 8 registers a leaf, as before
     - +42.0
     - asb_top-16, SIGNOFF PASS, +56.9 ps
   * - Rev B by the ECO on it
     - -0.48
     - asb_top_revb-13 (``--only slack``) +2.2 ps; asb_top_revb-14 failed
       ``clocks``
   * - the same ECO with clock leaf 100 capped at 30 registers
     - -3.42
     - not run
   * - Rev A's top repaired to Rev B's force and export budgets from the tree
       on
     - +4.26 at Rev B's budgets
     - asb_top-17
   * - Rev B by the ECO on it, leaf 100 capped
     - +10.16
     - asb_top_revb-15
   * - the grade's top
     - +22.0
     - asb_top_1125-07, SIGNOFF PASS, +21.1 ps

Rev B's worst path on the first Rev A top ran from ``frc0_valid``, on the
west edge, to the clock gate of port 0's entry 264 um east of it, whose leaf
clocks it 162 ps before the reference register of the port budgets. Rev A
had buffered that path for its own 40% with a 106 um wire ahead of the
gate's AND, and the ECO's routed repair, held to few cells, left it 2.2 ps
at sign-off. The ECO's step for buffers in series took out
``rebuffer53918`` behind ``input281``. The next buffer, ``load_slew41499``,
became a buffer in series only by that removal, and the step reads each
path once, so it stayed.

A whole sign-off run of that ECO (asb_top_revb-14) then failed the clock
check at the typical corner, with 60.3 ps of slew (limit 60) on the 35
registers of ``clknet_leaf_100_core_clk``, east of the output staging macro.
That leaf now takes at most 30 (``ECO_LEAF_SINK_LIMITS``), and the ECO then
read -3.42 ps on the same force path, since the routed repair went another
way.

The cause is Rev A's layout, which the ECO may change only a little. Rev
B's constraints differ from Rev A's only in the setup bounds of the force and
export ports, so Rev A's flow now repairs to Rev B's constraints from the
clock tree on (``TREE_SDC_FILE``), while placement and Rev A's sign-off keep
Rev A's. Rev A's routed top then read +4.26 ps at Rev B's budgets, on a
path from the crossbar's spine register to slice 3, and Rev B's ECO read
+10.16 ps with no buffer in series to remove. Leaf 83 still stands at the
input staging macro's west face and took 17 new registers under its cap of
24, and leaf 100 took 24 under its cap of 30.

Sign-off
--------

The five whole runs that stand, with ``--record``: the slices on the
design files of commit 4b036e1 (``-j 7`` each), the grade's top on the same
(``-j 5``), Rev A's top on those of fe8b456 (``-j 6``) and Rev B on those of
b9d006e (``-j 10``). The slices, the bench and the RTL are the same in all
three commits.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
     - IR, DRC, router
     - lines, branches; mutants all, control
   * - asb_slice-17 (``asb_slice``)
     - SIGNOFF PASS, 28 checks passed
     - +22.2 / +154.7 / +208.6
     - +28.9 / +16.5 / +9.4
     - 0.47%, 0, 0
     - 100.00%, 100.00%; 96.7%, 95.0%
   * - asb_slice_1125-06 (``asb_slice_1125``)
     - SIGNOFF PASS, 28 checks passed
     - +13.8 / +126.5 / +186.0
     - +38.4 / +22.3 / +5.4
     - 0.47%, 0, 0
     - 100.00%, 100.00%; 96.7%, 95.0%
   * - asb_top-17 (``asb_top``)
     - SIGNOFF PASS, 29 checks passed
     - +20.5 / +188.7 / +247.8
     - +23.5 / +16.6 / +8.2
     - 1.04%, 0, 0
     - 100.00%, 99.76%; 100.0%, 85.0%
   * - asb_top_revb-16 (``asb_top_revb``)
     - SIGNOFF PASS, 30 checks passed
     - +12.6 / +128.2 / +155.6
     - +25.4 / +16.6 / +9.3
     - 1.04%, 0, 0
     - 100.00%, 99.76%; 100.0%, 85.0%
   * - asb_top_1125-07 (``asb_top_1125``)
     - SIGNOFF PASS, 29 checks passed
     - +21.1 / +105.9 / +143.9
     - +10.6 / +15.9 / +10.5
     - 1.10%, 0, 0
     - 100.00%, 99.76%; 100.0%, 85.0%

Rev B's and the grade's coverage counts both of their benches; Rev B's own
bench alone reads 99.6% of lines and 99.0% of branches. The one branch left
open at every top is the ``else`` at line 194 of the AHB-Lite slave. Mutant
109 of the earlier draw, the lost reset of the core's read data register,
has no point now, since that register has no reset. The survivors are 93,
104 and 108 of the control draw at every top and 8 and 105 in the slices,
as argued in records mutants-01 and asb_top-15. Rev B's clock slew is 58.6
ps at the typical corner (limit 60), on ``u_mig.u_in_held.held_n[26]``.

The project's own checks passed on these layouts: flat core-domain skew
53.1, 63.1 and 49.3 ps at the slow corner (limit 100), flat timing worst
setup +22.2, +22.2 and +20.0 ps and worst hold +8.2, +9.3 and +5.4
ps (Rev A, Rev B, grade). Rev B's ECO added 3,358 cells and moved 6,
2.65% of 126,738 placed standard cells (bar 3,802), kept 1,823 clock cells
and 1,825 nets as in Rev A, and put its 518 pins in the written order.
``make ci`` on a clean clone of commit fe8b456 with an empty HOME passed its
three parts.

One check of ours failed. ``make revb-checks`` compares the ECO's last
timing report with a fresh session on the saved database, and the worst
setup slack of ``frc2_data[17]`` read 171.54 ps in the ECO and 169.44 ps
fresh, 2.10 ps apart against a bar of 2 ps::

     endpoint               first    second   apart
  max  frc2_data[17]         171.54    169.44   -2.10  off
  max  pos_valid              47.06     46.05   -1.01
  max  worst                   8.17      8.12   -0.05

The other figures agree within 1.01 ps. The cause was not looked into, and
the check stays failed.

The mend closes the core side to accesses two flops after the slave's copy
of the core reset falls, which is ahead of any clear only because a fabric
cycle (2.5 ns) is longer than a core cycle. No check of the project or of
the sign-off command judges that ratio; the bench runs both clocks at their
stated periods.

Earlier whole runs of these layouts that were stopped, and the first Rev A
run (asb_top-16), whose layout was replaced, are listed in the run table.

Not run: a clean clone's ``make signoff`` with ``--release``, so these
layouts are not released.
