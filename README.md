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
grade 1.125 GHz). The sign-off figures below come from runs asb_slice-17,
asb_slice_1125-06, asb_top-17, asb_top_revb-16 and asb_top_1125-07 (record
asb_top-16), made in the checkout on the design files of commit b9d006e
(the slices, Rev A and the grade on those of earlier commits with the same
RTL, bench and constraints, as the record lists) and recorded in
`runs/signoff.csv`; the project's own checks ran on the same layouts. Rev B's and the grade's coverage and mutant figures count the
design's own bench and the extra bench together, as the sign-off command
reports them, and their own bench alone where noted.

| target | limit | Rev A | Rev B | 1.125 GHz grade | source |
|---|---|---|---|---|---|
| core clock | 941 ps (Rev A, Rev B), 888 ps (grade) | 941 ps | 941 ps | 888 ps | the specification; the grade's limits |
| update of 512 atoms | at most 600 cycles | 545 | 545 | 545 | bench run `workload` |
| force rate, one class per port | at least 3,000 flits per 1,000 cycles | 3,000 | 3,000 | 3,000 | bench run `workload` |
| force rate, one class on all ports | none | 2,526 | 2,526 | 2,505 | bench run `workload` |
| port budgets | 40% (Rev A); 52% and 50% (Rev B) of the period for force return and export; Rev B's outside delays in ps (grade: 55.2, 53.0, 47.7, 37.1%) | met | met | met | top sign-off slack and sdc; Rev B's shares by own port budget script |
| slice setup slack, func, SS / TT / FF | at least 0 | +22.2 / +154.7 / +208.6 ps | the same slice | +13.8 / +126.5 / +186.0 ps | asb_slice-17, asb_slice_1125-06 |
| slice hold slack, func, SS / TT / FF | at least 0 | +28.9 / +16.5 / +9.4 ps | the same slice | +38.4 / +22.3 / +5.4 ps | asb_slice-17, asb_slice_1125-06 |
| slice IR drop | at most 0.5% | 0.472% | the same slice | 0.475% (macros at 2.12 and 1.59 mW) | asb_slice-17, asb_slice_1125-06 |
| slice DRC, router violations, LVS | none | 0, 0, clean | the same slice | 0, 0, clean | asb_slice-17, asb_slice_1125-06 |
| slice die area | at most 13,783 um2 | 13,783 um2 (74.304 x 185.49 um) | the same slice | the same outline | asb_slice-17, asb_slice_1125-06 |
| slice utilization | 52% (plus or minus 2); grade at most 55% | 51.8% | the same slice | 52.4% | asb_slice-17, asb_slice_1125-06; floorplan check |
| slice cells | about 24,000, ceiling 48,000 | 18,076 synthesized, 22,480 placed | the same slice | 18,281 synthesized, 23,841 placed | asb_slice-17, asb_slice_1125-06 |
| slice power (workload) | none | 68.0 mW (estimate) | the same slice | 71.9 mW at 888 ps (estimate) | asb_slice-17, asb_slice_1125-06 |
| top setup slack, func, SS / TT / FF | at least 0 | +20.5 / +188.7 / +247.8 ps | +12.6 / +128.2 / +155.6 ps | +21.1 / +105.9 / +143.9 ps | asb_top-17, asb_top_revb-16, asb_top_1125-07 |
| top hold slack, func, SS / TT / FF | at least 0 | +23.5 / +16.6 / +8.2 ps | +25.4 / +16.6 / +9.3 ps | +10.6 / +15.9 / +10.5 ps | asb_top-17, asb_top_revb-16, asb_top_1125-07 |
| port skew at the worst corner, clock slew at TT | at most 5% of the period (47 ps; grade 44.4 ps), 60 ps | 20.0 ps, 29.1 ps | 30.0 ps, 58.6 ps | 21.8 ps, 30.1 ps | asb_top-17, asb_top_revb-16, asb_top_1125-07 |
| top IR drop, fed from the assumed bumps | at most 2.5% | 1.04% (7.26 mV) | 1.04% (7.26 mV) | 1.10% (7.68 mV) | asb_top-17, asb_top_revb-16, asb_top_1125-07 |
| top DRC, router violations, LVS | none | 0, 0, clean | 0, 0, clean | 0, 0, clean | asb_top-17, asb_top_revb-16, asb_top_1125-07 |
| top die area | at most 97,051 um2 | 97,050 um2 (348.300 x 278.640 um) | the same outline | the same outline | asb_top-17, asb_top_revb-16, asb_top_1125-07 |
| top cells of its own | about 15,000, ceiling 30,000 | 23,641 synthesized, 36,818 placed | 25,465 synthesized, 38,269 placed | 25,653 synthesized, 37,049 placed | asb_top-17, asb_top_revb-16, asb_top_1125-07 |
| power of the block (workload) | none | 293.8 mW in sign-off's figure, 214.1 mW without its memory allowances (estimate) | 295.1 mW in sign-off's figure (estimate) | 311.9 mW in sign-off's figure at 888 ps, 227.5 mW without its memory allowances (estimate) | asb_top-17, asb_top_revb-16, asb_top_1125-07; own power breakdown |
| coverage, lines and branches | at least 90% | slice 100% and 100%, top 100% and 99.76% | 100% and 99.76% (own bench 99.6% and 99.0%) | slice 100% and 100%, top 100% and 99.76% | sign-off coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | slice 29 and 19, top 30 and 17 | 30 and 17 | slice 29 and 19, top 30 and 17 | sign-off mutants |
| cells added and moved by the ECO | at most 3% of the block (3,761) | | 3,358 and 6 (2.65%) | a new layout | own disturbance script |
| clock network against Rev A | cell for cell | | 1,823 cells and 1,825 nets as in Rev A, 771 new flops on its leaves, 256 removed | a new tree | own clock network script |
| migration pins | west half of the north edge, in the written order (Rev B, grade) | east edge | 518 pins on M5 in the written order | 518 pins on M5 in the written order, from the first floorplan | own pin order script |
| core-domain skew over both levels | at most 100 ps | 53.1 ps (SS), 39.9 ps (FF) | 63.1 ps (SS), 47.3 ps (FF) | 49.3 ps (SS), 48.1 ps (FF) | own flat skew script |
| flat timing over both levels | setup and hold met, both modes and corners | worst setup +22.2 ps (func, SS), worst hold +8.2 ps (func, FF) | worst setup +22.2 ps (func, SS), worst hold +9.3 ps (func, FF) | worst setup +20.0 ps (func, SS), worst hold +5.4 ps (func, FF) | own flat timing script |
| SLVT share | at most 28% per level | slice 4.8%, top 7.6%, every flop and clock cell LVT | top 8.0%, every flop and clock cell LVT | slice 5.0%, top 8.1%, every flop and clock cell LVT | own Vt script |
| scan chains | every chain shifts | 2 in each slice, 11 at the top | the same chains, with the new flops | 2 in each slice, 11 at the top | own scan shift script |
| control outputs after reset | none unknown | none, RTL and final netlists | none, final netlist | none, final netlists | own four-state check |
| channels between slices | at most 12 um | 9.94 to 10.37 um | the same floorplan | 9.94 to 10.37 um | floorplan check |
| M7 tracks | every third kept free | 1,814 of 5,442 left out and blocked, none used | the same floorplan | 1,814 of 5,442 left out and blocked, none used | floorplan check |
| integrator lanes | 1 to 2 | 1, from the cell counts | 1 | 1 | plan, Cell count and lane count |

## Status

Closed in the checkout, on the design files named above: the two defects
of the register crossing under both resets (a read caught by the core reset
answered with 0, and a fabric reset just after the core reset's release
performing the last access again) are mended in the RTL of commit 0f5b347,
each with a bench test that failed on the RTL before the mend and passes
now (record asb_top-16). Rev A's top was laid out again and is now repaired
to Rev B's force and export budgets from the clock tree on; Rev B was taken
from it by the ECO, and the grade's top laid out again, all from the mended
RTL. The slices' layouts are unchanged. All five configurations gave
SIGNOFF PASS with `lock` passed (runs asb_slice-17, asb_slice_1125-06,
asb_top-17, asb_top_revb-16 and asb_top_1125-07), and every project check
of `make checks` and `make checks-1125` passed, and all of `make
revb-checks` but its timing comparison (below). The figures above come from
those runs.

Release 1.0.1 (commit 7a07253, record make-signoff-05) was signed off from
a clean clone with the RTL before these repairs. Its layouts are replaced by
the ones above; its ECO script, as it stood then, runs at that commit on
that commit's Rev A.

Open:

* Release 1.1: one clean `make signoff` of all five configurations from a
  clone beside the locked limits, with `--release`, has not been run on
  this commit. The figures above are the checkout's runs.
* `make revb-checks` fails its comparison of the ECO's last timing report
  with a fresh session on the saved database: the worst setup slack of
  `frc2_data[17]` reads 171.54 ps in the ECO and 169.44 ps fresh, 2.10 ps
  apart against a bar of 2 ps. Every other figure agrees within 1.01 ps,
  and sign-off timed the saved layout. The cause was not looked into.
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
* Rev B's worst setup path has +12.6 ps at the slow corner, and the
  grade's top +21.1 ps, with flat timing +20.0 ps setup and +5.4 ps hold.
  Rev B's ECO caps four clock leaves by name below the count that its
  masters allow, after sign-off read over 60 ps of clock slew on three of
  them (record asb_top-16); a new Rev A tree may number its leaves
  otherwise.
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
