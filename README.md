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
grade 1.125 GHz). The sign-off figures below come from runs asb_slice-16,
asb_slice_1125-05, asb_top-15, asb_top_revb-12 and asb_top_1125-06 (record
asb_top-15), made in the checkout on the design files of commit 49e4336 and
recorded in `runs/signoff.csv`; the project's own checks ran on the same
layouts. Rev B's and the grade's coverage and mutant figures count the
design's own bench and the extra bench together, as the sign-off command
reports them, and their own bench alone where noted.

| target | limit | Rev A | Rev B | 1.125 GHz grade | source |
|---|---|---|---|---|---|
| core clock | 941 ps (Rev A, Rev B), 888 ps (grade) | 941 ps | 941 ps | 888 ps | the specification; the grade's limits |
| update of 512 atoms | at most 600 cycles | 545 | 545 | 545 | bench run `workload` |
| force rate, one class per port | at least 3,000 flits per 1,000 cycles | 3,000 | 3,000 | 3,000 | bench run `workload` |
| force rate, one class on all ports | none | 2,526 | 2,526 | 2,505 | bench run `workload` |
| port budgets | 40% (Rev A); 52% and 50% (Rev B) of the period for force return and export; Rev B's outside delays in ps (grade: 55.2, 53.0, 47.7, 37.1%) | met | met | met | top sign-off slack and sdc; Rev B's shares by own port budget script |
| slice setup slack, func, SS / TT / FF | at least 0 | +22.2 / +154.7 / +208.6 ps | the same slice | +13.8 / +126.5 / +186.0 ps | asb_slice-16, asb_slice_1125-05 |
| slice hold slack, func, SS / TT / FF | at least 0 | +28.9 / +16.5 / +9.4 ps | the same slice | +38.4 / +22.3 / +5.4 ps | asb_slice-16, asb_slice_1125-05 |
| slice IR drop | at most 0.5% | 0.472% | the same slice | 0.475% (macros at 2.12 and 1.59 mW) | asb_slice-16, asb_slice_1125-05 |
| slice DRC, router violations, LVS | none | 0, 0, clean | the same slice | 0, 0, clean | asb_slice-16, asb_slice_1125-05 |
| slice die area | at most 13,783 um2 | 13,783 um2 (74.304 x 185.49 um) | the same slice | the same outline | asb_slice-16, asb_slice_1125-05 |
| slice utilization | 52% (plus or minus 2); grade at most 55% | 51.8% | the same slice | 52.4% | asb_slice-16, asb_slice_1125-05; floorplan check |
| slice cells | about 24,000, ceiling 48,000 | 18,076 synthesized, 22,480 placed | the same slice | 18,281 synthesized, 23,841 placed | asb_slice-16, asb_slice_1125-05 |
| slice power (workload) | none | 68.0 mW (estimate) | the same slice | 71.9 mW at 888 ps (estimate) | asb_slice-16, asb_slice_1125-05 |
| top setup slack, func, SS / TT / FF | at least 0 | +35.7 / +172.4 / +247.1 ps | +11.6 / +111.3 / +159.9 ps | +14.4 / +103.4 / +144.3 ps | asb_top-15, asb_top_revb-12, asb_top_1125-06 |
| top hold slack, func, SS / TT / FF | at least 0 | +24.7 / +15.6 / +10.0 ps | +25.7 / +16.3 / +10.0 ps | +21.7 / +22.4 / +12.5 ps | asb_top-15, asb_top_revb-12, asb_top_1125-06 |
| port skew at the worst corner, clock slew at TT | at most 5% of the period (47 ps; grade 44.4 ps), 60 ps | 31.1 ps, 27.4 ps | 33.8 ps, 57.9 ps | 27.1 ps, 30.4 ps | asb_top-15, asb_top_revb-12, asb_top_1125-06 |
| top IR drop, fed from the assumed bumps | at most 2.5% | 1.04% (7.26 mV) | 1.04% (7.26 mV) | 1.10% (7.68 mV) | asb_top-15, asb_top_revb-12, asb_top_1125-06 |
| top DRC, router violations, LVS | none | 0, 0, clean | 0, 0, clean | 0, 0, clean | asb_top-15, asb_top_revb-12, asb_top_1125-06 |
| top die area | at most 97,051 um2 | 97,050 um2 (348.300 x 278.640 um) | the same outline | the same outline | asb_top-15, asb_top_revb-12, asb_top_1125-06 |
| top cells of its own | about 15,000, ceiling 30,000 | 23,520 synthesized, 35,448 placed | 25,426 synthesized, 36,749 placed | 25,627 synthesized, 38,170 placed | asb_top-15, asb_top_revb-12, asb_top_1125-06 |
| power of the block (workload) | none | 293.5 mW in sign-off's figure, 213.9 mW without its memory allowances (estimate) | 294.8 mW in sign-off's figure (estimate) | 312.0 mW in sign-off's figure at 888 ps, 227.6 mW without its memory allowances (estimate) | asb_top-15, asb_top_revb-12, asb_top_1125-06; own power breakdown |
| coverage, lines and branches | at least 90% | slice 100% and 100%, top 99.79% and 99.28% | 99.79% and 99.28% (own bench 99.4% and 98.6%) | slice 100% and 100%, top 99.79% and 99.28% (own bench 99.4% and 98.6%) | sign-off coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | slice 29 and 19, top 30 and 16 | 30 and 16 | slice 29 and 19, top 30 and 16 | sign-off mutants |
| cells added and moved by the ECO | at most 3% of the block (3,761) | | 3,297 and 6 (2.63%) | a new layout | own disturbance script |
| clock network against Rev A | cell for cell | | 1,825 cells and 1,827 nets as in Rev A, 771 new flops on 23 of its leaves, 256 removed | a new tree | own clock network script |
| migration pins | west half of the north edge, in the written order (Rev B, grade) | east edge | 518 pins on M5 in the written order | 518 pins on M5 in the written order, from the first floorplan | own pin order script |
| core-domain skew over both levels | at most 100 ps | 78.5 ps (SS), 40.3 ps (FF) | 78.6 ps (SS), 52.9 ps (FF) | 72.7 ps (SS), 39.6 ps (FF) | own flat skew script |
| flat timing over both levels | setup and hold met, both modes and corners | worst setup +22.2 ps (func, SS), worst hold +7.5 ps (func, FF) | worst setup +22.2 ps (func, SS), worst hold +9.4 ps (func, FF) | worst setup +20.0 ps (func, SS), worst hold +5.4 ps (func, FF) | own flat timing script |
| SLVT share | at most 28% per level | slice 4.8%, top 7.1%, every flop and clock cell LVT | top 7.5%, every flop and clock cell LVT | slice 5.0%, top 9.8%, every flop and clock cell LVT | own Vt script |
| scan chains | every chain shifts | 2 in each slice, 11 at the top | the same chains, with the new flops | 2 in each slice, 11 at the top | own scan shift script |
| control outputs after reset | none unknown | none, RTL and final netlists | none, final netlist | none, final netlists | own four-state check |
| channels between slices | at most 12 um | 9.94 to 10.37 um | the same floorplan | 9.94 to 10.37 um | floorplan check |
| M7 tracks | every third kept free | 1,814 of 5,442 left out and blocked, none used | the same floorplan | 1,814 of 5,442 left out and blocked, none used | floorplan check |
| integrator lanes | 1 to 2 | 1, from the cell counts | 1 | 1 | plan, Cell count and lane count |

## Status

Closed in the checkout, on the design files of commit 49e4336: the three
defects of the top (markers counted by step, a write caught by a fabric
reset, the core reset's fall in the AHB-Lite slave) are mended, each with a test that failed on the
RTL before the mend and passes now (record asb_top-15). Rev A's top was laid
out again, Rev B taken from it by the ECO, and the grade's top laid out
again, all from the mended RTL; the slices are unchanged. All five
configurations gave SIGNOFF PASS with `lock` passed (runs asb_slice-16,
asb_slice_1125-05, asb_top-15, asb_top_revb-12 and asb_top_1125-06), and
every project check of `make checks`, `make revb-checks` and `make
checks-1125` passed. The figures above come from those runs.

Release 1.0.1 (commit 7a07253, record make-signoff-05) was signed off from
a clean clone with the RTL before these repairs. Its layouts are replaced by
the ones above; its ECO script, as it stood then, runs at that commit on
that commit's Rev A.

Open:

* Release 1.1: one clean `make signoff` of all five configurations from a
  clone beside the locked limits, with `--release`, has not been run on
  this commit. The figures above are the checkout's runs.
* Mutant survivors: at the top 93, 104, 108 and 109 of the control draw
  (Rev B's and the grade's number the last 110), and in the slice 8 and 105.
  They are argued equivalent at the ports in records mutants-01 and
  asb_top-15, and no tool proves them (record mutants-03). Rev B's and the
  grade's benches do not run the full export queue test of `flits`.
* The bench bounds a served AHB-Lite access to 8 fabric cycles with
  `ahb_hreadyout` low only with the core clock at or under 941 ps, and a
  one-cycle slip shows only on accesses that would take 8.
* The slave's skewed-reset bench (`make slave-skew`) forces a state bit
  inside the slave, which the sign-off bench may not do, so it runs as a
  check of the project's own. The migration model has one neighbour a tile
  and does not cover the markers of two neighbours.
* The memories' figures (power, IR drop, the paths through them) rest on
  their typical views and are estimates. The top's DRC runs on the sign-off
  command's sample of windows.
* Rev B's worst setup path has +11.6 ps at the slow corner, reached by the
  ECO's removal of a buffer in series on a near miss (record asb_top-15).
  The grade's top has +14.4 ps, and its flat timing +20.0 ps setup and
  +5.4 ps hold.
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
levels and the lock, design and bench checks of Rev B, the AHB-Lite slave's
skewed-reset bench, the four-state check of the RTL, and the bad cases of
the project's own checks; the slice placed,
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
