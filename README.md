# ASB: atom state buffer

The atom state buffer holds up to 512 atoms of one geometry tile of a
molecular-dynamics node ASIC. It sums the force flits that the pair pipelines
return, integrates velocity and position by impulse multiple-timestep steps
(bonded forces every step, range-limited every second at weight 2, long-range
every fourth at weight 4), exports the new positions and trades atoms with
the neighbouring tiles. It is built in ASAP7 for 1.0625 GHz (941 ps) as four
`asb_slice` partitions of 128 slots (`u_slice0` to `u_slice3`) under
`asb_top`.

<img src="doc/images/asb_top_revb_routed.png" width="420" alt="routed top of Rev B">

The routed top of Rev B with its four slices, the two staging macros in the
north spine and the migration pins at the west half of the north edge.
`make pictures` draws it, the slice and Rev A's top (`doc/images`).

The design is specified in `doc/plan.rst` (units, pipeline, floorplan,
clocking, and the derived sizes and margins), `doc/interface.rst` (ports and
registers) and `doc/slice_ports.rst` (the slice boundary). `doc/integration.rst`
has the notes for the chip team and `doc/design_review.rst` the review table.
`model/` holds the two protocol models, `runs/` the run table and records, and
`tools/README.rst` lists the tools and the steps that each one runs.

## Release 1.0

Release 1.0 is commit 2c5acf8. It holds both revisions: Rev A, the base
design, and Rev B, an ECO on Rev A's routed top that takes the tighter force
and export budgets and moves the migration bus to the north edge (plan,
section Rev B). Its release run, `make signoff` on a fresh clone of it with
`signoff run --release` on each configuration, gave SIGNOFF PASS for the
slice (run asb_slice-13), Rev A's top (asb_top-12) and Rev B's top
(asb_top_revb-05), passed every project check and built the views of both
revisions (record make-signoff-03, 1 h 34 min). The sign-off command found no
locked limits beside the clone and marked its `lock` check not applicable
there.

## Status

Closed:

* Rev A. Both levels are signed off by one `make signoff` from a clean
  checkout of commit f86d96e (record make-signoff-02): SIGNOFF PASS for the
  slice in run asb_slice-12 and for the top in run asb_top-11, in both modes
  at the slow, typical and fast corners, with the die-area goals of the
  locked limits, and every project check passes on the same layouts. The
  RTL is frozen at commit e53c1e8 (plan, section RTL freeze), with one
  assertion corrected since; Rev B changes it only by the patches in `eco/`.
* Rev B. Its top is signed off in run asb_top_revb-04 (SIGNOFF PASS, 30
  checks, its figures recorded), on the layout that the ECO of commit 36d47bc
  made and commit 2c5acf8 rebuilds unchanged (record asb_top_revb-03). The
  slice is Rev A's, and `levels` finds its run standing for both revisions.
  Every project check passes on Rev B too (`make revb-checks`): the ECO adds
  3,083 cells and moves 3 (2.49% of 123,848, bar 3%), the clock network is
  Rev A's cell for cell, and the migration pins stand in the written order.
* `signoff/pending` is empty.

Open: seven mutants of Rev B's draw in the release run survive without an argument or a better test yet (record make-signoff-03); the counts stay above the limits. The figures of the memories
(power, IR drop and the paths through them) rest on their typical views and
are estimates. The top's DRC runs on the sign-off command's sample of 196 of
980 windows. Global routing of Rev A's top still ends about 1,230 tracks
over its adjusted capacity near the mouth of the middle channel, which
detailed routing clears. The six mutants that survive at Rev A (two in the
slice, four at the top) are argued equivalent in record mutants-01, not proven by a tool.
Rev B's worst setup path (`frc2_data[17]`, +1.7 ps) and its worst clock slew
(58.3 ps at TT, limit 60 ps) leave little to spare. Weaknesses of the checks
are listed in the plan and the run records: the ECO's scan chain walker stops
at the first slice, and the disturbance script counts a fill cell that
changed between filler and decap as resized.

The figures below come from the runs named in each row and are recorded in
`runs/signoff.csv` (commits f86d96e and 2c5acf8); the release run of commit
2c5acf8 gave the same figures, except Rev B's coverage and mutants, which
come from it (record make-signoff-03); `runs/excerpts/` holds short excerpts of the three
sign-off reports. Each revision is timed at its own port budgets.

| target | limit | Rev A | Rev B | source |
|---|---|---|---|---|
| update of 512 atoms | at most 600 cycles | 545 | 545 | bench run `workload` |
| force rate, one class per port | at least 3,000 flits per 1,000 cycles | 3,000 | 3,000 | bench run `workload` |
| force rate, one class on all ports | none | 2,526 | 2,526 | bench run `workload` |
| port budgets, force return and export | 40% (Rev A), 52% and 50% (Rev B) of the period | met | met | top sign-off slack |
| slice setup slack, func, SS / TT / FF | at least 0 | +22.2 / +154.7 / +208.6 ps | the same slice | asb_slice-12 |
| slice hold slack, func, SS / TT / FF | at least 0 | +28.9 / +16.5 / +9.4 ps | the same slice | asb_slice-12 |
| slice IR drop | at most 0.5% | 0.475% | the same slice | asb_slice-12 |
| slice DRC, router violations, LVS | none | 0, 0, clean | the same slice | asb_slice-12 |
| slice die area | at most 13,783 um2 | 13,783 um2 (74.304 x 185.49 um) | the same slice | asb_slice-12 |
| slice utilization | 52% (plus or minus 2) | 51.8% | the same slice | asb_slice-12 |
| slice cells | about 24,000, ceiling 48,000 | 18,076 synthesized, 22,480 placed | the same slice | asb_slice-12 |
| slice power (workload) | none | 68.1 mW (estimate) | the same slice | asb_slice-12 |
| top setup slack, func, SS / TT / FF | at least 0 | +73.6 / +200.6 / +236.4 ps | +1.7 / +108.3 / +143.8 ps | asb_top-11, asb_top_revb-04 |
| top hold slack, func, SS / TT / FF | at least 0 | +30.4 / +21.2 / +13.3 ps | +24.6 / +16.1 / +10.2 ps | asb_top-11, asb_top_revb-04 |
| port skew, clock slew at TT | at most 47 ps, 60 ps | 26.8 ps, 32.5 ps | 24.5 ps, 58.3 ps | asb_top-11, asb_top_revb-04 |
| top IR drop, fed from the assumed bumps | at most 2.5% | 1.04% (7.27 mV) | 1.04% (7.27 mV) | asb_top-11, asb_top_revb-04 |
| top DRC, router violations, LVS | none | 0, 0, clean | 0, 0, clean | asb_top-11, asb_top_revb-04 |
| top die area | at most 97,051 um2 | 97,050 um2 (348.300 x 278.640 um) | the same outline | asb_top-11, asb_top_revb-04 |
| top cells of its own | about 15,000, ceiling 30,000 | 23,441 synthesized, 33,928 placed | 25,006 synthesized, 35,150 placed | asb_top-11, asb_top_revb-04 |
| power of the block (workload) | none | 294.4 mW in sign-off's figure, about 215 mW without its memory allowances (estimate) | 295.6 mW in sign-off's figure (estimate) | asb_top-11, asb_top_revb-04; plan, Power by group of cells |
| coverage, lines and branches | at least 90% | slice 100% and 100%, top 100% and 99.75% | 99.59% and 99.01% | sign-off coverage; Rev B from asb_top_revb-05 |
| mutants caught, all and control | 26 of 30, 14 of 20 | slice 29 and 19, top 30 and 16 | 28 and 15 | sign-off mutants; Rev B from asb_top_revb-05 |
| cells added and moved by the ECO | at most 3% of the block (3,715) | | 3,083 and 3 (2.49%) | own disturbance script |
| clock network against Rev A | cell for cell | | 1,084 cells and 1,086 nets as in Rev A, 771 new flops on its leaves, 256 removed | own clock network script |
| migration pins | west half of the north edge, in the written order (Rev B) | east edge | 518 pins on M5 in the written order | own pin order script |
| core-domain skew over both levels | at most 100 ps | 56.8 ps (SS), 34.8 ps (FF) | 56.8 ps (SS), 40.9 ps (FF) | own flat skew script |
| flat timing over both levels | setup and hold met, both modes and corners | worst setup +22.2 ps (func, SS), worst hold +9.4 ps (func, FF) | worst setup +16.2 ps (func, SS), worst hold +9.4 ps (func, FF) | own flat timing script |
| SLVT share | at most 28% per level | slice 4.8%, top 6.4%, every flop and clock cell LVT | top 6.7%, every flop and clock cell LVT | own Vt script |
| scan chains | every chain shifts | 2 in each slice, 11 at the top | the same chains, with the new flops | own scan shift script |
| control outputs after reset | none unknown | none, RTL and final netlists | none, final netlist | own four-state check |
| channels between slices | at most 12 um | 9.94 to 10.37 um | the same floorplan | floorplan check, asb_top-08 |
| M7 tracks | every third kept free | 1,814 of 5,442 left out and blocked, none used | the same floorplan | floorplan check, asb_top-08 |
| integrator lanes | 1 to 2 | 1, from the cell counts | 1 | plan, Cell count and lane count |

Hand-off views: `make views` (also run by `make signoff`) writes, for each
revision, the merged GDS, the top's LEF abstract, its Liberty at the slow,
typical and fast corners (one corner per session, without the clock port's
driving cell), the final netlists and SPEF of both levels, the SDC of each
mode, the pin table and, for Rev B, the ECO script, to `build/views/reva`
and `build/views/revb`. The ASB integration notes (section Hand-off views)
say how each is made and what was checked in it.

The tools that the project names (synthesis, place and route, simulation,
equivalence) are listed with their versions, and with the steps that each
one runs, in `tools/README.rst`.

![congestion](doc/images/asb_top_congestion.png)

Global routing's congestion over Rev A's top (yellow one track over the
adjusted capacity, red ten or more), drawn by `make pictures`.

## Use

The test command of CI is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks at both levels and the four-state check of the top's RTL, places the
slice and gates it at global placement (constraints, macros, supplies),
proves that netlist equal to the RTL, holds it to the floorplan targets, and
runs the early sign-off of both levels. `make layout` takes the slice to GDS
and its views and then the top to GDS, redoing a level only when the content
of its inputs changed; `make signoff` also takes Rev B through its ECO and
adds the sign-off of both levels and of Rev B, the project's own checks
(`make checks`: scan shift, Vt share, four-state runs, flat skew and flat
timing over both levels, placed cells by origin and hold cells by path; `make
revb-checks`: the same on Rev B with the disturbance, clock network and pin
order checks), the power breakdown (`make power-breakdown`), the report
excerpts and the hand-off views;
`make views` writes the hand-off views of both revisions to `build/views`
(ASB integration notes, section Hand-off views), and `make views-fail` runs
their scripts on bad cases, as CI does;
`make bumps` writes the feed points of the assumed bump map for the top's IR
analysis; `make model` checks the two protocol models (outside CI; it needs
the Debian package `rumur`).

Rev B is checked against Rev A with `make revb-checks`, which reads the ECO's
top from its final DEF under `build/asb_top_revb` (or `REVB_DEF`) and writes its
reports to `build/checks/revb`. It counts the cells added and moved against
3% of the block's placed standard cells, compares the clock network with
Rev A's cell for cell, and holds the migration pins to
`eco/asb_top_revb_pins.tsv`. `make revb-checks-fail` runs each of the three,
and the writer of the [frozen] table, on bad cases in `tests/cases` (the
clock network on two: a resized leaf buffer and a kept flop moved to another
leaf) and expects each to fail.

The project needs the machine's sign-off command `signoff`,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Yosys, and
the four tools listed in `tools/README.rst`. Build output goes to `build/`.
