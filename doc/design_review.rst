==================
ASB design review
==================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each of them took one
kind of failure across the whole design: ordinary operation, limits and
errors and mode changes, or budgets. They worked concrete cases through the
plan step by step, recomputed its area, pin, timing and power budgets, and
reported only faults that they could show with a failing case. The plan was
then fixed. A second reading of the plan and the requirements, in which
nothing was run, found six more cases (S1 to S6). Running the testbench
against the RTL later showed three rules of the interface to be missing or
wrong (T1 to T3).

A fault is rated high when it gives wrong results, loses data or hangs the
block in normal operation, and medium when it misses a target, leaves a layout
that cannot close, or appears only in an unusual case. Runs named in the last
column are testbench runs, selected by their ``+test`` name.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Slice 0 exports slot 3 and then slot 9, because slots 4 to 8 are
       empty. The word held only x, y, z, a 28-bit ID and the type, so the
       pair pipelines could not tell which slot to send the forces back to.
     - high
     - The ID is 19 bits and the word carries the 9-bit slot.
     - ``migration``
   * - R2
     - At step 4 tile A flags atom X at cycle 220, and the record reaches tile
       B at cycle 230, after step start in B. Held back for the next update,
       X misses force phase 5 and stays a step behind. Step done in B also
       waited for an empty input staging, so B hung whenever a neighbour sent
       an atom late in the update.
     - high
     - Records are inserted and exported as they arrive. Each sender ends
       every step with an end-of-step marker, and step done waits for the
       expected number of markers instead of an empty staging.
     - ``migration``, migration model
   * - R3
     - The integrator is at slot 10 when an arriving record gets the free
       slot 100. The insert exports the atom, and at cycle 420 the integrator
       reaches slot 100 and exports it a second time.
     - medium
     - The update integrates only the slots fixed when the drain ends, and the
       record's STEP decides whether an insert before that point is
       integrated (S1).
     - ``migration``
   * - R4
     - The pair pipelines start on the forces of step n + 1 as soon as the
       positions appear. With the force ports closed until step done, a
       pipeline with a 16-flit output queue fills in 5 cycles, stops taking
       positions and drops ``pos_ready``. The export stalls and step done
       never comes.
     - high
     - The ports close only for the drain. The integrator reads and clears a
       due sum in one consume operation of the accumulate pipeline, so flits
       of the next step sum correctly during the update.
     - ``next_step``, ``flits``, accumulate pipeline model
   * - R5
     - Software writes the dt/m table while ``core_rst_n`` is held, and the
       bus hangs on ``ahb_hreadyout`` low. In mid-traffic the synchronous
       ready flops stay high for a cycle after the reset is asserted, and a
       flit is taken and lost.
     - high
     - Valid and ready outputs go low as soon as their reset is asserted. The
       core reset is synchronized into the fabric domain, and an access
       during it gets ERROR. The core side takes no access after its own
       reset until it has seen the slave's copy of that reset low, so an
       access that ends with ERROR is never performed, also after a reset
       shorter than a fabric cycle.
     - ``reset_core``, ``reset_fab``, ``reset_core_read``,
       ``reset_fab_after_core``, ``reset_core_short``
   * - R6
     - A bank behind a clock gate whose enable is low sees no clock edge
       during a synchronous reset, and the credit counter keeps a stale
       count. A reset during step 6 leaves class 2 sums in the register
       files, which the first update after the reset adds at weight 4.
     - medium
     - Clock gates open during reset. After a core reset the slices write
       zero into all register files, and the ports stay not ready until
       that ends.
     - ``reset_core``, four-state reset simulation
   * - R7
     - With two lanes the slices have all 512 words ready by cycle 290, but
       the export port takes one word per cycle, so the update stays near 550
       cycles.
     - medium
     - The plan states the export bound, the lane count is set by the cell
       count, and the integration notes report the bound.
     - ``workload`` (``update_cycles``)
   * - R8
     - All three ports carry bonded forces on an odd step. The three FIFO
       heads compete for the four bonded units, a losing head blocks its
       FIFO, and the steady rate is 2.27 flits per cycle.
     - high
     - A queue per slice at each port, and a match of up to three flits per
       cycle, at most one per unit.
     - ``workload`` (``flits_per_kcycle``,
       ``single_class_flits_per_kcycle``)
   * - R9
     - The 64x256 staging macro is 46.8 um tall with all its pins on M4 along
       that edge, and the north spine was 40 um. Turned on its side, its
       pins lie along the M4 tracks and cannot be reached.
     - medium
     - The north spine is 50 um and the macro stands upright (R0 or MY).
     - floorplan check in CI (macro orientation), first global route
   * - R10
     - The south spine carried 441 lane and select bits east and 264 export
       bits west at its west end, 705 in all, against about 820 usable M4
       and M6 tracks in 30 um, before the wiring of the west-end logic. The
       568 west pins on M4 alone used 91% of the edge.
     - medium
     - The south spine is 40 um (1,094 usable tracks), and the west pins use
       M4 and M6.
     - congestion map and overflow at the first global route of the top
   * - R11
     - At about 2 W/mm2 over the slices, a top grid fed at one point per bump
       drops 2.7% to 3.7% against a 2% share, while the slice needs only
       about 0.2% of its 1%.
     - medium
     - The limit is shared as 0.5% in the slice and 2.5% at the top, with
       each bump modelled as a 16 um pad on M9 and the pads of a rail at most
       50 um apart.
     - sign-off IR check at each level
   * - R12
     - 64 atoms leave from slots 112 to 127 on an all-due step. They are
       written into the single-port output staging from cycle 483 to 546 and
       read out from 547 to 610, and step done waited for it.
     - medium
     - A record bypasses the staging when it is empty and a credit is held,
       and step done does not wait for the output staging.
     - ``workload`` (step 4)

Second review
=============

The decisions below are now part of the ASB interface, section Migration
ports unless stated.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - decision
     - covered by
   * - S1
     - Tile A runs ahead. Its update 8 moves atom X out of its home box, and
       the record, holding the state after step 8, reaches tile B while B is
       still draining before its own update 8. B fixes the new slot with the
       others and integrates X a second time for step 8.
     - high
     - The record carries STEP and INIT. An atom with STEP = U is skipped by
       update U and integrated by update U + 1. INIT = 1 marks an initial
       load, which the next update integrates.
     - ``migration``, migration model
   * - S2
     - Each end-of-step marker spends a credit, but credits came back only
       for inserted records. After 64 steps the sender has no credit left and
       the link stops.
     - high
     - A marker spends one credit, and its credit returns when it is counted.
     - ``credits`` (markers over more than 64 steps), migration model
   * - S3
     - Software writes DTM3 while ``fab_rst_n`` is low. The slave, held in
       reset, shows ``ahb_hreadyout`` high and ``ahb_hresp`` low, so the
       master sees OKAY for a write that never happened.
     - medium
     - A minimal responder holds ``ahb_hreadyout`` high during the fabric
       reset and answers every transfer with ERROR (ASB interface, section
       AHB-Lite during a reset).
     - ``reset_fab``
   * - S4
     - Two neighbours each start with 64 credits for the 64 entries of the
       input staging of tile B. In one step both send 40 records, and 80
       records arrive for 64 entries.
     - high
     - The credits are local to the link with the adjoining migration router,
       which alone holds the credits for our input staging. The router copies
       our end-of-step markers to every neighbour that we send to.
     - migration model, ``credits``
   * - S5
     - A tile holds 512 atoms. On step 12 one atom leaves and a record from a
       neighbour arrives in the same update, before the slot is freed. The
       record finds no slot, sets the overflow flag, and the tile waits at
       step done for software, although a slot frees a few cycles later.
     - high
     - The record waits at the head of the staging and is retried whenever a
       slot frees. The overflow flag is set only if it still has no slot after
       the update has ended in all four slices.
     - ``overflow``
   * - S6
     - Rev B adds a flop stage to the moved ``mig_in`` valid and data and one
       to its ready. The input staging has a single port, so the inner ready
       drops for a cycle while a record is read for insertion. With ready
       high in cycles t - 1 and t and low in t + 1, the port shows the
       delayed ready and takes record X in t and Y in t + 1. X reaches the
       inner port in t + 1 and is not taken, and Y overwrites it in t + 2.
       The credit proved that an entry was free, not that the port was. The
       same happens on ``mig_out`` when the router lowers its ready.
     - medium
     - In the plan for Rev B, each added stage is a two-entry valid/ready
       buffer. After the Rev B review (B1) only ``mig_out`` takes one, and the
       input keeps the migration unit's own port register and registered
       ready, moved beside the input staging's write pins.
     - Test plan for Rev B: the ``migration`` and ``overflow`` runs on the
       ECO netlist, with the inner ready falling behind the added stages

Testbench against the RTL
=========================

The rules below are now part of the ASB interface, in the section that each
fix names.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The pair pipelines hold ``pos_ready`` low while records keep arriving,
       so the export queue of a slice fills and an insert into it waits for
       an entry. Step start is taken, and ``pos_ready`` rises 40 cycles
       later. The interface allowed the force ports to stay closed for at
       most 16 cycles, but the drain waits for the insert and they stay
       closed for 53.
     - medium
     - Specification. The 16-cycle bound holds only with no flit waiting
       inside and nothing else holding the drain. An insert begun by step
       start, which can wait on ``pos_ready``, and a marker of the last
       update that is not yet queued (T3) hold it longer (section Step
       control).
     - ``migration`` (an insert held at the fix by ``pos_ready``), the
       16-cycle bound in every run with no flit in the 20 cycles before step
       start; the marker case no check yet
   * - T2
     - During an update each port carries its own class, and the sender
       picks the slice of each flit at random. Whenever all the flits that a
       port holds are for the slice whose unit a consume has reserved, the
       port loses the cycle, and the three ports take about 2,600 flits per
       1,000 cycles. The interface promised 3,000 to any sender that spreads
       its flits over the four slices.
     - medium
     - Specification. 3,000 flits per 1,000 cycles is promised between
       updates, and during an update only when each port sends to the four
       slices in rotation. A random spread gives less, and one slice alone
       loses up to one cycle in four (section Force-return ports).
     - ``workload`` (``flits_per_kcycle`` between updates, the rotation and
       one slice alone during the update of step 4,
       ``single_class_flits_per_kcycle``); a random spread during an update
       no check yet
   * - T3
     - On an all-due step 131 atoms leave while the router returns no
       credit. 64 records go out, 64 fill the output staging, and the last
       three wait in front of it when the update ends. The interface did not
       say whether the marker of that step was dropped, held step done, or
       could be passed by records of the next step.
     - medium
     - Specification. The marker waits until every record of its step has
       found room, and is never dropped or passed. Step done does not wait
       for it, but the drain of the next step does (section Migration
       ports).
     - no check yet

Sign-off against the layout
===========================

Faults of the design that the first whole sign-off runs showed. Faults of the
flow alone are told in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - In the functional mode, with ``test_mode`` held at 0, the raw core
       reset reached 679 registers and clock-gate enables of the migration
       unit in the final netlist. Synthesis had folded each reset
       synchronizer's bypass mux into the logic behind it, with a redundant
       term that left the pin sensitizable.
     - medium
     - RTL. The bypass is one kit AND-OR cell that synthesis keeps.
     - sign-off crossings of the top (run asb_top-08)
   * - L2
     - The register files drew their whole current from one point of their
       M4 supply bars, 3.3 um from the nearest via to the core's M5 straps,
       and the slice dropped 0.65% against its 0.5% share.
     - medium
     - Layout. M5 straps of the macros' own grid at a 2.7 um pitch.
     - sign-off IR drop of the slice (run asb_slice-10)

Rev B review
============

The Rev B section of the plan was reviewed once, before the ECO script, by a
reviewer who had no part in it and was given only the requirements and the
plan. The reviewer worked the inner ready falling while a record is taken,
backpressure on ``mig_out_ready``, credits at zero across a stage, each reset
in mid-transfer and hold at the new pins, and recomputed the budgets, the pin
groups and the cell estimate. The handshake cases worked. The four faults
B1 to B4 were found, and the plan was changed before the script was run and
again after its first trials. B5 and B6 came from the ECO trials and sign-off
runs that followed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - With every Rev A cell locked, ``u_mig.u_in_held`` stays at the east
       end. A record from the new pins would cross the staging macros to it
       and back to the input staging's write pins, and the output stage takes
       a third crossing from ``u_mig.u_port``. Only M6 runs east to west over
       the macros (731 tracks), and the crossings would need about 1,020.
     - medium
     - No input stage, and the input register stands at the input staging's
       write pins, so that only the output stage's wires cross. With the
       register left in the east the detailed router stalled at over 20,000
       violations over the macros. How the register gets a clock there is B5.
     - ECO trials asb_top_revb-01, detailed routing
   * - B2
     - The added flops hang on frozen leaves that drive 5 to 9 sinks each in
       Rev A. At 80 new sinks a leaf, nothing in the plan bounded their slew,
       insertion delay or the skew against the flat limit.
     - medium
     - One stage only (515 flops), each bit placed around its leaf's buffer
       on the 25 ungated leaves near the mean arrival, with at most 35
       registers on a BUFx4 leaf and 66 on a BUFx8 leaf. Placed in rows
       instead, with up to 40 flops a leaf, sign-off read 162 ps of clock
       slew at TT against 60 ps; around the leaves, with the input register
       of B5 on the same leaves, 57.1 ps.
     - sign-off clocks of trial 7, the router's timing of trial 9 (record
       asb_top_revb-01); the clock network check
   * - B3
     - The estimate left out one inverter per bit, since the kit's flops have
       only an inverted output, and counted one hold cell a pin where Rev A
       used up to three. The total could exceed 3%.
     - medium
     - One stage, synthesized at 5 cells a bit (1,299 cells), and the ECO's
       own count of added and moved cells against 3% of Rev A's placed cells.
     - disturbance check
   * - B4
     - The gates that force ``mig_out_valid``, ``mig_in_ready`` and
       ``mig_in_credit`` low in a reset stay at the east edge, so
       ``mig_out_valid`` would run from the stage east to its gate and back,
       about 535 um, against the 489 ps inside part.
     - medium
     - The gates of all three move beside the new pins with their output
       buffers. Their registers and the port reset's synchronizer stay on
       their frozen leaves in the east, and repair buffers the wires.
     - sign-off timing of Rev B
   * - B5
     - Moved to the write pins, Rev A's input register stays on the gated
       leaves of its own clock gate at the east end, 80 to 150 um away. Its
       clock then arrives 74 to 86 ps after the mean of the port registers
       (limit 47 ps) with 248 ps of slew at TT (limit 60 ps), and its inputs
       take about 1,200 hold cells. No clock gate may be added in the west.
     - high
     - Rev B rebuilds the register on the free-running clock
       (``asb_mig_in_register``, a patch of the migration unit): a hold
       multiplexer takes a record on every transfer, and the record is held
       inverted so that a bit costs one flop and one cell. Its flops join the ungated leaves beside the
       staging's west face, Rev A's flops and write paths are removed, and
       the old gate and its leaves stay in place with nothing to clock.
     - sign-off clocks and slack of Rev B, the Rev B bench, equivalence
   * - B6
     - The ECO's repairs on global routes read a mean clock arrival taken
       before any wire was estimated, which made input hold look 20 ps worse,
       and then repaired every net of Rev A on an estimate 10% heavier than
       extraction. Trials 8 and 9 added 581 to 931 setup buffers and about
       1,200 hold cells, and missed the 3% bar.
     - medium
     - The budgets are read again once the wires are estimated, the repairs
       on global routes keep to the nets of the ECO and the logic in front
       of the migration controls, and one delay cell a bit goes on the input
       register's inputs and write pins. Rev A's own paths that detailed
       routing lengthens take SLVT cells of the same size after routing.
     - disturbance check, sign-off slack

Speed grade review
==================

The plan's section Speed grade 1.125 GHz and the grade's limits were
reviewed once, before any of the grade was built, by one reviewer with only
the requirements and the plan, hunting faults against the budgets. The plan
and the limits already carry each fix below. The IDs S1 to S5 of this table
belong to this review, apart from the S1 to S6 of the first.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The top's forecast came from Rev A's port budgets. Rev A's +73.6 ps
       at 941 ps was timed with force and export at 40%. A force input path
       with +100 ps in Rev A has 536 ps from pin to register there and
       398 ps in the grade, so it fails by about 37 ps, where the plan had
       promised +22 ps at the top.
     - medium
     - The forecast starts from Rev B's sign-off, where every path loses
       about 52 ps in the grade, and every Rev B path with less slack than
       that is listed with the slice's paths before the first placement.
     - record grade_1125-01 (the Rev B and released slice paths under 52 ps,
       by group, and the slack that each got in the grade), sign-off slack of
       ``asb_top_1125``
   * - S2
     - Port shares cut the chip's outside delay. The pair pipelines stay as
       far away as in Rev B. At 52% of 888 ps the chip's side of a force
       port gets 462 ps instead of 489 ps, so a chip-level path that used
       its 489 ps in Rev B misses by 27.5 ps while the block signs off
       (export 26.5 ps).
     - medium
     - The limits hold Rev B's outside delays in ps: force 55.2%, export
       53.0%, migration 47.7%, step control 37.1% of 888 ps, rounded up;
       AHB-Lite keeps 45% of 2.5 ns. The integration notes state them as the
       grade's assumption.
     - sign-off's sdc and slack checks of ``asb_top_1125``; the integration
       notes, section Speed grade 1.125 GHz
   * - S3
     - The outside driver and load stood only in the catch-all entry. The
       budget entries for ``frc*``, ``pos_*``, ``mig_*``, ``step_*`` and
       ``ahb_*`` named no driver or load, so 1,203 budgeted ports relied on
       the last entry ``*``. Under whole-entry binding the export outputs
       would be held to 0 fF instead of 5 fF.
     - low
     - Every budget entry of the grade's top limits names
       ``BUFx2_ASAP7_75t_L`` and 5 fF, and ``*`` stays last. The grade's
       constraints set the driver on every input and the load on every
       output.
     - sign-off's sdc and electrical checks of ``asb_top_1125``
   * - S4
     - The utilization target was dropped with nothing in its place. The
       outline is fixed and the grade adds cells, so each 100 um2 raises the
       slice's utilization by about 0.7 points; the 52% check would fail or
       be relaxed without a word.
     - low
     - The grade's floorplan check holds the slice at most 55% at the
       released outline, and the plan says why (section Utilization at the
       fixed outline).
     - the grade's floorplan check in ``make ci``, seen to fail on a placement
       with one component in five placed twice (56.3%)
   * - S5
     - The workload's activity came from the released clock. Run at 941 ps,
       the workload's toggle rates are 5.6% below the grade's; the slice's
       drop would read about 1.4% low, and a grid reported at 0.497% would
       really drop about 0.504% against 0.5%.
     - low
     - The grade's testbench runs and its power workload run with the core
       clock at 888 ps (``+period_ns=0.888``, which sign-off adds from the
       design's clock).
     - sign-off's bench, power and ir checks of both grade levels, with the
       workload's period named in record grade_1125-02
