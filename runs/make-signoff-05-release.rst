Make signoff 05: release 1.0.1, the whole run
=============================================

The release run of make signoff 04 stopped at 23:46 UTC on 2026-12-22,
when the machine's session ended, in Rev B's project checks (flat skew),
after SIGNOFF PASS at all three configurations. Its exit status was never
written. This run repeats it in full on the same commit, so that one
``make signoff`` of the release commit shows every result.

``make signoff`` ran on a new clean clone of commit 7a07253, the release
commit, made beside the working checkout (``git clone`` into a sibling
folder, then ``git checkout 7a07253``), so that the sign-off command found
the same locked limits there. The build folder and HOME were empty, with 8
flow threads and ``SIGNOFF_FLAGS="-j 7 --release"``. It started at 00:08
UTC on 2026-12-23 and ended at 03:18 UTC (3 hours 9 minutes) with exit
status 0. It rebuilt both levels of Rev A from synthesis to GDS and took
Rev B through its ECO (about 30 minutes in all), signed off the slice (run
asb_slice-15), then the top (run asb_top-14) and the Rev B top (run
asb_top_revb-09) side by side (all three had ended by 02:33), and then ran
``make -k checks revb-checks power-breakdown excerpts views``.

The ECO in the clone wrote the same [frozen] table as in the checkout (10
moved and 1,855 removed cells excepted).

Sign-off
--------

All three configurations gave SIGNOFF PASS with ``signoff run --release``
(sign-off command 1.6d), with ``lock`` judged and passed in each and no
check left unrun. Every figure in the three report.json files equals that
of make signoff 04's runs asb_slice-14, asb_top-13 and asb_top_revb-08
(89, 98 and 103 figures, compared one by one), except the bench's
simulation time. At a release the coverage and mutant checks count the
design's own bench alone, so Rev B's figures there leave out its second
bench.

.. list-table::
   :header-rows: 1

   * - figure
     - asb_slice-15
     - asb_top-14
     - asb_top_revb-09
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - not applicable
     - frozen, antenna, rebuilt, levels, faults
     - frozen, antenna, rebuilt, faults
     - antenna, rebuilt, faults
   * - ``lock``
     - passed, 2 of 2 items
     - passed, 2 of 2 items
     - passed, 1 of 1 items
   * - ``record``
     - passed, 17 of 17 items
     - passed, 19 of 19 items
     - passed, 19 of 19 items
   * - setup, func, SS / TT / FF
     - +22.2 / +154.7 / +208.6 ps
     - +73.6 / +200.6 / +236.4 ps
     - +3.3 / +113.5 / +154.0 ps
   * - hold, func, SS / TT / FF
     - +28.9 / +16.5 / +9.4 ps
     - +30.4 / +21.2 / +13.3 ps
     - +28.5 / +21.2 / +13.3 ps
   * - setup, shift, SS
     - +4,293 ps
     - +8,484 ps
     - +8,338 ps
   * - hold, shift, SS / TT / FF
     - +28.9 / +16.5 / +9.4 ps
     - +32.9 / +21.2 / +13.3 ps
     - +33.0 / +21.2 / +13.3 ps
   * - port skew, clock slew at TT
     - 10.4 ps, 31.0 ps
     - 26.8 ps, 32.5 ps
     - 25.4 ps, 57.6 ps
   * - IR drop
     - 0.475% (3.33 mV)
     - 1.04% (7.27 mV)
     - 1.04% (7.27 mV)
   * - synthesized cells, placed cells, cell area
     - 18,076, 22,480, 3,955 um2
     - 23,441, 33,928, 6,031 um2
     - 25,006, 35,541, 6,386 um2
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
   * - cells added, removed, resized, moved by the ECO (sign-off's count)
     -
     -
     - 3,468, 1,856, 1, 10
   * - power, workload (estimate)
     - 68.1 mW
     - 294.4 mW
     - 295.7 mW

The ``record`` check compares each run with runs/signoff.csv. The slice's
and the top's figures there were written by the ``--record`` runs of make
signoff 02 (asb_slice-12 and asb_top-11), and Rev B's by run
asb_top_revb-07 on the layout of the current ECO (record asb_top_revb-06).

Sign-off's ``frozen`` check counts one resized cell, and one more removed
cell than the project's disturbance script (1,855). The resized cell is the
output buffer ``output1133`` (BUFx2 to BUFx3, and moved from (242.082,
231.390) to (111.186, 262.170)); the project's script counts a cell whose
master and place both changed as moved, so it stands among its 10 moved
cells. The one removed cell between the two counts was not traced: by
instance name, the start and final DEF files of the ``frozen`` check differ
by 1,855 removed cells other than fill and decap. Neither count changes
the share against the 3% bar.

Project checks
--------------

Every project check of the run passed (``make -k`` went on through all of
them and the run's exit status was 0). Each line below is from the run's
own log or its output under build/checks.

.. list-table::
   :header-rows: 1

   * - check
     - Rev A
     - Rev B
   * - four-state runs, control outputs after reset
     - pass, RTL and final netlists
     - pass, final netlist
   * - scan shift
     - pass, slice (6,465 flops in 2 chains) and top (36,299 over both
       levels in 11 chains)
     - pass, 36,814 flops over both levels in 11 chains
   * - Vt share, SLVT
     - pass, slice 4.8%, top 6.4%
     - pass, top 7.8%
   * - flat skew of core_clk, SS / FF
     - pass, 56.8 / 34.8 ps over 36,238 registers
     - pass, 56.8 / 41.8 ps over 36,753 registers
   * - flat timing, worst setup (func, SS) and hold (func, FF)
     - pass, +22.2 and +9.4 ps; shift mode met at both corners
     - pass, +18.5 and +9.4 ps; shift mode met at both corners
   * - cell breakdown
     - pass
     -
   * - ECO disturbance
     -
     - pass, 3,468 added and 10 moved, 2.81% of 123,848 cells (bar 3%)
   * - clock network against Rev A
     -
     - pass, 1,084 clock cells and 1,086 nets as in Rev A, 771 new flops
       on them, 256 removed
   * - migration pin order
     -
     - pass, 518 pins in the written order
   * - Rev B's port budgets in its SDC
     -
     - pass, 52 / 50 / 45 / 35 / 45% on the five port groups
   * - ECO's last timing against a fresh session
     -
     - pass, every figure within 2 ps (largest 1.07 ps, pos_valid)
   * - idle clock gate's power
     -
     - 0.54 uW in 13 cells (reported, no bar)
   * - power breakdown
     - pass, block 214.7 mW at the typical corner without the memories'
       allowances
     -

The run rewrote runs/excerpts with this run's figures. The committed
excerpts were written again from the run's report.json files with the
run names asb_slice-15, asb_top-14 and asb_top_revb-09.

Views
-----

``make views`` built the hand-off views of both revisions: 17 files of
Rev A in build/views/reva and 18 of Rev B in build/views/revb (the same
files with the ECO script), each listed in its MANIFEST.txt with the file
it was copied or written from. The timing views were written in one
session a corner.

What was not run
----------------

Nothing of ``make signoff`` was left out. The release run's mutant check
counts the design's own bench only, so Rev B's second bench did not count
there. The four surviving control mutants of the top and the two of the
slice have arguments but no proof (records mutants-01 and mutants-03). The
top's DRC ran on the sign-off command's sample of windows, and the
memories' figures rest on typical views.
