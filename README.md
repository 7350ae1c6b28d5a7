# ASB: atom state buffer

The atom state buffer holds up to 512 atoms of one geometry tile of a
molecular-dynamics node ASIC. It sums the force flits that the pair pipelines
return, integrates velocity and position by impulse multiple-timestep steps
(bonded forces every step, range-limited every second at weight 2, long-range
every fourth at weight 4), exports the new positions and trades atoms with
the neighbouring tiles. It is built in ASAP7 for 1.0625 GHz (941 ps) as four
`asb_slice` partitions of 128 slots (`u_slice0` to `u_slice3`) under
`asb_top`.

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
edge (plan, section Rev B). Release 1.0.1 is commit 7a07253. Its release run
(record make-signoff-05, runs asb_slice-15, asb_top-14 and asb_top_revb-09)
gave the sign-off figures below, equal to those of the runs that each row
names and that `runs/signoff.csv` records, and the figures of the project's
own checks below. Rev B's coverage and mutant
figures count its own bench alone, as a release does.

| target | limit | Rev A | Rev B | source |
|---|---|---|---|---|
| update of 512 atoms | at most 600 cycles | 545 | 545 | bench run `workload` |
| force rate, one class per port | at least 3,000 flits per 1,000 cycles | 3,000 | 3,000 | bench run `workload` |
| force rate, one class on all ports | none | 2,526 | 2,526 | bench run `workload` |
| port budgets, force return and export | 40% (Rev A), 52% and 50% (Rev B) of the period | met | met | top sign-off slack; Rev B's shares by own port budget script |
| slice setup slack, func, SS / TT / FF | at least 0 | +22.2 / +154.7 / +208.6 ps | the same slice | asb_slice-12 |
| slice hold slack, func, SS / TT / FF | at least 0 | +28.9 / +16.5 / +9.4 ps | the same slice | asb_slice-12 |
| slice IR drop | at most 0.5% | 0.475% | the same slice | asb_slice-12 |
| slice DRC, router violations, LVS | none | 0, 0, clean | the same slice | asb_slice-12 |
| slice die area | at most 13,783 um2 | 13,783 um2 (74.304 x 185.49 um) | the same slice | asb_slice-12 |
| slice utilization | 52% (plus or minus 2) | 51.8% | the same slice | asb_slice-12 |
| slice cells | about 24,000, ceiling 48,000 | 18,076 synthesized, 22,480 placed | the same slice | asb_slice-12 |
| slice power (workload) | none | 68.1 mW (estimate) | the same slice | asb_slice-12 |
| top setup slack, func, SS / TT / FF | at least 0 | +73.6 / +200.6 / +236.4 ps | +3.3 / +113.5 / +154.0 ps | asb_top-11, asb_top_revb-07 |
| top hold slack, func, SS / TT / FF | at least 0 | +30.4 / +21.2 / +13.3 ps | +28.5 / +21.2 / +13.3 ps | asb_top-11, asb_top_revb-07 |
| port skew, clock slew at TT | at most 47 ps, 60 ps | 26.8 ps, 32.5 ps | 25.4 ps, 57.6 ps | asb_top-11, asb_top_revb-07 |
| top IR drop, fed from the assumed bumps | at most 2.5% | 1.04% (7.27 mV) | 1.04% (7.27 mV) | asb_top-11, asb_top_revb-07 |
| top DRC, router violations, LVS | none | 0, 0, clean | 0, 0, clean | asb_top-11, asb_top_revb-07 |
| top die area | at most 97,051 um2 | 97,050 um2 (348.300 x 278.640 um) | the same outline | asb_top-11, asb_top_revb-07 |
| top cells of its own | about 15,000, ceiling 30,000 | 23,441 synthesized, 33,928 placed | 25,006 synthesized, 35,541 placed | asb_top-11, asb_top_revb-07 |
| power of the block (workload) | none | 294.4 mW in sign-off's figure, about 215 mW without its memory allowances (estimate) | 295.7 mW in sign-off's figure (estimate) | asb_top-11, asb_top_revb-07; plan, Power by group of cells |
| coverage, lines and branches | at least 90% | slice 100% and 100%, top 100% and 99.75% | 99.59% and 99.01% | sign-off coverage; Rev B from asb_top_revb-08 |
| mutants caught, all and control | 26 of 30, 14 of 20 | slice 29 and 19, top 30 and 16 | 30 and 16 | sign-off mutants; Rev B from asb_top_revb-08 |
| cells added and moved by the ECO | at most 3% of the block (3,715) | | 3,468 and 10 (2.81%) | own disturbance script, record asb_top_revb-06 and make signoff 05 |
| clock network against Rev A | cell for cell | | 1,084 cells and 1,086 nets as in Rev A, 771 new flops on its leaves, 256 removed | own clock network script |
| migration pins | west half of the north edge, in the written order (Rev B) | east edge | 518 pins on M5 in the written order | own pin order script |
| core-domain skew over both levels | at most 100 ps | 56.8 ps (SS), 34.8 ps (FF) | 56.8 ps (SS), 41.8 ps (FF) | own flat skew script, make signoff 05 |
| flat timing over both levels | setup and hold met, both modes and corners | worst setup +22.2 ps (func, SS), worst hold +9.4 ps (func, FF) | worst setup +18.5 ps (func, SS), worst hold +9.4 ps (func, FF) | own flat timing script, make signoff 05 |
| SLVT share | at most 28% per level | slice 4.8%, top 6.4%, every flop and clock cell LVT | top 7.8%, every flop and clock cell LVT | own Vt script, make signoff 05 |
| scan chains | every chain shifts | 2 in each slice, 11 at the top | the same chains, with the new flops | own scan shift script |
| control outputs after reset | none unknown | none, RTL and final netlists | none, final netlist | own four-state check |
| channels between slices | at most 12 um | 9.94 to 10.37 um | the same floorplan | floorplan check, asb_top-08 |
| M7 tracks | every third kept free | 1,814 of 5,442 left out and blocked, none used | the same floorplan | floorplan check, asb_top-08 |
| integrator lanes | 1 to 2 | 1, from the cell counts | 1 | plan, Cell count and lane count |

## Status

Closed: release 1.0.1. `make signoff` on a clean clone of commit 7a07253,
beside the locked limits, gave SIGNOFF PASS with `lock` passed for
`asb_slice`, `asb_top` and `asb_top_revb`, every project check passed, and
the views of both revisions were built (record make-signoff-05; an earlier
run of the same commit, record make-signoff-04, stopped with the machine's
session before its last checks). `signoff/pending` is empty. The figures
here come from that run of commit 7a07253; later commits change only
records and this file.

Open:

* Four mutants of the top's control draw (93, 94, 103 and 108, the same at
  both revisions) and two of the slice's (8 and 105) survive. They are argued
  equivalent at the ports in record mutants-01. The equivalence checker
  found each of them different at the ports of the smallest unit that holds
  it, or gave no answer, and a model checker gave no answer in 30 minutes
  (record mutants-03), so no tool proves them.
* The memories' figures (power, IR drop, the paths through them) rest on
  their typical views and are estimates. The top's DRC runs on the sign-off
  command's sample of windows.
* Rev B's worst setup path has +3.3 ps at the slow corner, and the
  router's own extraction reads it 3 ps worse than sign-off's.
* The sign-off command holds Rev B's port budgets to Rev A's shares, because
  the locked entries bind first. A check of ours holds Rev B's constraints to
  its own shares (plan, section Rev B).

## Use

The test command of CI is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks of both levels and the lock, design and bench checks of Rev B, the
four-state check of the RTL, and the bad cases of the project's own checks.
It then places the slice, gates it at global placement, proves that netlist
equal to the RTL, holds it to the floorplan targets, and runs the early
sign-off of both levels.

`make signoff` rebuilds everything from a clean checkout: both levels of
Rev A to GDS, Rev B by its ECO, the sign-off of all three, the project's own
checks (`make checks` and `make revb-checks`), the power breakdown, the
report excerpts and the hand-off views in `build/views` (ASB integration
notes, section Hand-off views). `make model` checks the two protocol models
outside CI (it needs the Debian package `rumur`), and `make help` lists the
other targets.

The project needs the machine's sign-off command `signoff`,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Yosys,
and the four tools listed in `tools/README.rst`. Build output goes to
`build/`.
