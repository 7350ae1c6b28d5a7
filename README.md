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
grade 1.125 GHz). The sign-off figures below come from runs asb_slice-18,
asb_slice_1125-07, asb_top-19, asb_top_revb-20 and asb_top_1125-09 (record
asb_top-18), made in the checkout on the design files of commit c05a342
(the slices, Rev A and Rev B on those of earlier commits with the same RTL,
bench and constraints, as the record lists) and recorded in
`runs/signoff.csv`; the project's own checks ran on the same layouts. Rev
B's and the grade's coverage and mutant figures count the design's own bench
and the extra bench together, as the sign-off command reports them, and
their own bench alone where noted.

| target | limit | Rev A | Rev B | 1.125 GHz grade | source |
|---|---|---|---|---|---|
| core clock | 941 ps (Rev A, Rev B), 888 ps (grade) | 941 ps | 941 ps | 888 ps | the specification; the grade's limits |
| update of 512 atoms | at most 600 cycles | 545 | 545 | 545 | bench run `workload` |
| force rate, one class per port | at least 3,000 flits per 1,000 cycles | 3,000 | 3,000 | 3,000 | bench run `workload` |
| force rate, one class on all ports | none | 2,526 | 2,526 | 2,505 | bench run `workload` |
| port budgets | 40% (Rev A); 52% and 50% (Rev B) of the period for force return and export; Rev B's outside delays in ps (grade: 55.2, 53.0, 47.7, 37.1%) | met | met | met | top sign-off slack and sdc; Rev B's shares by own port budget script |
| slice setup slack, func, SS / TT / FF | at least 0 | +22.2 / +154.7 / +208.6 ps | the same slice | +13.8 / +126.5 / +186.0 ps | asb_slice-18, asb_slice_1125-07 |
| slice hold slack, func, SS / TT / FF | at least 0 | +28.9 / +16.5 / +9.4 ps | the same slice | +38.4 / +22.3 / +5.4 ps | asb_slice-18, asb_slice_1125-07 |
| slice IR drop | at most 0.5% | 0.472% | the same slice | 0.475% (macros at 2.12 and 1.59 mW) | asb_slice-18, asb_slice_1125-07 |
| slice DRC, router violations, LVS | none | 0, 0, clean | the same slice | 0, 0, clean | asb_slice-18, asb_slice_1125-07 |
| slice die area | at most 13,783 um2 | 13,783 um2 (74.304 x 185.49 um) | the same slice | the same outline | asb_slice-18, asb_slice_1125-07 |
| slice utilization | 52% (plus or minus 2); grade at most 55% | 51.8% | the same slice | 52.4% | asb_slice-18, asb_slice_1125-07; floorplan check |
| slice cells | about 24,000, ceiling 48,000 | 18,076 synthesized, 22,480 placed | the same slice | 18,281 synthesized, 23,841 placed | asb_slice-18, asb_slice_1125-07 |
| slice power (workload) | none | 68.0 mW (estimate) | the same slice | 71.9 mW at 888 ps (estimate) | asb_slice-18, asb_slice_1125-07 |
| top setup slack, func, SS / TT / FF | at least 0 | +58.8 / +212.7 / +259.2 ps | +18.4 / +101.7 / +152.7 ps | +17.6 / +103.5 / +149.7 ps | asb_top-19, asb_top_revb-20, asb_top_1125-09 |
| top hold slack, func, SS / TT / FF | at least 0 | +32.2 / +20.9 / +13.4 ps | +32.2 / +20.9 / +13.4 ps | +10.6 / +10.8 / +6.3 ps | asb_top-19, asb_top_revb-20, asb_top_1125-09 |
| port skew at the worst corner, clock slew at TT | at most 5% of the period (47 ps; grade 44.4 ps), 60 ps | 23.3 ps, 28.8 ps | 21.8 ps, 59.1 ps | 33.9 ps, 46.7 ps | asb_top-19, asb_top_revb-20, asb_top_1125-09 |
| top IR drop, fed from the assumed bumps | at most 2.5% | 1.04% (7.26 mV) | 1.04% (7.26 mV) | 1.10% (7.68 mV) | asb_top-19, asb_top_revb-20, asb_top_1125-09 |
| top DRC, router violations, LVS | none | 0, 0, clean | 0, 0, clean | 0, 0, clean | asb_top-19, asb_top_revb-20, asb_top_1125-09 |
| top die area | at most 97,051 um2 | 97,050 um2 (348.300 x 278.640 um) | the same outline | the same outline | asb_top-19, asb_top_revb-20, asb_top_1125-09 |
| top cells of its own | about 15,000, ceiling 30,000 | 23,647 synthesized, 39,088 placed | 25,481 synthesized, 40,443 placed | 25,709 synthesized, 39,474 placed | asb_top-19, asb_top_revb-20, asb_top_1125-09 |
| power of the block (workload) | none | 293.9 mW in sign-off's figure, 214.2 mW without its memory allowances (estimate) | 295.2 mW in sign-off's figure (estimate) | 312.1 mW in sign-off's figure at 888 ps, 227.6 mW without its memory allowances (estimate) | asb_top-19, asb_top_revb-20, asb_top_1125-09; own power breakdown |
| coverage, lines and branches | at least 90% | slice 100% and 100%, top 100% and 99.76% | 100% and 99.76% (own bench 99.6% and 99.0%) | slice 100% and 100%, top 100% and 99.76% | sign-off coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | slice 29 and 19, top 30 and 17 | 30 and 17 | slice 29 and 19, top 30 and 17 | sign-off mutants |
| cells added and moved by the ECO | at most 3% of the block (3,870) | | 3,494 and 7 (2.71%) | a new layout | own disturbance script |
| clock network against Rev A | cell for cell | | 2,388 cells and 2,390 nets as in Rev A, 771 new flops on its leaves, 256 removed | a new tree | own clock network script |
| migration pins | west half of the north edge, in the written order (Rev B, grade) | east edge | 518 pins on M5 in the written order | 518 pins on M5 in the written order, from the first floorplan | own pin order script |
| core-domain skew over both levels | at most 100 ps | 61.2 ps (SS), 32.2 ps (FF) | 62.1 ps (SS), 33.1 ps (FF) | 70.3 ps (SS), 50.2 ps (FF) | own flat skew script |
| flat timing over both levels | setup and hold met, both modes and corners | worst setup +22.2 ps (func, SS), worst hold +9.4 ps (func, FF) | worst setup +22.2 ps (func, SS), worst hold +9.4 ps (func, FF) | worst setup +13.5 ps (func, SS), worst hold +5.4 ps (func, FF) | own flat timing script |
| SLVT share | at most 28% per level | slice 4.8%, top 6.8%, every flop and clock cell LVT | top 7.2%, every flop and clock cell LVT | slice 5.0%, top 11.2%, every flop and clock cell LVT | own Vt script |
| scan chains | every chain shifts | 2 in each slice, 11 at the top | the same chains, with the new flops | 2 in each slice, 11 at the top | own scan shift script |
| control outputs after reset | none unknown | none, RTL and final netlists | none, final netlist | none, final netlists | own four-state check |
| channels between slices | at most 12 um | 9.94 to 10.37 um | the same floorplan | 9.94 to 10.37 um | floorplan check |
| M7 tracks | every third kept free | 1,814 of 5,442 left out and blocked, none used | the same floorplan | 1,814 of 5,442 left out and blocked, none used | floorplan check |
| integrator lanes | 1 to 2 | 1, from the cell counts | 1 | 1 | plan, Cell count and lane count |

## Status

Closed in the checkout, on the design files named above: a register write
that ended with ERROR after a core reset shorter than about one fabric cycle
was still performed. The core side's own reset now shuts it to accesses
until it has seen the slave's copy of the core reset low (commit 132be41),
and the bench test `reset_core_short` failed on the RTL before the mend and
passes now (record asb_top-18). The two earlier defects of the crossing
under both resets stay mended (record asb_top-16). Rev A's top was laid out
again from the mended RTL with its tree capped at 6 registers a leaf, Rev B
taken from it by the ECO, whose leaf caps now go by place and whose write
pins' delay cells stand with their flops, and the grade's top laid out
again with its test_mode net repaired for slew after the tree. The slices
were laid out again and gave the same figures. All five configurations gave
SIGNOFF PASS with `lock` passed (runs asb_slice-18, asb_slice_1125-07,
asb_top-19, asb_top_revb-20 and asb_top_1125-09), and every project check of
`make checks`, `make revb-checks` and `make checks-1125` passed on them,
the ECO's timing comparison within 0.72 ps. The figures above come from
those runs. `make ci` on a clean clone of commit 03bacac with an empty HOME
passed its three parts, and on that clone `make layout`, `make layout-revb`
and `make layout-1125` rebuilt the three tops' final DEFs byte for byte.

Release 1.0.1 (commit 7a07253, record make-signoff-05) was signed off from
a clean clone with the RTL before these repairs. Its layouts are replaced by
the ones above; its ECO script, as it stood then, runs at that commit on
that commit's Rev A. Rev B's ECO as it stood at commit c37dc79, with four
clock leaves capped by name, runs at that commit on that commit's Rev A.

Open:

* Release 1.1: one clean `make signoff` of all five configurations from a
  clone beside the locked limits, with `--release`, has not been run on
  this commit. The figures above are the checkout's runs.
* Mutant survivors: at the top 93, 104 and 108 of the control draw, and
  in the slice 8 and 105. They are argued equivalent at the ports in
  records mutants-01 and asb_top-15, and no tool proves them (record
  mutants-03). Rev B's and the grade's benches do not run the full export
  queue test of `flits`.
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
* Rev B's worst setup path has +18.4 ps at the slow corner, and the
  grade's top +17.6 ps, with flat timing +13.5 ps setup and +5.4 ps hold.
  Rev B's clock slew reads 59.1 ps at the typical corner (limit 60), on
  `u_mig_out_stage.spare_valid`. Its ECO caps clock leaves by place below
  the count that their masters allow; a new Rev A tree can still put
  leaves where no cap reaches them.
* The grade's top alone repairs the test_mode net for slew after the tree;
  Rev A's and Rev B's tops met the limit without that step.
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
