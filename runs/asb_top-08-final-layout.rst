asb_top 08: the top with the reset bypass cells, all LVT flops, and its whole sign-off
=======================================================================================

The top was laid out again from synthesis with the two fixes of record 07:
each reset synchronizer's scan bypass as a kit AND-OR cell, which synthesis
keeps, and the slice's list of barred cells applied in every stage. The die
is 348.300 x 278.640 um around the slices of record 09.

Layout
------

The tree put the top's registers between 106 and 414 ps of latency (the
clock gates included) and hung the staging macros on the register tree
within 22 ps of the registers' mean arrival (394.9 ps, slow corner). Global
routing left 7,787 tracks over the adjusted capacity on 7,140 gcell edges, all
with free tracks, fewer than in records 05 and 07 (9,114 and 12,657), and
detailed routing converged to no violation. The routed repair buffered
``test_mode`` again and ended at +4.8 ps of setup and +10.2 ps of hold on its
own extraction; the flow's final report read +2.4 ps and +10.2 ps.

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``scan_shift.py``)
     - pass: 11 chains, 36,299 flops, each slice's two chains through the
       top's ports and the top's chains 8, 9 (5,172 flops each) and 10 (95)
   * - Vt share (``vt_share.py``)
     - pass: SLVT 8.1% of 37,251 cells, every flop and clock cell LVT
   * - four-state run of the final netlists (``xcheck.sh``)
     - pass: no control output unknown after reset
   * - core-domain skew flat over both levels (``skew_flat.tcl``)
     - pass: 82.8 ps at the slow corner (369.2 to 439.1 ps of latency over
       36,238 registers), 35.6 ps at the fast one
   * - flat timing over both levels (``flat_timing.tcl``)
     - pass in both modes at both corners

Flat timing, with each slice's own netlist and parasitics under its
instance::

   func  slow setup worst     14.1 ps  from u_slice1/g_class[2].u_accum.take_older  to  u_slice1/g_class[2].u_accum.u_rf_ze.u_macro/wdata_in[30]
   func  slow hold  worst     27.8 ps  from frc0_data[71]  to  g_port[0].u_voq.u_port_entry.q[71]/D
   func  fast hold  worst     10.1 ps  from u_slice1/g_box[0].high[15]  to  u_slice1/g_box[2].low[9]/SI
   shift slow hold  worst     31.6 ps, shift fast hold worst 12.0 ps

The slowest path flat lies inside slice 1, with 8 ps less slack than the
slice alone reports (+22.3 ps). Flat timing takes the slice's clock from the
top's tree rather than from the ideal driver of the slice's own run; the
8 ps were not traced further.

Sign-off
--------

Sign-off ran on 8 cores with ``--record`` at commit 3bf6224, which only drops
four reset bounds that matched no path on this netlist (the first attempt,
at ff057ae, failed the exceptions check on them and was stopped). It took 64
minutes, most of them in the design rule check, and ended in SIGNOFF PASS: 29
checks passed, and frozen, antenna, rebuilt, faults and record had nothing
to judge. ``runs/excerpts/asb_top.txt`` holds the excerpt.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +30.2 / +186.3 / +265.9 ps
   * - hold slack, func, SS / TT / FF
     - +29.8 / +16.3 / +9.8 ps
   * - setup slack, shift, SS; hold, shift, FF
     - +8,214 ps, +9.8 ps
   * - clock latency (SS mean), clock skew (sign-off's figures)
     - 410.5 ps, 62.7 ps
   * - IR drop, fed from the assumed bumps (6,443 points)
     - 1.04% (7.27 mV), limit 2.5%
   * - power, workload, with each slice at its own run's 68.1 mW
     - 294.9 mW
   * - router violations, DRC, LVS
     - 0, 0 (134,904 markers in rules that stock blocks break too), clean
   * - cells of the top's own, synthesized and placed; cell area
     - 23,414 and 37,251; 6,345 um2
   * - coverage, lines and branches; mutants, all and control
     - 100% and 99.75%; 29 of 30 and 15 of 20

Sign-off notes that the staging macros' power and the paths through them
rest on their typical views and are estimates, that the slices are timed by
their views rather than flat (the project's flat timing covers that), and
that the DRC deck ran on 196 of the die's 980 windows.
