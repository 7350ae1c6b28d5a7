asb_slice 09: the frozen outline and the macros' own supply straps
==================================================================

The slice was laid out again from synthesis with the outline that the plan
derives at RTL freeze, 74.304 x 185.49 um (687 rows in place of 666), and
with M5 straps of the macros' own grid at a 2.7 um pitch over the register
files and SRAMs (record 08). Detailed routing now ends in a repair of setup
and hold on the extracted design. The netlist from synthesis is the same as
before, cell for cell.

Sign-off ran from a copy of the tree with the committed bench and the
assertion guard of record 08, on 4 cores, without ``--record``. Every check
passed but the three stale pending rows (``gatesim``, ``power``, ``ir``) and
the record, so the slice itself meets every limit.

.. list-table:: Figures, against record 08
   :header-rows: 1

   * - figure
     - record 08 (74.304 x 179.82 um)
     - this run (74.304 x 185.49 um)
   * - utilization (cells, taps, macros over the core)
     - 53.6%
     - 51.8%
   * - placed cells, cell area
     - 22,832, 3,974 um2
     - 22,478, 3,955 um2
   * - setup slack, func, SS / TT / FF
     - +27.6 / +159.5 / +216.2 ps
     - +22.3 / +151.2 / +206.1 ps
   * - hold slack, func, SS / TT / FF
     - +29.2 / +16.4 / +8.8 ps
     - +29.2 / +16.5 / +9.4 ps
   * - clock latency (SS mean), skew, slew
     - 242.1 ps, 26.9 ps, 33.3 ps
     - 261.1 ps, 18.8 ps, 30.9 ps
   * - IR drop (worst rail)
     - 0.656%
     - 0.476%
   * - power (workload)
     - 68.1 mW
     - 68.1 mW
   * - wire length, router violations, DRC markers
     - 192,344 um, 0, 0
     - 196,891 um, 0, 0

The routed repair found nothing to mend (+14.3 ps of setup and +10.1 ps of
hold on its own extraction, no pin over a limit). The flow's final report
read +14.1 ps of setup at the slow corner and +10.1 ps of hold at the fast
one; sign-off's extraction gives more setup slack.

Not run here: the project's scan shift and Vt share scripts on this database,
and a recorded run (``--record``).
