asb_top 18: a write performed after a short core reset, and new layouts of the tops
===================================================================================

A register write that ended with ERROR could still be performed when a core
reset shorter than about one fabric cycle fell while the write waited for
the core. The cause is in the top's register crossing, so it is in every
revision. It was mended in commit 132be41, Rev A's top was laid out again
from the mended RTL, Rev B taken from it by the ECO, and the grade's top
laid out again. The slices' RTL is unchanged, and their layouts were made
again from scratch on a new machine and came out with the same figures. The
runs were made in the checkout on 2026-12-24, with 7 flow threads for the
slices, 8 for Rev A and Rev B and 5 for the grade, and the sign-off command
1.6d beside the locked limits.

The defect
----------

The slave sees the fall of ``core_rst_n`` through its synchronizer two
fabric edges late, so it can still send an access at the first or second
fabric edge after the fall. The core side opened to accesses from the
slave's copy of the core reset alone, which reaches it two core edges later
still. In the failing case a write of DTM9 was taken at 1642.852 ns, and
``core_rst_n`` was low from 1648.558 to 1649.081 ns. The slave sent the
toggle at 1650.352 ns, the register file left its reset at 1652.151 ns as
the request arrived, and the copy had not yet fallen on the core side, so
the core wrote 0x35A2 at 1653.092 ns. By the time the acknowledge had
crossed the slave's three flops its copy had fallen, and the write ended
with ERROR. DTM9 then read 0x35A2 after the reset instead of 0. The case
came with the synchronization of the core reset's fall in the slave.

The register file's own reset now also shuts the core side to accesses
(``accesses_shut``), and it stays shut until ``u_core_up_sync`` has read
the copy low. A core reset of any length brings that about, because the
fabric side's synchronizer of the core reset holds the copy's input low
until the second fabric edge after the rise. Accesses that arrive in
between are absorbed into the acknowledge, which reaches the slave after
its copy has fallen, so they end with ERROR and are not performed. After a
long reset the copy has fallen on the core side before the register file
leaves its reset, so nothing changes there. The fabric edges after the fall
at which an access can still end OKAY (the first and second), the first
edge after the release at which one is served (the fifth) and the length of
an access stay as they were.

The test
--------

``reset_core_short`` was added to the main bench from the interface's
rules, driving and reading only the ports. A write of 0xB3A5 to DTM9 meets
a ``core_rst_n`` pulse of 0.2 to 4.9 ns, falling from 3.05 ns before its
address phase to 23.15 ns after it in steps of 0.2 ns, with two pulse
lengths and two eighths of the core period at each fall time, and the
failing case above at every eighth, 272 points in all. Whatever the
response, DTM9 must read 0 from the fifth fabric edge after the rise, an
OKAY must come by the third fabric edge after the fall, and a write whose
pulse falls before its address phase must end with ERROR. The test joins
the ``reset_fab`` run of the main bench of Rev A, Rev B and the grade.

.. list-table::
   :header-rows: 1

   * - bench
     - on commit c37dc79's RTL
     - on the mended RTL
   * - the simulator, Rev A, test alone
     - 8 points fail, 5 of the sweep (falls 5.15 to 5.55 ns after the
       address phase, pulses 0.20 to 0.35 ns) and 3 of the 8 at the
       failing case, each "DTM9 reads 0x0000b3a5 after a write of
       0x0000b3a5 that ended ERROR"
     - passes; 99 of the 272 writes end OKAY
   * - the simulator, Rev B's patch of the RTL, test alone
     - the same 8 points fail
     - passes; 99 of 272 end OKAY
   * - the sign-off command's bench (``--only design,bench``), Rev A
     - the ``reset_fab`` run fails at cycle 64064, "DTM9 reads 0x0000b3a5
       after a write of 0x0000b3a5 that ended ERROR with core_rst_n
       falling 5.15 ns after its address phase (0.368 ns into the core
       period) for 0.35 ns"; the other 15 runs pass
     - passes in each top's sign-off below

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - result
   * - asb_top-18
     - Rev A's top from the mended RTL, tree capped at 8 registers a leaf,
       as before
     - the ECO stopped: 26 ungated leaves on the north spine with room for
       714 of its 771 flops; the router's figures were not kept
   * - asb_top-19
     - the same with the tree capped at 6 registers a leaf
     - router +26.67 ps; SIGNOFF PASS
   * - asb_top_revb-17
     - ECO on asb_top-19, leaves capped by place
     - 1,616 router violations left
   * - asb_top_revb-18
     - the same with the BUFx8 leaf at the face capped at 35
     - 1,740 left
   * - asb_top_revb-19
     - the same with the input register on the leaves west of the face
     - at least 1,185 left (the eight largest kinds of the router's list)
   * - asb_top_revb-20
     - the same with each write pin's delay cell beside its flop
     - 0 violations, +10.23 ps setup and +13.56 ps hold in the ECO's last
       report; SIGNOFF PASS
   * - asb_top_1125-08
     - the grade's top from the mended RTL
     - the router's figures were not kept; sign-off stopped after
       ``electrical`` failed
   * - asb_top_1125-09
     - the same with the test_mode net repaired for slew after the tree
     - router +0.46 ps; SIGNOFF PASS

The tree of Rev A is built anew by each layout and numbers its leaves
afresh, so the caps that Rev B's ECO gave four leaves by name fell on other
leaves, and the tree with 8 registers a leaf came out with too little room
on the north spine. With 6 it leaves 29 leaves there with room for 802. The
ECO now caps BUFx4 leaves at the input staging macro's west face at 24, a
BUFx8 leaf there at 35, and BUFx4 leaves east of the output staging macro
at 30, all by place.

The ECO's detailed route then left 1,616 to 1,740 violations in a box of
about 5 um west of the staging macro's north corner (x 129 to 135, y 268 to
275), and moving the input register's bits off the face did not clear it.
The box held 175 of the 256 delay cells (``HB4xp67``) on the macro's write
pins, which the ECO placed between each flop and the macro's centre,
clamped to the register's area at the face. The legalizer spread that pile
up to 16 um over the cells already there. Each delay cell now stands with
its flop in the bit's rows, and the route came out clean. The ECO added
3,494 cells and moved 7, 2.71% of 129,008 placed standard cells (bar 3%).

The grade's first new top failed sign-off's ``electrical`` check with 370 ps
of slew at the slow corner (limit 320) on 10 pins of the ``test_mode`` net,
which timing repair after the tree had split behind an ``INVx1``. The flow
holds ``test_mode`` at 0, so the timer gives its net no slew and no repair
sized it. The grade's flow now repairs the nets of such ports for slew and
capacitance after the tree with the constant lifted (``STATIC_PORTS``). Rev
A's and Rev B's tops met the limit without it, and their flow does not take
the step.

Sign-off
--------

The five whole runs that stand, with ``--record``: the slices on the design
files of commit 132be41 (``-j 6`` and ``-j 5``, side by side), Rev A's top
and Rev B on those of 60e6370 (``-j 5`` and ``-j 6``), and the grade's top
on those of c05a342 (``-j 4``). The slices, the bench and the RTL are the
same in all three commits.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
     - IR, DRC, router
     - lines, branches; mutants all, control
   * - asb_slice-18 (``asb_slice``)
     - SIGNOFF PASS, 28 checks passed
     - +22.2 / +154.7 / +208.6
     - +28.9 / +16.5 / +9.4
     - 0.47%, 0, 0
     - 100.00%, 100.00%; 96.7%, 95.0%
   * - asb_slice_1125-07 (``asb_slice_1125``)
     - SIGNOFF PASS, 28 checks passed
     - +13.8 / +126.5 / +186.0
     - +38.4 / +22.3 / +5.4
     - 0.47%, 0, 0
     - 100.00%, 100.00%; 96.7%, 95.0%
   * - asb_top-19 (``asb_top``)
     - SIGNOFF PASS, 29 checks passed
     - +58.8 / +212.7 / +259.2
     - +32.2 / +20.9 / +13.4
     - 1.04%, 0, 0
     - 100.00%, 99.76%; 100.0%, 85.0%
   * - asb_top_revb-20 (``asb_top_revb``)
     - SIGNOFF PASS, 30 checks passed
     - +18.4 / +101.7 / +152.7
     - +32.2 / +20.9 / +13.4
     - 1.04%, 0, 0
     - 100.00%, 99.76%; 100.0%, 85.0%
   * - asb_top_1125-09 (``asb_top_1125``)
     - SIGNOFF PASS, 29 checks passed
     - +17.6 / +103.5 / +149.7
     - +10.6 / +10.8 / +6.3
     - 1.10%, 0, 0
     - 100.00%, 99.76%; 100.0%, 85.0%

Rev B's and the grade's coverage counts both of their benches; Rev B's own
bench alone reads 99.6% of lines and 99.0% of branches. The survivors are
93, 104 and 108 of the control draw at every top and 8 and 105 in the
slices, as argued in records mutants-01 and asb_top-15. Rev B's clock slew
is 59.1 ps at the typical corner (limit 60), on
``u_mig_out_stage.spare_valid``, one of the output stage's control flops,
which take the leaves nearest them.

The project's own checks passed on these layouts (``make checks``, ``make
revb-checks`` and ``make checks-1125``): flat core-domain skew 61.2, 62.1
and 70.3 ps at the slow corner (limit 100), flat timing worst setup +22.2,
+22.2 and +13.5 ps and worst hold +9.4, +9.4 and +5.4 ps (Rev A, Rev B,
grade). Rev B's ECO kept 2,388 clock cells and 2,390 nets as in Rev A and
put its 518 pins in the written order, and its last timing report agreed
with a fresh session on the saved database within 0.72 ps, so the
comparison that failed by 0.10 ps in record asb_top-16 passes on this
layout. ``make ci`` on clean clones of commits c05a342 and 03bacac with an empty
HOME passed its three parts.

The mend shuts the core side with the register file's reset and opens it
only after the slave's copy has been seen low. That copy stays low for at
least two fabric cycles, and the core side samples it through two flops, so
the step relies on two fabric cycles being longer than one core cycle, which
holds with margin at both grades. No check of the project or of the sign-off
command judges that ratio; the bench runs both clocks at their stated
periods.

On a clean clone of commit 03bacac, ``make layout``, ``make layout-revb``
and ``make layout-1125`` rebuilt the final DEFs of Rev A's top, Rev B and
the grade's top byte for byte as signed off here (8, 8 and 6 flow threads),
and wrote Rev B's frozen table unchanged. No sign-off ran on that clone.

Not run: a clean clone's ``make signoff`` with ``--release``, so these
layouts are not released.
