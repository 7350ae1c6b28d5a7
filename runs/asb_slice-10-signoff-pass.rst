asb_slice 10: SIGNOFF PASS
==========================

The slice of record 09 (frozen outline, the macros' own straps) was judged
from the committed tree, with the bench that covers every reachable line and
the assertion guard, on 4 cores and with ``--record``. It ran for 22 minutes
and ended in SIGNOFF PASS: 27 checks passed, and frozen, antenna, rebuilt,
levels, goals and faults had nothing to judge. ``runs/signoff.csv`` holds its
figures.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +22.3 / +151.2 / +206.1 ps
   * - hold slack, func, SS / TT / FF
     - +29.2 / +16.5 / +9.4 ps
   * - setup slack, shift, SS; hold, shift, FF
     - +4,292 ps, +9.4 ps
   * - clock latency (SS mean), skew, port-register skew, slew
     - 261.1 ps, 18.8 ps, 10.3 ps, 30.9 ps
   * - IR drop, worst rail
     - 0.476% (3.33 mV), limit 0.5%
   * - power, workload
     - 68.1 mW
   * - utilization, placed cells, cell area
     - 51.8%, 22,478, 3,955 um2
   * - router violations, DRC, LVS
     - 0, 0 (15,488 markers in rules that stock blocks break too), clean
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants, all and control
     - 29 of 30, 16 of 20

Sign-off notes that the memories' power and the paths through them rest on
their typical views, so power, IR drop and those paths are estimates, and that
the DRC deck ran on 36 of the die's 152 windows (another --seed draws others).
