asb_slice 00: first placement at 941 ps
=======================================

The slice went from RTL through synthesis, the floorplan, scan flop swap,
global placement with chains stitched by location, and detailed placement,
with the 941 ps clock at the slow corner, 5% derates (10% on the macros) and
28.3 ps of setup uncertainty, on an ideal clock.

Synthesis gave 18,086 cells and 6,465 registers. The first outline of 72 x
172 um from the plan would have been over-full, so the outline was set from
the measured area to 74.304 x 179.82 um (1,376 sites by 666 rows, also a whole
number of M5 tracks): (3,770 + 56 + 3,130) / 0.52 = 13,377 um2 of core for
cells, taps and macros at 52%.

.. list-table:: After detailed placement
   :header-rows: 1

   * - figure
     - value
   * - placed standard cells
     - 20,509 (6,465 scan flops, 81 clock gates, 1,428 buffers)
   * - utilization
     - 52.1%
   * - setup WNS, TNS, slow corner
     - +46.5 ps, 0
   * - hold, fast corner, before the tree
     - -5.9 ps worst, all at the SRAMs' ``wd_in`` pins
   * - trial global route
     - 22.8% of tracks used (M3 32.6%, M2 10.1%); 896 overflowing tracks after
       the first pass and 0 after one more; tightest spot 90%, at the south
       pins near (57, 7) um
   * - SLVT share
     - 6.5%, every flop LVT

.. list-table:: Worst setup paths, slow corner
   :header-rows: 1

   * - slack (ps)
     - from, to
     - gates
   * - 46.5
     - ``u_integ...u_lane.dtm_q[2]`` to ``mul_low[27]`` (multiplier)
     - 24
   * - 48.5
     - ``g_class[0].u_accum.take_older`` to ``u_rf_ze`` write data (the
       accumulate loop)
     - 26
   * - 49.0
     - ``...u_lane.force_q[19]`` to ``mul_low[39]``
     - 17
   * - 49.4
     - ``u_integ.due[2]`` to ``g_energy[2].total[39]``
     - 30

The longest path from an input is ``px_ready`` to the export queue's count,
360 ps inside the slice, and the longest to an output 282 ps, which set the
slice's port budgets in the plan. The placed netlist was proved equal to the
RTL with scan held off.

Not checked here: the clock tree, routing and everything that depends on
them, which records 01 to 07 take up.
