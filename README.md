# ASB: atom state buffer

The atom state buffer holds up to 512 atoms of one geometry tile of a
molecular-dynamics node ASIC. It sums the force flits that the pair pipelines
return, integrates velocity and position by impulse multiple-timestep steps
(bonded forces every step, range-limited every second at weight 2, long-range
every fourth at weight 4), exports the new positions and trades atoms with
the neighbouring tiles. It is built in ASAP7 for 1.0625 GHz (941 ps) as four
`asb_slice` partitions of 128 slots (`u_slice0` to `u_slice3`) under
`asb_top`.

![routed slice](doc/images/asb_slice_routed.png) ![routed top](doc/images/asb_top_routed.png)

The routed slice (left) and the routed top with its four slices, the two
staging macros in the north spine and the M7 wires that cross the slices
between the spines (right). `make pictures` draws both from the layouts.

The design is specified in `doc/plan.rst` (units, pipeline, floorplan,
clocking, and the derived sizes and margins), `doc/interface.rst` (ports and
registers) and `doc/slice_ports.rst` (the slice boundary). `doc/integration.rst`
has the notes for the chip team and `doc/design_review.rst` the review table.
`model/` holds the two protocol models, `runs/` the run table and records, and
`tools/README.rst` lists the tools and the steps that each one runs.

## Status

Both levels are signed off: SIGNOFF PASS for the slice in run asb_slice-10 and
for the top in run asb_top-08, in both modes at the slow, typical and fast
corners, and the project's own checks pass on the same layouts. The RTL is
frozen at commit e53c1e8 (plan, section RTL freeze). Figures come from the
runs named in the last column, at the commits that `runs/runs.csv` gives for
them (the top's layout at ff057ae, its sign-off at 3bf6224); `runs/excerpts/`
holds short excerpts of each level's last sign-off report.

| target | limit | measured | source |
|---|---|---|---|
| update of 512 atoms | at most 600 cycles | 545 | bench run `workload` |
| force rate, one class per port | at least 3,000 flits per 1,000 cycles | 3,000 | bench run `workload` |
| force rate, one class on all ports | none | 2,526 | bench run `workload` |
| slice setup slack, func, SS / TT / FF | at least 0 | +22.3 / +151.2 / +206.1 ps | slice sign-off, asb_slice-10 |
| slice hold slack, func, SS / TT / FF | at least 0 | +29.2 / +16.5 / +9.4 ps | slice sign-off, asb_slice-10 |
| slice IR drop | at most 0.5% | 0.476% | slice sign-off, asb_slice-10 |
| slice DRC, router violations, LVS | none | 0, 0, clean | slice sign-off, asb_slice-10 |
| slice utilization | 52% (plus or minus 2) | 51.8% | slice sign-off, asb_slice-10 |
| slice cells | about 24,000, ceiling 48,000 | 18,076 synthesized, 22,478 placed | slice sign-off, asb_slice-10 |
| slice power (workload) | none | 68.1 mW | slice sign-off, asb_slice-10 |
| coverage, lines and branches | at least 90% | slice 100% and 100%, top 100% and 99.8% | sign-off coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | slice 29 and 16, top 29 and 15 | sign-off mutants |
| top setup slack, func, SS / TT / FF | at least 0 | +30.2 / +186.3 / +265.9 ps | top sign-off, asb_top-08 |
| top hold slack, func, SS / TT / FF | at least 0 | +29.8 / +16.3 / +9.8 ps | top sign-off, asb_top-08 |
| top IR drop, fed from the assumed bumps | at most 2.5% | 1.04% (7.27 mV) | top sign-off, asb_top-08 |
| top DRC, router violations, LVS | none | 0, 0, clean | top sign-off, asb_top-08 |
| top cells of its own | about 15,000, ceiling 30,000 | 23,420 synthesized, 37,251 placed | top sign-off, asb_top-08 |
| power of the block (workload) | none | 294.9 mW, of which 68.1 mW in each slice (estimate) | top sign-off, asb_top-08 |
| core-domain skew over both levels | at most 100 ps | 82.8 ps (SS), 35.6 ps (FF) | own flat skew script |
| flat timing over both levels | setup and hold met, both modes and corners | worst setup +14.1 ps (func, SS), worst hold +10.1 ps (func, FF) | own flat timing script, asb_top-08 |
| SLVT share | at most 28% per level | slice 4.8%, top 8.1%, every flop and clock cell LVT | own Vt script |
| scan chains | every chain shifts | 2 in each slice, 11 at the top (36,299 flops) | own scan shift script |
| control outputs after reset | none unknown | none, RTL and final netlists | own four-state check |
| die | rectangle 5:4 | 348.300 x 278.640 um | floorplan check |
| channels between slices | at most 12 um | 9.94 to 10.37 um | floorplan check |
| M7 tracks | every third kept free | 1,814 of 5,442 left out and blocked, none used | floorplan check |
| integrator lanes | 1 to 2 | 1, from the cell counts | plan, Cell count and lane count |

Closed: both levels are signed off (SIGNOFF PASS, runs asb_slice-10 and
asb_top-08); every project check passes on the final layouts (scan shift
through all eleven chains, Vt share, four-state runs, flat skew and flat
timing over both levels, floorplan targets); coverage is 100% of lines at
both levels and runs in CI; the RTL is frozen with the outline derived; the
protocol models pass.

Open: `make signoff` from a clean checkout of commit 41e3b4d (the first with
the port buffers moved to the end of global routing) rebuilt both levels to
GDS in 1 h 55 min. The slice passed sign-off again; the top passed every
design check but failed the record (the clone predates the recorded row), and
flat timing on that rebuild misses hold by 1.1 ps (SS) and 2.1 ps (FF) at
the migration input ports, listed in `signoff/pending` (record
make-signoff-01). The figures of the memories (power, IR drop and the paths
through them) rest on their typical views and are estimates, and the block's
power (295 mW) is well above the plan's first estimate of 120 mW.

## Use

The test command of CI is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks at both levels and the four-state check of the top's RTL, places the
slice and gates it at global placement (constraints, macros, supplies),
proves that netlist equal to the RTL, holds it to the floorplan targets, and
runs the early sign-off of both levels. `make layout` takes the slice to GDS
and its views and then the top to GDS, redoing a level only when the content
of its inputs changed; `make signoff` adds the sign-off of both levels, the
project's own checks (`make checks`: scan shift, Vt share, four-state runs,
flat skew and flat timing over both levels) and the report excerpts;
`make bumps` writes the feed points of the assumed bump map for the top's IR
analysis; `make model` checks the two protocol models (outside CI; it needs
the Debian package `rumur`).

The project needs the machine's sign-off command `signoff`,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Yosys, and
the four tools listed in `tools/README.rst`. Build output goes to `build/`.
