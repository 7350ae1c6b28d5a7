grade_1125 02: first sign-off of both levels at 888 ps
=====================================================

The grade's layouts of record grade_1125-01 were routed to GDS with the
released flow of each level and the grade's settings, 8 threads a stage,
from the working tree that became commit 491fe69 (its design files,
constraints, layout settings and sign-off configurations are those
committed there; the slice's layout settings then held two lines in another
order, and the flow's rules lacked the step of ``make slack-list``, which
no layout stage runs). The sign-off command was 1.6d, beside the locked
limits, in the checkout.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - command
     - verdict
   * - asb_slice_1125-02
     - ``asb_slice_1125``
     - ``signoff run signoff/asb_slice_1125.toml -j 6``
     - SIGNOFF FAIL: 28 checks passed and ``record`` failed, since
       runs/signoff.csv had no row of the grade yet
   * - asb_slice_1125-03
     - ``asb_slice_1125``
     - ``signoff run signoff/asb_slice_1125.toml -j 7 --record``, the same
       layout
     - SIGNOFF PASS, 28 checks passed, ``lock`` passed; rows written to
       runs/signoff.csv
   * - asb_top_1125-04
     - ``asb_top_1125``
     - ``signoff run signoff/asb_top_1125.toml -j 6 --record``, after
       asb_slice_1125-03
     - SIGNOFF PASS, 29 checks passed, ``lock`` and ``levels`` passed; rows written to runs/signoff.csv

A first run of the top (with ``--out`` elsewhere, reading the slice's failed
run) was stopped after 35 minutes with nothing failed, so that the recorded
run could start.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``asb_slice_1125``
     - ``asb_top_1125``
   * - setup slack, func, SS / TT / FF
     - +13.8 / +126.5 / +186.0 ps
     - +6.7 / +95.6 / +145.2 ps
   * - hold slack, func, SS / TT / FF
     - +38.4 / +22.3 / +5.4 ps
     - +28.1 / +20.5 / +13.0 ps
   * - clock skew, port skew, clock slew
     - 26.2 ps, 14.5 ps, 32.6 ps
     - 55.0 ps, 31.7 ps at SS (limit 44.4), 36.4 ps at TT
   * - IR drop (static, worst rail)
     - 0.475% (3.33 mV, VSS; VDD 0.442%)
     - 1.10% (7.70 mV, VDD, at ``u_slice3``; VSS 0.876%)
   * - power on the workload, at 888 ps, typical corner
     - 72.1 mW
     - 313.2 mW in sign-off's figure (with the memory allowances of the IR analysis)
   * - cells: synthesized, placed
     - 18,281, 23,841
     - 24,924, 36,646 of its own; 98,027 over all levels
   * - utilization
     - 52.4%
     - 67.7% (sign-off's figure for the top's own cells)
   * - DRC violations, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.75%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 16 of 20
   * - update cycles, flits per 1,000 cycles
     - 545, 3,000
     - 545, 3,000

The workload (finding S5 of the review table): sign-off's power check of
both levels ran the run ``test=workload`` with ``core_clk`` at 0.888 ns
("the workload test=workload runs core_clk at 0.888 ns, and the mode func
signs it off at 0.888 ns"), and its bench checks applied 0.888 ns to every
run. The IR analysis took the scaled macro figures of the locked limits
(2.12, 1.59 and 4.24 mW).

The slice's surviving mutants are 8 and 105 of the draw, the same two as the
released slice's, whose RTL the grade keeps; the top's are 93, 94, 103 and
108, the same four as Rev B's (record mutants-03). The testbench is locked
for the grade, so no new test can answer them here. The top's coverage and
mutant figures count both of Rev B's benches; a release counts the main
bench alone.

The slice's worst drop, 0.4751%, is within 0.001 points of the released
slice's 0.4754% (run asb_slice-15), and again at the macros' clock buffer
``clkbuf_macro_9`` by the north edge, now on the ground rail (the released
slice's was on the supply rail, 0.434% on ground). The grid was not changed;
it keeps 0.025 points of the 0.5% at the grade's clock.

Project checks
--------------

``make checks-1125`` (every check passed, exit status 0):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, slice (at 6_final)
     - pass, utilization 52.4% (at most 55)
   * - floorplan, top (at 6_final)
     - pass, 24 checks: pins on their sides (migration on the north edge,
       west half), channels 9.94 to 10.37 um, M7 tracks, scan chains
   * - scan shift
     - pass, 2 chains in the slice, 11 at the top
   * - four-state outputs after reset, final netlists
     - pass, none unknown
   * - SLVT share
     - pass, slice 5.0%, top 7.4%, flip-flops and clock tree LVT
   * - core-domain skew over both levels
     - pass, 54.9 ps (SS), 40.3 ps (FF), limit 100 ps, over 36,753 registers
   * - flat timing over both levels
     - pass, worst setup +5.7 ps (func, SS), worst hold +5.4 ps (func, FF);
       shift met at both corners
   * - pin order
     - pass, 518 migration pins on M5 in the written order
   * - cell breakdown
     - pass
   * - feed points of the bump map
     - pass, the grade's grid gives the released feed points
   * - power breakdown
     - pass, block 228.8 mW at the typical corner (slice 53.1 mW, top alone
       16.5 mW), memories 205.6 mW of it

The flat checks read sign-off's parasitics of both levels. ``make
views-g1125`` built the grade's hand-off views: 17 files in
``build/views/g1125``.

Paths listed before the first placement
---------------------------------------

The slack that each listed group of record grade_1125-01 got at sign-off,
from the grade's final databases with sign-off's SS parasitics and
constraints (``scripts/slack_list.tcl`` with a threshold of 400 ps, which
every listed endpoint fell under):

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - worst in the release
     - worst in the grade
   * - Rev B top, force return ports
     - 58
     - +3.2 ps
     - +6.9 ps
   * - Rev B top, migration ports
     - 131
     - +3.8 ps
     - +102.4 ps
   * - Rev B top, position export ports
     - 25
     - +13.5 ps
     - +7.8 ps
   * - slice, memory writes
     - 34
     - +22.2 ps
     - +22.7 ps
   * - slice, multiplier lane
     - 31
     - +26.3 ps
     - +24.2 ps
   * - slice, integrator control
     - 6
     - +31.8 ps
     - +22.1 ps
   * - slice, force lane ports
     - 11
     - +34.5 ps
     - +41.1 ps
   * - slice, export port
     - 2
     - +38.6 ps
     - +14.9 ps
   * - slice, reset port
     - 1
     - +50.7 ps
     - +34.6 ps

The grade's own endpoints under 52 ps at sign-off are in
``asb_top_1125_signoff_under_52ps.tsv`` (151; worst +3.8 ps by the project's
script, from ``u_slice0/upd_busy`` to the migration unit's insert hold, where
sign-off's own worst was +6.7 ps) and ``asb_slice_1125_signoff_under_52ps.tsv``
(395; worst +14.9 ps, the export port, against sign-off's +13.8 ps).

Released revisions unchanged
----------------------------

The grade shares four released files, each changed so that the released
levels take the same values as before: the slice's and the top's
constraints take a grade's period and setup uncertainty only where a
grade's file sets them first, the north fence's port vote is a setting whose
default is the released side, and the slice's sign-off entries moved into
``signoff/asb_slice.common.toml``, which the released configuration
includes. With these changes ``make layout layout-revb`` (8 threads) rebuilt
Rev A's slice and top from synthesis and Rev B by its ECO in the checkout,
and ``cmp`` found the synthesized netlists (``1_2_yosys.v``), final netlists
(``6_final.v``) and final DEFs of all three equal byte for byte to those of
release 1.0.1's run (record make-signoff-05), and the ECO wrote the same
[frozen] table. The released sign-off runs were not repeated here; the
release run of 1.1 repeats them with their ``record`` check.
