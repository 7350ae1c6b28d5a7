asb_top_revb 06: the ECO's own timing, the idle clock gate and the checks
==========================================================================

These runs took Rev B through its ECO again on Rev A's routed top, rebuilt
on 8 flow threads from commit 276f077 (the same layouts as release 1.0).
The ECO of commit 4bf59ed changes three things: the timer's parasitics, the
enable of the old input register's clock gate, and the scan chain walker.
Run asb_top_revb-06 is a partial sign-off of the new layout (lock, slack,
clocks, electrical, frozen, power and routing, all passed), and run
asb_top_revb-07 the whole sign-off that recorded Rev B's figures in
runs/signoff.csv.

The ECO's timing
----------------

The ECO chose its repairs on a timer that disagreed with a fresh session on
the saved database, by 46 ps on ``mig_in_ready`` in record asb_top_revb-03.
The router's log named the cause. Its extraction reaches the timer only with
``-for_timing`` ("Timing and power see no wires until write_spef and
read_spef bring them"), so the extraction at the start of the ECO left the
timer with no wires at all when the budgets were first read. After routing,
the routed repair leaves the timer on its own working parasitics, which
price only the nets near the worst slack exactly, and the extraction that
followed did not replace them. The budgets also still counted from a
reference register chosen on global routes, with the lead of input hold.
A third fault sat in the middle of the ECO: the budgets' script ends with
``estimate_parasitics -placement``, so the repairs that were meant to run on
global routes ran on placement estimates, which see the long wires of the
migration controls short.

The ECO now extracts with ``-for_timing`` at its start and after routing,
estimates on global routes again after the budgets' script, and after the
routed repair reads the constraints again without the lead, as sign-off
does, before its last repairs and its last report. A fresh session
(``flow/asb_top_revb/fresh_timing.tcl``: the routed database, the same
extraction, then the constraints) writes the same summary, and
``make revb-checks`` fails if any figure lies more than 2 ps apart.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - release 1.0, ECO's last report
     - release 1.0, fresh session
     - this ECO's last report
     - fresh session
   * - worst setup
     - -17.54
     - -25.20 (``frc2_data[17]``)
     - +0.64
     - +0.58 (``mig_out_ready``)
   * - worst hold
     - +10.80
     - +10.85
     - +13.34
     - +13.34
   * - setup through ``mig_in_ready``
     -
     - +135.62
     - +112.02
     - +111.56
   * - setup through ``frc2_data[17]``
     -
     - -25.20
     - +101.66
     - +101.16
   * - setup through ``pos_valid``
     -
     - +54.36
     - +73.68
     - +72.61

The largest gap left is 1.07 ps (``pos_valid``), out of 18 figures. The
release 1.0 columns come from its log (the ECO's last ``report_worst_slack``)
and from the fresh session on its database; its ECO did not yet write the
per-port summary. Sign-off's own extraction reads the same layouts
differently: release 1.0 passed at +1.7 ps where the router's extraction
reads -25.2 ps, and this layout passes at +3.3 ps where it reads +0.58 ps.

The old input register's clock gate
-----------------------------------

Rev A's gate of the input register (``u_mig.u_in_held.u_gate.u_icg``) and
its ten leaf buffers stay under the frozen tree and clock nothing in Rev B.
Its enable (net ``_13632_``) was driven by ``_26848_``, an OR2 of the load
term (a transfer on ``mig_in``) and the reset, so the gate opened on every
transfer of the workload and through every reset. Its test enable is
``scan_en``. The ECO now removes the OR2 and drives the same net from a
tie-low cell (``u_mig.u_in_held.gate_off``) at its place. The gate, its
pins and the tree's cells and nets are untouched, and the frozen and clock
network checks pass. Both inputs of the OR2 have other loads, so no other
cell goes.

Power of the gate, its leaves and the enable's driver in the sign-off power
analysis (typical corner, workload), from ``scripts/idle_gate_power.py`` on
the instance table of the power check:

.. list-table::
   :header-rows: 1

   * - cells
     - release 1.0 layout (uW)
     - this ECO (uW)
   * - the gate
     - 0.646
     - 0.472
   * - the ten leaves and the root buffer
     - 4.549
     - 0.069 (leakage only)
   * - the enable's driver
     - 0.306 (OR2)
     - 0.000 (tie cell)
   * - total
     - 5.501
     - 0.541

The release 1.0 figure comes from the sign-off command's power check run on
that layout alone (``--only power``), and the new one from run
asb_top_revb-06. The block's power moves by 5 uW of 295.6 mW, so sign-off's
total does not show it.

Disturbance, counted again
--------------------------

The disturbance script counted a fill cell that changed between filler and
decap at the same place as a resized logic cell. It now keeps such a swap
with the physical cells and lists every moved and resized logic cell with
its masters and place. On release 1.0's layout it gives 3,083 added and 3
moved logic cells (2.49%, as before), 10 resized logic cells, which are the
ten cells of missing paths that the ECO swapped to SLVT, and 1,413 fill and
decap cells of a new master at the same place, outside the bar (the old
script's 354 resized were the 10 and 344 of these). The new ECO's layout:

.. list-table::
   :header-rows: 1

   * - logic cells
     - release 1.0
     - this ECO
   * - added
     - 3,083
     - 3,468
   * - moved
     - 3
     - 10
   * - resized in place
     - 10
     - 0
   * - removed
     - 1,861
     - 1,855
   * - added and moved, of 123,848
     - 2.49%
     - 2.81%

The 385 more added cells are the repairs on global routes, which now see
the longer wires of the estimate. Both ECOs move the same cells, the masks
of the three migration controls with their buffers and inverters out to the
pins. In release 1.0 the repair on placement estimates then removed six of
them (the inverters ``rebuffer44971``, ``44972``, ``44975``, ``44976``
and ``44977`` and the NAND2 ``remap46189``), which the script counted as removed. The repair on global
routes keeps them, so they now count as moved. No routed path missed, so no
cell was swapped to SLVT.

Scan chains and the shared list
-------------------------------

The ECO's chain walker followed a chain from its ``scan_in`` port only up to
the first slice, because a slice's scan pins are no ``SI`` pins. It now
goes through a slice from its ``scan_in`` pin to the ``scan_out`` pin of the
same chain. Chain 8, which takes the output stage, passes through no slice,
so both walkers give its 1,828 flops and the 515 flops of the output stage
join it at the same place. The synthesis scripts of the levels and of the
ECO's stages each held their own copy of the list of cells that synthesis
leaves out. It now stands in one file that both read, and the slice's
synthesized netlist is byte-identical with it.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (asb_top_revb-05)
     - asb_top_revb-06
   * - setup, func, SS / TT / FF
     - +1.7 / +108.3 / +143.8 ps
     - +3.3 / +113.5 / +154.0 ps
   * - hold, func, SS / TT / FF
     - +24.6 / +16.1 / +10.2 ps
     - +28.5 / +21.2 / +13.3 ps
   * - port skew, clock slew at TT
     - 24.5 ps, 58.3 ps
     - 25.4 ps, 57.6 ps
   * - power (estimate)
     - 295.6 mW
     - 295.7 mW

Run asb_top_revb-07, a whole sign-off of the same layout with ``--record``,
gave SIGNOFF PASS with 30 checks and the figures above (placed cells 35,541,
cell area 6,386 um2, IR drop 1.04%, DRC 0 and LVS clean, mutants 30 of 30
and 16 of 20 with both benches, lines and branches 100% and 99.75%). It
wrote Rev B's 17 figures to runs/signoff.csv, which the ``record`` check of
later runs compares against.
