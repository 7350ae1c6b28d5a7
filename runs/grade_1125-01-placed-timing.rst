grade_1125 01: paths under 52 ps, and placed timing at 888 ps
=============================================================

This record lists the released paths that the 1.125 GHz grade puts at risk,
and reads the grade's first placements of both levels by group of paths,
with the fix chosen for each group. Every figure is setup slack in func at
the slow corner, with 5% on-chip variation, the setup uncertainty of the
grade (26.7 ps) or of the release (28.3 ps), scan flops and the RTL's clock
gates in the netlist. The lists are written by ``scripts/slack_list.tcl``
(``make slack-list-LEVEL``) and sorted into groups by
``scripts/slack_groups.py``; the lists themselves stand in
``runs/grade_1125/``.

Released paths under 52 ps
--------------------------

At 888 ps every path of Rev B loses 53 ps of period less 1.6 ps of
uncertainty, and a port path its whole share, since the outside delays are
held in ps (ASB design plan, section Speed grade 1.125 GHz). Before the
first placement, every path of Rev B's and of the released slice's sign-off
with less than 52 ps of slack was listed. The lists were timed on the
release's final databases with sign-off's SS parasitics of the release run
(record make-signoff-05) and the released constraints
(``asb_top_revb_signoff_under_52ps.tsv``,
``asb_slice_signoff_under_52ps.tsv``).

.. list-table::
   :header-rows: 1

   * - level, group
     - endpoints
     - worst at release
     - worst path
   * - Rev B top, force return ports
     - 58
     - +3.2 ps
     - ``frc2_valid`` to the clock gate of ``g_port[2].u_voq.u_port_entry``
   * - Rev B top, migration ports
     - 131
     - +3.8 ps
     - ``mig_out_ready`` to ``u_mig_out_stage.out_data[244]``
   * - Rev B top, position export ports
     - 25
     - +13.5 ps
     - ``pos_ready`` to the clock gate of ``u_merge.u_port_word``
   * - slice, memory writes
     - 34
     - +22.2 ps
     - ``g_class[2].u_accum.take_older`` to the ``u_rf_ze`` write data
   * - slice, multiplier lane
     - 31
     - +26.3 ps
     - ``g_class[1].u_accum.recent_sum[33]`` to the lane's ``force_q[46]``
   * - slice, integrator control
     - 6
     - +31.8 ps
     - ``u_integ.due[1]`` to an energy total
   * - slice, force lane ports
     - 11
     - +34.5 ps
     - ``acc_sel[0]`` to ``u_ingress.g_class[0].force_q[34]``
   * - slice, export port
     - 2
     - +38.6 ps
     - ``px_ready`` to ``u_export.count[2]``
   * - slice, reset port
     - 1
     - +50.7 ps
     - ``rst_n`` to the read clock gate of ``g_class[0].u_accum``

All of Rev B's listed paths are port paths, and none of its own logic had
less than 52 ps. No register file read path of the slice was under 52 ps:
the slice's memory paths at risk are the write side.

The grade's slice, first placement
----------------------------------

The slice was synthesized against the grade's constraints and placed with
the released slice's flow, unchanged (detailed placement, ideal clocks,
wires estimated from the placement). 40 endpoints stood under 52 ps, none
below zero (``asb_slice_1125_placed_under_52ps.tsv``).

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - worst placed
     - listed release paths, worst placed
     - fix chosen
   * - ports: export (``px_ready``)
     - 2
     - +26.1 ps
     - +35.4 ps
     - sizing and buffering by the repair after the tree; the port's 444 ps
       outside leaves the slice 417 ps, and the path is a count compare
   * - memory writes (accumulate loop into ``u_rf_ze``)
     - 12
     - +33.0 ps
     - +33.0 ps
     - LVT to SLVT swaps and sizing by the repair after the tree; the write
       pins' setup does not scale, but the path behind them is logic alone
   * - multiplier lane
     - 22
     - +33.5 ps
     - +33.5 ps
     - swaps and sizing, as above
   * - integrator control (energy totals)
     - 4
     - +43.2 ps
     - +48.2 ps
     - none beyond the repair
   * - register file reads
     - 0
     - above +52 ps
     - none listed
     - none: the read paths kept their margin, so clock latency at the
       memories was not needed

The utilization was 50.7% at placement (floorplan check, at most 55%). Every
group had slack at placement, so the grade's slice keeps the released flow:
the repair after the tree may use SLVT for any cell but flip-flops, clock
gates and clock cells, which the dont-use list keeps LVT, and it closed the
slice (section Results). No RTL change was needed.

The grade's top, first placements
---------------------------------

The top was placed with the grade slice's routed views, the grade's
constraints, Rev B's pins from the pin table, and the migration unit split
between the halves of the north spine (ASB design plan, section Floorplan of
the grade).

The first placement put the migration pins on the east edge. The grade's
settings named their own pin and placement scripts through a folder variable
that was read after the released settings had been included, so it pointed
at the released folder and the released scripts ran. The variable is now set
before the include, and the floorplan check of the grade, which holds the
migration pins to the north edge, failed on that placement (1,036 pins off
their side) and passed on the next.

The second placement (``asb_top_1125_placed_under_52ps.tsv``) had 757
endpoints under 52 ps, most of them below zero, since the top's flow repairs
timing only after the tree.

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - worst placed
     - cause, and the fix chosen
   * - migration unit
     - 329
     - -167.2 ps
     - the unit's reset synchronizer fans out to the free-slot candidates,
       and its long paths cross the north spine before any buffer: buffering
       and sizing by the repair after the tree
   * - register block
     - 8
     - -92.3 ps
     - the migration counters' copies (``left_total``): buffering and sizing
   * - crossbar
     - 12
     - -69.3 ps
     - ``slice_after_last`` from the queues' head flags: sizing and swaps
   * - ports: position export
     - 18
     - -66.7 ps
     - the port reset's forcing of ``pos_valid`` and the export data:
       buffering at the pins
   * - force queues
     - 96
     - -57.6 ps
     - ``frc_ready`` from the heads of the other queues: sizing and swaps
   * - ports: migration
     - 4
     - -26.7 ps
     - ``mig_in_valid`` to ``mig_in_ready``: the port side of the unit stands
       under the pins, so buffering and sizing serve
   * - staging memories
     - 276
     - -21.0 ps
     - the input staging's read data into the free-slot map: swaps and
       sizing, with the staging's read data used as the head register as
       released
   * - step scheduler, step control ports, reset synchronizers, force return
       ports
     - 14
     - +12.1 ps and above
     - none beyond the repair

The listed Rev B paths got this slack at that placement: force return ports
+42.4 ps at worst (58 paths), migration ports +77.7 ps (131), position export
ports -31.4 ps (25), every one of them on the list of that placement. The
migration ports gained most, because the port registers and Rev B's output
stage now stand under their pins, where the ECO could not put them.

After the tree and its repair, the top at global route had a worst setup
slack of -82.0 ps and a total of -110.9 ps, all of it on the energy totals
(``u_slice2/energy_sum[42]`` to ``u_regs.g_energy[1].u_energy.q[40]``). That
path is the five-cycle multicycle of the register block, whose adder
synthesis built as a ripple of 40 RVT full adders: 4,238 ps of logic from the
slice pin against 4,440 ps. The repair after detailed routing closed it
with swaps and sizing (section Results), so it took no RTL change either.

Placed timing within 5% of the period before routing
----------------------------------------------------

The aim was placed timing within about 5% of the period (44 ps) before
routing starts. The slice met it at placement (+26.1 ps). The top did not at
placement (-167.2 ps), since its repair runs after the tree; before detailed
routing, at global route, its worst was -82.0 ps (9.2% of the period) on the
multicycle energy totals alone, and every single-cycle path had met. The
global route left no gcell edge short of tracks (1,409 tracks over the
adjusted capacity on 1,300 edges, where the released top had 1,230 on
1,211). We started detailed routing there, because the one failing group was
a single ripple adder under a five-cycle bound, which Vt swaps along the
chain can shorten, and everything else had met.
