# ASB: atom state buffer

The atom state buffer holds up to 512 atoms of one geometry tile of a
molecular-dynamics node ASIC. It sums the force flits that the pair pipelines
return, integrates velocity and position by impulse multiple-timestep steps
(bonded forces every step, range-limited every second at weight 2, long-range
every fourth at weight 4), exports the new positions and trades atoms with
the neighbouring tiles. It is built in ASAP7 for 1.0625 GHz (941 ps) as four
`asb_slice` partitions of 128 slots (`u_slice0` to `u_slice3`) under
`asb_top`, and as a speed grade of 1.125 GHz (888 ps), laid out anew from
Rev B's function (`asb_slice_1125` and `asb_top_1125`).

<img src="doc/images/asb_top_revb_routed.png" width="320" alt="routed top of Rev B">

The routed top of Rev B, with its four slices, the two staging macros in the
north spine and the migration pins on the west half of the north edge.

The design is specified in `doc/plan.rst` (units, pipeline, floorplan,
clocking, and the derived sizes and margins), `doc/interface.rst` (ports and
registers) and `doc/slice_ports.rst` (the slice boundary). `doc/integration.rst`
has the notes for the chip team and `doc/design_review.rst` the review table.
`model/` holds the two protocol models, `runs/` the run table and records, and
`tools/README.rst` lists the tools and the steps that each one runs.

## Targets

Rev A is the base design, and Rev B an ECO on Rev A's routed top that takes
the tighter force and export budgets and moves the migration bus to the north
edge (plan, section Rev B). The 1.125 GHz grade is Rev B's function, pins and
outside delays at 888 ps, a new layout of both levels (plan, section Speed
grade 1.125 GHz); its figures come from runs asb_slice_1125-03 and
asb_top_1125-04 (record grade_1125-02), made from the working tree of
commit 491fe69, whose design files are those committed. Release 1.0.1 is
commit 7a07253. Its release run
(record make-signoff-05, runs asb_slice-15, asb_top-14 and asb_top_revb-09)
gave the sign-off figures below, equal to those of the runs that each row
names and that `runs/signoff.csv` records, and the figures of the project's
own checks below. Rev B's coverage and mutant
figures count its own bench alone, as a release does.

| target | limit | Rev A | Rev B | 1.125 GHz grade | source |
|---|---|---|---|---|---|
| core clock | 941 ps (Rev A, Rev B), 888 ps (grade) | 941 ps | 941 ps | 888 ps | the specification; the grade's limits |
| update of 512 atoms | at most 600 cycles | 545 | 545 | 545 | bench run `workload` |
| force rate, one class per port | at least 3,000 flits per 1,000 cycles | 3,000 | 3,000 | 3,000 | bench run `workload` |
| force rate, one class on all ports | none | 2,526 | 2,526 | 2,497 | bench run `workload` |
| port budgets | 40% (Rev A); 52% and 50% (Rev B) of the period for force return and export; Rev B's outside delays in ps (grade: 55.2, 53.0, 47.7, 37.1%) | met | met | met | top sign-off slack and sdc; Rev B's shares by own port budget script |
| slice setup slack, func, SS / TT / FF | at least 0 | +22.2 / +154.7 / +208.6 ps | the same slice | +13.8 / +126.5 / +186.0 ps | asb_slice-12, asb_slice_1125-03 |
| slice hold slack, func, SS / TT / FF | at least 0 | +28.9 / +16.5 / +9.4 ps | the same slice | +38.4 / +22.3 / +5.4 ps | asb_slice-12, asb_slice_1125-03 |
| slice IR drop | at most 0.5% | 0.475% | the same slice | 0.475% (macros at 2.12 and 1.59 mW) | asb_slice-12, asb_slice_1125-03 |
| slice DRC, router violations, LVS | none | 0, 0, clean | the same slice | 0, 0, clean | asb_slice-12, asb_slice_1125-03 |
| slice die area | at most 13,783 um2 | 13,783 um2 (74.304 x 185.49 um) | the same slice | the same outline | asb_slice-12, asb_slice_1125-03 |
| slice utilization | 52% (plus or minus 2); grade at most 55% | 51.8% | the same slice | 52.4% | asb_slice-12, asb_slice_1125-03; floorplan check |
| slice cells | about 24,000, ceiling 48,000 | 18,076 synthesized, 22,480 placed | the same slice | 18,281 synthesized, 23,841 placed | asb_slice-12, asb_slice_1125-03 |
| slice power (workload) | none | 68.1 mW (estimate) | the same slice | 72.1 mW at 888 ps (estimate) | asb_slice-12, asb_slice_1125-03 |
| top setup slack, func, SS / TT / FF | at least 0 | +73.6 / +200.6 / +236.4 ps | +3.3 / +113.5 / +154.0 ps | +6.7 / +95.6 / +145.2 ps | asb_top-11, asb_top_revb-07, asb_top_1125-04 |
| top hold slack, func, SS / TT / FF | at least 0 | +30.4 / +21.2 / +13.3 ps | +28.5 / +21.2 / +13.3 ps | +28.1 / +20.5 / +13.0 ps | asb_top-11, asb_top_revb-07, asb_top_1125-04 |
| port skew at the worst corner, clock slew at TT | at most 5% of the period (47 ps; grade 44.4 ps), 60 ps | 26.8 ps, 32.5 ps | 25.4 ps, 57.6 ps | 31.7 ps (SS), 36.4 ps | asb_top-11, asb_top_revb-07, asb_top_1125-04 |
| top IR drop, fed from the assumed bumps | at most 2.5% | 1.04% (7.27 mV) | 1.04% (7.27 mV) | 1.10% (7.70 mV) | asb_top-11, asb_top_revb-07, asb_top_1125-04 |
| top DRC, router violations, LVS | none | 0, 0, clean | 0, 0, clean | 0, 0, clean | asb_top-11, asb_top_revb-07, asb_top_1125-04 |
| top die area | at most 97,051 um2 | 97,050 um2 (348.300 x 278.640 um) | the same outline | the same outline | asb_top-11, asb_top_revb-07, asb_top_1125-04 |
| top cells of its own | about 15,000, ceiling 30,000 | 23,441 synthesized, 33,928 placed | 25,006 synthesized, 35,541 placed | 24,924 synthesized, 36,646 placed | asb_top-11, asb_top_revb-07, asb_top_1125-04 |
| power of the block (workload) | none | 294.4 mW in sign-off's figure, about 215 mW without its memory allowances (estimate) | 295.7 mW in sign-off's figure (estimate) | 313.2 mW in sign-off's figure at 888 ps, 228.8 mW without its memory allowances (estimate) | asb_top-11, asb_top_revb-07, asb_top_1125-04; plan, Power by group of cells |
| coverage, lines and branches | at least 90% | slice 100% and 100%, top 100% and 99.75% | 99.59% and 99.01% | slice 100% and 100%, top 100% and 99.75% (both of Rev B's benches) | sign-off coverage; Rev B from asb_top_revb-08 |
| mutants caught, all and control | 26 of 30, 14 of 20 | slice 29 and 19, top 30 and 16 | 30 and 16 | slice 29 and 19, top 30 and 16 (both benches) | sign-off mutants; Rev B from asb_top_revb-08 |
| cells added and moved by the ECO | at most 3% of the block (3,715) | | 3,468 and 10 (2.81%) | a new layout | own disturbance script, record asb_top_revb-06 and make signoff 05 |
| clock network against Rev A | cell for cell | | 1,084 cells and 1,086 nets as in Rev A, 771 new flops on its leaves, 256 removed | a new tree | own clock network script |
| migration pins | west half of the north edge, in the written order (Rev B, grade) | east edge | 518 pins on M5 in the written order | 518 pins on M5 in the written order, from the first floorplan | own pin order script |
| core-domain skew over both levels | at most 100 ps | 56.8 ps (SS), 34.8 ps (FF) | 56.8 ps (SS), 41.8 ps (FF) | 54.9 ps (SS), 40.3 ps (FF) | own flat skew script, make signoff 05, record grade_1125-02 |
| flat timing over both levels | setup and hold met, both modes and corners | worst setup +22.2 ps (func, SS), worst hold +9.4 ps (func, FF) | worst setup +18.5 ps (func, SS), worst hold +9.4 ps (func, FF) | worst setup +5.7 ps (func, SS), worst hold +5.4 ps (func, FF) | own flat timing script, make signoff 05, record grade_1125-02 |
| SLVT share | at most 28% per level | slice 4.8%, top 6.4%, every flop and clock cell LVT | top 7.8%, every flop and clock cell LVT | slice 5.0%, top 7.4%, every flop and clock cell LVT | own Vt script, make signoff 05, record grade_1125-02 |
| scan chains | every chain shifts | 2 in each slice, 11 at the top | the same chains, with the new flops | 2 in each slice, 11 at the top | own scan shift script |
| control outputs after reset | none unknown | none, RTL and final netlists | none, final netlist | none, final netlists | own four-state check |
| channels between slices | at most 12 um | 9.94 to 10.37 um | the same floorplan | 9.94 to 10.37 um | floorplan check, asb_top-08, record grade_1125-02 |
| M7 tracks | every third kept free | 1,814 of 5,442 left out and blocked, none used | the same floorplan | 1,814 of 5,442 left out and blocked, none used | floorplan check, asb_top-08, record grade_1125-02 |
| integrator lanes | 1 to 2 | 1, from the cell counts | 1 | 1 | plan, Cell count and lane count |

## Status

Closed: release 1.0.1. `make signoff` on a clean clone of commit 7a07253,
beside the locked limits, gave SIGNOFF PASS with `lock` passed for
`asb_slice`, `asb_top` and `asb_top_revb`, every project check passed, and
the views of both revisions were built (record make-signoff-05; an earlier
run of the same commit, record make-signoff-04, stopped with the machine's
session before its last checks). The Rev A and Rev B figures here come from
that run of commit 7a07253. The grade's changes to shared files (the
released constraints take a grade's period when one is set, the north
fence's port vote is a setting, the slice's sign-off entries stand in a
shared file) left Rev A's and Rev B's synthesized and final netlists and
final DEFs byte for byte as released: both were rebuilt in the checkout and
compared with release 1.0.1's (record grade_1125-02).

Closed for the 1.125 GHz grade, in the checkout: both levels laid out anew
at 888 ps and signed off, SIGNOFF PASS with `lock` passed for
`asb_slice_1125` (run asb_slice_1125-03, 28 checks) and `asb_top_1125`
(run asb_top_1125-04, 29 checks, `levels` passed), every project check of
`make checks-1125` passed, and the grade's views were built (records
grade_1125-01 and grade_1125-02). A clean clone of commit fd9b24f beside
the locked limits rebuilt both grade levels byte for byte and gave SIGNOFF
PASS with `--release` and `lock` passed for both (runs asb_slice_1125-04 and
asb_top_1125-05, record grade_1125-03). CI runs the grade's lock and design
checks, places its slice, holds it to the floorplan check (seen to fail on
a copy above 55%) and runs the early sign-off of both grade levels.

Open:

* Release 1.1: one clean `make signoff` of all five configurations from a
  clone beside the locked limits, with `--release`, has not been run yet, so
  the grade is not released. Its figures above are those of the checkout's
  runs, which the clean clone of record grade_1125-03 repeated.
* Four mutants of the top's control draw (93, 94, 103 and 108, the same at
  both revisions and in the grade) and two of the slice's (8 and 105, the
  same in the grade) survive. They are argued equivalent at the ports in
  record mutants-01. The equivalence checker found each of them different at
  the ports of the smallest unit that holds it, or gave no answer, and a
  model checker gave no answer in 30 minutes (record mutants-03), so no tool
  proves them. The testbench is locked for the grade, so no test of the
  grade answers them.
* The memories' figures (power, IR drop, the paths through them) rest on
  their typical views and are estimates. The top's DRC runs on the sign-off
  command's sample of windows.
* Rev B's worst setup path has +3.3 ps at the slow corner, and the
  router's own extraction reads it 3 ps worse than sign-off's. The grade's
  top has +6.7 ps, and its flat timing +5.7 ps setup and +5.4 ps hold.
* The sign-off command holds Rev B's port budgets to Rev A's shares, because
  the locked entries bind first. A check of ours holds Rev B's constraints to
  its own shares (plan, section Rev B). The grade's locked limits carry its
  own budgets, which the command holds.
* The grade's slice keeps the released grid, which drops 0.475% of the 0.5%
  at the grade's clock; the grid was not strengthened.

## Use

The test command of CI is

    make ci

It runs three parts side by side, each with its log in `build/ci`: the
sign-off command's lock, design, bench, mutants and coverage checks of both
levels and the lock, design and bench checks of Rev B, the four-state check
of the RTL, and the bad cases of the project's own checks; the slice placed,
gated at global placement, proved equal to the RTL, held to the floorplan
targets, and the early sign-off of both levels; and for the 1.125 GHz grade
the lock and design checks of both levels, its slice placed and held to the
grade's floorplan check and that check's bad case, and the early sign-off of
both grade levels.

`make signoff` rebuilds everything from a clean checkout: both levels of
Rev A to GDS, Rev B by its ECO, both levels of the grade to GDS, the
sign-off of all five configurations, the project's own checks (`make
checks`, `make revb-checks` and `make checks-1125`), the power breakdown,
the report excerpts and the hand-off views in `build/views` (ASB integration
notes, section Hand-off views). `make signoff-1125` lays out and signs off
the grade alone. `make model` checks the two protocol models outside CI (it
needs the Debian package `rumur`), and `make help` lists the other targets.

The project needs the machine's sign-off command `signoff`,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Yosys,
and the four tools listed in `tools/README.rst`. Build output goes to
`build/`.
