Mutants 02: Rev B's survivors in the main bench
===============================================

Rev B's mutant draw differs from Rev A's, because Rev B's design lists the new
input register's file (record make-signoff-03). In the release run seven of
its mutants survived the design's own bench: 14, 30 and control 93, 94, 98,
103 and 108. Rev B's main bench already holds twelve runs, so Rev A's runs
``next_step``, ``registers``, ``flits``, ``random +seed=2`` and ``test_mode``
stand in Rev B's second bench, which the sign-off command's mutant check
runs too but which does not count at a release. Now 14, 30 and 98 each meet
a test in a run of the main bench that both revisions share, as a new part
at the end of the run. No run was added, removed or swapped, and the RTL is
unchanged.

.. list-table::
   :header-rows: 1

   * - number
     - module
     - change
     - answer
   * - 14
     - ``asb_reset_sync`` (``u_migration_port_reset``)
     - input A2 of the bypass cell stuck at 0, so test mode no longer
       bypasses the migration ports' reset stage
     - ``reset_core``, a pulse between two edges in test mode with a marker
       waiting on ``mig_out``
   * - 30
     - ``asb_slice`` (slice 0)
     - bit 18 of the register behind LO_X stuck at 0
     - ``migration``, atoms on and one unit past home-box bounds that take
       every bit at 1 and at 0
   * - control 98
     - ``asb_frc_voq`` (port 2, queue of slice 0)
     - ``count != 0`` stuck at 0 in ``class_if_kept``, so a head that is not
       popped takes the class of the flit in the port register
     - ``random``, every port carrying the three classes in turn to one
       slice at a time
   * - control 93, 94, 103, 108
     - as in record mutants-01
     - the same mutants as Rev A's of the same numbers (below)
     - equivalent at the ports, argued in record mutants-01; not worked on
       here

Rev A's draw holds the same three mutants as 13, 28 and control 98, with the
same place and change. Its own bench caught them in ``test_mode``,
``registers`` and ``flits``, and Rev B's mutant check catches them in the
same runs of its second bench. At a release only the main bench counts, and
none of its runs reached them.

Tests
-----

Reset pulse in test mode (14). The ASB interface, section Clocks and
resets, says that ``test_mode`` bypasses the reset synchronizers. A core reset
pulse that falls between two core edges and between two fabric edges then
reaches no register, and ``mig_out_valid`` must stay high with the same
record until it is taken (section Migration ports). The mutant leaves the
migration ports gated by the synchronizer's second stage, which the pulse
clears, and holds ``mig_out_valid`` low for two edges. ``test_mode`` already
ended with this check. It is now a task of its own, which ``test_mode`` still
calls, and ``reset_core`` ends with it too.

Home-box bounds bit by bit (30). An atom is outside the home box when on any
axis ``p' < LO`` or ``p' > HI`` (section Integration), and LEFT_COUNT counts
the atoms flagged outside by the last update (section Registers). The
bench's home-box edges place an atom at rest on each bound and one unit past
it in every slice, on steps that are not all-due, so LEFT_COUNT must be
exactly 24. Its two rounds were meant to use bounds that differ in every bit
but the sign, but each round drew a new random pattern, so about half of the
bits took the same value in both rounds. Both rounds now take one pattern,
and each bit of every bound is 1 in one round and 0 in the other. The mutant
moves slice 0's lower x bound 2^18 down in the round where bit 18 is 1, the
atom one unit below the bound stays inside, and LEFT_COUNT reads one less.
``migration`` now ends with both rounds. ``registers`` keeps its own, now
from one pattern.

Classes in turn on every port (98). Flits for one slot may arrive in any
order and back to back on any ports, and each is added into the sums of its
own slot and class (section Force-return ports). The new part sends 24 flits
on each port to the slots of one slice at a time, with the class changing at
every flit and all three ports carrying the same class at once. One
accumulate unit then serves all three ports, so a port's flit waits at the
head of its queue while the port register already holds the next flit, of
another class. An all-due step then consumes every class, in which the
weights of ``F = Fb + 2*Fr + 4*Fl`` and the ENERGY registers tell the
classes apart. Under the mutant a waiting flit of port 2 for slice 0 goes to
the unit of the next flit's class, and the scoreboard's position word
differs. ``random`` ends with this part. The steps before it draw as before,
so each seed's traffic up to that point is unchanged.

How they were run
-----------------

Each mutant was applied by hand to a scratch copy of the RTL at each
revision, outside the repository, behind a plusarg of its own and only in
the named instance. The bench was built with the simulator as the sign-off
command builds it, and each changed run was repeated with its mutant and
without any. The messages below are the same at both revisions.

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - unmutated
     - mutant
   * - 14
     - ``reset_core``
     - BENCH PASS
     - mig_out_valid fell or mig_out_data changed before the record was taken
   * - 14
     - ``test_mode``
     - BENCH PASS
     - as above
   * - 30
     - ``migration``
     - BENCH PASS
     - register 0x034 reads 0x00000017, expected 0x00000018
   * - 30
     - ``registers``
     - BENCH PASS
     - as above
   * - control 98
     - ``random +seed=1``
     - BENCH PASS
     - update word of step 21320 for slot 26: got slot 26 id 75251 type 7
       pos (-1844638, -1680410, -897512), expected slot 26 id 75251 type 7
       pos (-1844860, -1681604, -897211)
   * - control 98
     - ``random +seed=2``
     - BENCH PASS
     - update word of step 55620 for slot 32 (the same kind of message)

Rev B's sources were made from the changed testbench by ``make revb-src``.
The Rev B patch of the testbench applies as it stands, with line offsets
only, and gives the same Rev B changes as before.

The sign-off command's bench and mutants checks were then run at all three
configurations, each into its own folder: the runs before on the committed
bench (``so_slice_mut``, ``so_top_mut``, ``so_revb_mut``, mutants only) and
the runs after on the changed one (``so_slice_after``, ``so_top_after``,
``so_revb_after``, bench and mutants). The draws did not change. For Rev B
the command counts both benches; the figure by the main bench alone, which
binds at a release, is given in brackets.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
     - survivors after
   * - asb_slice
     - all
     - 29 of 30
     - 29 of 30
     - 8
   * - asb_slice
     - control
     - 19 of 20
     - 19 of 20
     - 105
   * - asb_top
     - all
     - 30 of 30
     - 30 of 30
     - none
   * - asb_top
     - control
     - 16 of 20
     - 16 of 20
     - 93, 94, 103, 108
   * - asb_top_revb
     - all
     - 30 of 30 (28 of 30)
     - 30 of 30 (30 of 30)
     - none
   * - asb_top_revb
     - control
     - 16 of 20 (15 of 20)
     - 16 of 20 (16 of 20)
     - 93, 94, 103, 108

In run ``so_revb_after`` the command caught 14 in ``reset_core``, 30 in
``migration`` and 98 in ``random +seed=1``, all runs of Rev B's main bench.
In run ``so_top_after`` it caught Rev A's 13 in ``reset_core`` and 28 in
``migration``. Which run the command names for a mutant caught by several is
not fixed: in run ``so_slice_after`` eight of the slice's mutants were named
with another run than before, all still caught. The remaining survivors are
the ones argued equivalent in record mutants-01: slice 8 and 105, and top 93,
94, 103 and 108 at both revisions.

What was run
------------

* Bench check: the twelve runs of the main bench passed at Rev A (run
  ``so_top_after``, 16 of 16 items), at Rev B (run ``so_revb_after``, 16 of
  16 items) and around the slice (run ``so_slice_after``, 15 of 15 items).
  The runs of Rev B's second bench, ``registers``, ``test_mode`` and
  ``random +seed=2`` among them, passed with no mutant on in the mutant
  check of run ``so_revb_after``, from both of its starts.
* Mutants check at all three configurations, before and after, as above.
  Every run of the changed bench takes under 3.1 s of wall time in run
  ``so_top_after``'s bench check (``registers`` the longest).
* The Rev B mutants 93, 94, 103 and 108 were compared with Rev A's of the
  same numbers in runs ``so_revb_mut`` and ``so_top_mut``: the same file and
  line, the same change and the same instance, each a survivor at both. No
  further work was done on them here.

Not run: coverage, the gate-level runs, the four-state check of the RTL and
``make revb-checks-fail``. The slice's and the top's draws were not rerun
with another seed.
