asb_top 05: scan chains, clock tree, routing and the first whole sign-off
=========================================================================

The top was taken from synthesis to GDS for the first time, against the
views of the routed slice of record 07 (trial outline), and judged by a whole
sign-off run. Four faults came to light, and each has a fix in a later run.

Scan chains and clock tree
--------------------------

After the first global placement the top's own 10,439 scan flops were
stitched by clock domain: chains 8 and 9 on ``core_clk`` (5,172 flops each,
the western and eastern halves) and chain 10 on ``fab_clk`` (95 flops), with
each synchronizer's second stage straight behind its first. The slices'
chains reach scan ports 0 to 7 through the RTL. The tree put 934 buffers on
``core_clk`` and balanced the top's registers against the slices' insertion
delay from their views; the staging macros were hung on the register tree
afterwards, within 11 ps of the registers' mean arrival (438.8 ps, slow
corner). Repair after the tree ended at +34.3 ps of setup and +10.0 ps of
hold, with 1,228 hold buffers.

Pin access
----------

Global routing stopped at once::

   [ERROR DRT-0073] No access point for u_slice0/acc_hold[0] (asb_slice). 3276 pins have none

The slice's abstract blocked every layer over the whole outline and 23 nm
beyond it, pins included. The pins' layer now takes the slice's real shapes
in a strip along each edge with pins, without the pins (``abstract_pins.py``),
and all 3,276 pins found access points.

Routing and timing
------------------

Global routing left 9,114 tracks over the adjusted capacity on 7,858 gcell
edges, all with free tracks, hottest (117%) in the south spine east of
slice 1's pins. Hold repair added 4,706 buffers there, about 900 of them on
the word registers of the export merge, whose gated branches stand 37 ps
apart. Detailed routing still converged to 0 violations in five passes.

The flow's final report then read -63.6 ps of setup at the slow corner, from
the migration port's reset synchronizer to ``mig_in_credit``: hold repair at
global route had put ten buffers on that net, for a 14 ps hold miss at the
fast corner, and the extracted wires made them too slow. A repair of setup
and hold on the extracted, routed design (``routed_repair.tcl``, a hook after
detailed routing) ended at -3.0 ps and +10.1 ps in the flow's report.

Sign-off
--------

The run was stopped in the design rule check, after 26 checks. Setup passed
at every corner. Besides rows of the pending list that no longer fail, it
found::

   OPEN  structure  43 unread inputs not listed under [[allow]]
   OPEN  crossings  2216 crossings with no [[crossing]] entry
   OPEN  electrical port_buffers: 4 ports meet logic with no buffer or pad between: mig_in_data[184], ...
   OPEN  slack      hold/func/SS: -0.009334 ns, mig_in_data[205] to u_mig.u_in_held.q[205]$_DFF_P_/D
   OPEN  routing    rules/Lef58EolKeepOut/M5: 5652 ... _10478_ and inst:u_slice0 at 24.576 40.044 um

The unread inputs (undecoded AHB-Lite fields and the flit's reserved bits)
and the crossings (synchronized request and acknowledge with held data,
synchronized resets, static scan inputs) are now listed with their reasons.
The four ports had lost their input buffers in an earlier repair, which also
caused the hold misses: the routed repair now buffers such ports again first.
The end-of-line markers came from the abstract, which ended each pin beside
the blocked wire of the next one; the strip above the pins is now open, and
the router's checker on this DEF finds no marker along slice 0's south edge
(1,259 before).

Bench, coverage, gate-level runs, equivalence with the RTL and the synthesis
netlist, crossings apart from the listing, power and IR drop (fed over all M9
pins) passed. Not run: design rules, mutants, the record.
