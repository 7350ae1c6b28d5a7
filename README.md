# ASB: atom state buffer

The atom state buffer holds up to 512 atoms of one geometry tile of a
molecular-dynamics node ASIC. It sums the force flits that the pair pipelines
return, integrates velocity and position by impulse multiple-timestep steps
(bonded forces every step, range-limited every second at weight 2, long-range
every fourth at weight 4), exports the new positions and trades atoms with
the neighbouring tiles. It is built in ASAP7 for 1.0625 GHz (941 ps) as four
`asb_slice` partitions of 128 slots (`u_slice0` to `u_slice3`) under
`asb_top`.

![routed slice](doc/images/asb_slice_routed.png) ![placed top](doc/images/asb_top_placed.png)

The routed slice (left) and the placed top with its four slices and the two
staging macros in the north spine (right). `make pictures` draws both from
the layouts.

The design is specified in `doc/plan.rst` (units, pipeline, floorplan,
clocking, and the derived sizes and margins), `doc/interface.rst` (ports and
registers) and `doc/slice_ports.rst` (the slice boundary). `doc/integration.rst`
has the notes for the chip team and `doc/design_review.rst` the review table.
`model/` holds the two protocol models, `runs/` the run table and records, and
`tools/README.rst` lists the tools and the steps that each one runs.

## Status

Figures come from the runs named in the last column, at commit ea0f515 or the
commit that `runs/runs.csv` gives for that run.

| target | limit | measured | source |
|---|---|---|---|
| update of 512 atoms | at most 600 cycles | 545 | bench run `workload` |
| force rate, one class per port | at least 3,000 flits per 1,000 cycles | 3,000 | bench run `workload` |
| force rate, one class on all ports | none | 2,526 | bench run `workload` |
| slice setup slack, slow corner | at least 0 | +27.6 ps | slice sign-off, run asb_slice-07 |
| slice hold slack, fast corner | at least 0 | +8.8 ps | slice sign-off, run asb_slice-07 |
| slice router and DRC violations, LVS | none | 0, 0, clean | slice sign-off, run asb_slice-07 |
| slice core-domain skew | (flat limit 100 ps) | 26.9 ps in the slice alone | slice sign-off, run asb_slice-07 |
| top setup slack after placement | at least -47 ps at placement | -33.6 ps (TNS -70 ps) | top flow, detailed placement |
| slice cells | about 24,000, ceiling 48,000 | 18,076 synthesized, 22,832 routed | slice sign-off |
| top cells of its own | about 15,000, ceiling 30,000 | 23,291 synthesized, 28,129 placed | top flow |
| slice utilization | 52% | 53.6% routed | slice sign-off |
| SLVT share | at most 28% per level | slice 6.8%, top 6.5% (placed) | own Vt check |
| die | rectangle 5:4 | 341.226 x 272.970 um | top floorplan |
| channels between slices | at most 12 um | 9.94 to 10.37 um | floorplan check |
| integrator lanes | 1 to 2 | 1, from the cell counts | plan, Cell count and lane count |

Closed: the testbench passes all eleven runs on the RTL at both levels; the
slice is routed to GDS and passes every layout and timing check of sign-off;
the top places within the placement bar; the protocol models pass.

Open, each listed in `signoff/pending`: the top's clock tree, scan stitching,
routing, GDS and its whole sign-off; flat skew and flat timing over both
levels; power and IR drop at both levels; gate-level runs of the slice's
bench, which stop on an assertion of the top's RTL at time 0 from one random
start; and the mutant bar of the top. Nothing is signed off.

## Use

The test command of CI is

    make ci

It runs the sign-off command's lock, design, bench and mutants checks at both
levels and the four-state check of the top's RTL, places the slice and gates
it at global placement (constraints, macros, supplies), proves that netlist
equal to the RTL, holds it to the floorplan targets, and runs the early
sign-off of both levels. `make layout` takes the slice to GDS and its views and
the top through placement; `make checks` runs the project's own checks on the
finished slice; `make model` checks the two protocol models (outside CI; it
needs the Debian package `rumur`).

The project needs the machine's sign-off command `signoff`,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Yosys, and
the four tools listed in `tools/README.rst`. Build output goes to `build/`.
