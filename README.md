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

Both levels are signed off by one `make signoff` from a clean checkout of
commit f86d96e (record make-signoff-02): SIGNOFF PASS for the slice in run
asb_slice-12 and for the top in run asb_top-11, in both modes at the slow,
typical and fast corners, with the die-area goals of the locked limits, and
every project check passes on the same layouts. The figures below come from
that run, except where a row names another, and are recorded in
`runs/signoff.csv`; `runs/excerpts/` holds short
excerpts of both sign-off reports. The RTL is frozen at commit e53c1e8 (plan,
section RTL freeze), with one assertion corrected since.

| target | limit | measured | source |
|---|---|---|---|
| update of 512 atoms | at most 600 cycles | 545 | bench run `workload` |
| force rate, one class per port | at least 3,000 flits per 1,000 cycles | 3,000 | bench run `workload` |
| force rate, one class on all ports | none | 2,526 | bench run `workload` |
| slice setup slack, func, SS / TT / FF | at least 0 | +22.2 / +154.7 / +208.6 ps | slice sign-off, asb_slice-12 |
| slice hold slack, func, SS / TT / FF | at least 0 | +28.9 / +16.5 / +9.4 ps | slice sign-off, asb_slice-12 |
| slice IR drop | at most 0.5% | 0.475% | slice sign-off, asb_slice-12 |
| slice DRC, router violations, LVS | none | 0, 0, clean | slice sign-off, asb_slice-12 |
| slice die area | at most 13,783 um2 | 13,783 um2 (74.304 x 185.49 um) | slice sign-off, asb_slice-12 |
| slice utilization | 52% (plus or minus 2) | 51.8% | slice sign-off, asb_slice-12 |
| slice cells | about 24,000, ceiling 48,000 | 18,076 synthesized, 22,480 placed | slice sign-off, asb_slice-12 |
| slice power (workload) | none | 68.1 mW (estimate) | slice sign-off, asb_slice-12 |
| coverage, lines and branches | at least 90% | slice 100% and 100%, top 100% and 99.75% | sign-off coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | slice 29 and 19, top 30 and 16 | sign-off mutants |
| top setup slack, func, SS / TT / FF | at least 0 | +73.6 / +200.6 / +236.4 ps | top sign-off, asb_top-11 |
| top hold slack, func, SS / TT / FF | at least 0 | +30.4 / +21.2 / +13.3 ps | top sign-off, asb_top-11 |
| top IR drop, fed from the assumed bumps | at most 2.5% | 1.04% (7.27 mV) | top sign-off, asb_top-11 |
| top DRC, router violations, LVS | none | 0, 0, clean | top sign-off, asb_top-11 |
| top die area | at most 97,051 um2 | 97,050 um2 (348.300 x 278.640 um) | top sign-off, asb_top-11 |
| top cells of its own | about 15,000, ceiling 30,000 | 23,441 synthesized, 33,928 placed | top sign-off, asb_top-11 |
| power of the block (workload) | none | 294.4 mW in sign-off's figure, about 215 mW without its memory allowances (estimate) | top sign-off, asb_top-11; plan, Power by group of cells |
| core-domain skew over both levels | at most 100 ps | 56.8 ps (SS), 34.8 ps (FF) | own flat skew script |
| flat timing over both levels | setup and hold met, both modes and corners | worst setup +22.2 ps (func, SS), worst hold +9.4 ps (func, FF) | own flat timing script |
| SLVT share | at most 28% per level | slice 4.8%, top 6.4%, every flop and clock cell LVT | own Vt script |
| scan chains | every chain shifts | 2 in each slice, 11 at the top | own scan shift script |
| control outputs after reset | none unknown | none, RTL and final netlists | own four-state check |
| channels between slices | at most 12 um | 9.94 to 10.37 um | floorplan check, asb_top-08 (floorplan unchanged since) |
| M7 tracks | every third kept free | 1,814 of 5,442 left out and blocked, none used | floorplan check, asb_top-08 (floorplan unchanged since) |
| integrator lanes | 1 to 2 | 1, from the cell counts | plan, Cell count and lane count |

Closed: both levels are signed off from one clean `make signoff` (SIGNOFF
PASS, runs asb_slice-12 and asb_top-11) and every project check passes on
those layouts (four-state runs, scan shift through all eleven chains, Vt
share, flat skew and flat timing over both levels, floorplan targets);
`signoff/pending` is empty. The flat hold miss of the earlier rebuild at the
migration inputs is fixed at its cause, the reference of the top's port
budgets (plan, Reference of the top's port budgets), and the top's global
route fell from 16,225 to 1,230 tracks over capacity (record asb_top-10).

Open: Rev B's whole sign-off and release 1.0. Rev B's ECO
(`flow/asb_top_revb/eco.tcl`, run by `make layout-revb` on Rev A's final top)
now rebuilds the migration input register on the ungated leaves beside the
input staging (plan, section Rev B, Input register; record asb_top_revb-03).
On its layout, sign-off's slack, clocks, electrical, frozen, routing and
equiv checks pass (a partial run, not a sign-off: setup +1.7 ps, hold
+10.2 ps, port skew 24.5 ps, clock slew 58.3 ps at TT), the disturbance check gives 2.49% (3,083 added and 3
moved), and the clock network matches Rev A's cell for cell. The figures of
the whole run come with the release record.
The figures of
the memories (power, IR drop and the paths through them) rest on their
typical views and are estimates. The top's DRC runs on the sign-off command's
sample of 196 of 980 windows. Global routing of the top still ends about
1,230 tracks over its adjusted capacity near the mouth of the middle channel,
which detailed routing clears. The six mutants that survive (two in the
slice, four at the top) are argued equivalent in record mutants-01, not
proven by a tool.

![congestion](doc/images/asb_top_congestion.png)

Global routing's congestion over the top (yellow one track over the adjusted
capacity, red ten or more), drawn by `make pictures` from the last layout.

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
