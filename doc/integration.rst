======================
ASB integration notes
======================

The ASB is hardened as one block and placed once per geometry tile, twelve
times on the node ASIC. These notes say what the block assumes of the chip
and what the chip must guarantee to it. The ports and registers are specified
in the ASB interface, and the design is described in the ASB design plan.

Update time
===========

A full update of 512 atoms takes at least 512 cycles, because the position
export carries one word per cycle. This bound holds whatever the number of
integrator lanes. Two lanes would integrate the atoms in about 256 cycles,
but the words would still leave one per cycle and the update would hardly
shorten. The ASB design plan (section Sizes and margins) budgets 576 of the
600 cycles allowed from step start to step done, with either lane count. The
lane count is set by the cell count.

If the chip ever needs a shorter update, the lever is a wider export port
(two words per cycle), not more integrator lanes. A ``pos_ready`` held low
lengthens the update by the same number of cycles.

Ports and budgets
=================

Each budget is the share of the clock period left to the outside, for both
directions of its interface. It counts from the mean clock arrival at the
port registers of the block.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - Rev A
     - Rev B
   * - force return, ``frc0_`` to ``frc2_``
     - west
     - 40% of 941 ps
     - 52%
   * - position export, ``pos_``
     - west
     - 40%
     - 50%
   * - migration in and out, ``mig_in_``, ``mig_out_``
     - east (Rev A), north (Rev B)
     - 45%
     - 45%
   * - step control, ``step_``
     - south
     - 35%
     - 35%
   * - AHB-Lite, ``ahb_``
     - south
     - 45% of 2.5 ns
     - 45% of 2.5 ns

Pins
====

Each interface has a fixed edge, stretch and layer. Within its stretch the
pin placer sets the order of the Rev A pins, and that order, as placed, is
handed over with each revision together with its GDS, LEF, Liberty, netlist,
SPEF and SDC.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - stretch
     - layers
   * - west
     - ``frc0_`` to ``frc2_``, ``pos_``
     - the south spine, about 40 um from the south-west corner
     - M4 and M6
   * - east (Rev A)
     - ``mig_in_``, ``mig_out_``
     - the north spine, about 50 um from the north-east corner
     - M4 and M6
   * - north (Rev B)
     - ``mig_in_``, ``mig_out_``
     - west half, ending at the west side of the staging macros (one macro
       width, about 33 um, west of the centre line)
     - M5
   * - south
     - ``core_clk``
     - on the centre line
     - M5
   * - south
     - ``ahb_``, ``step_``, ``fab_clk``, ``core_rst_n``, ``fab_rst_n``,
       ``scan_en``, ``test_mode``
     - within 60 um of the centre line
     - M5
   * - south
     - ``scan_in``, ``scan_out``
     - anywhere
     - M5

The Rev B migration pins run from west to east in this order, with the data
in ascending bit order: ``mig_in_valid``, ``mig_in_ready``,
``mig_in_credit``, ``mig_in_data``, then ``mig_out_valid``,
``mig_out_ready``, ``mig_out_credit``, ``mig_out_data``.

Rev B
=====

Rev B takes the tighter force and export budgets and the migration bus on the
north edge. It is an ECO on the Rev A database, with the clock tree, the SRAM
placement and the slice outlines frozen and at most 3% of the placed cells
added or moved.

* The force and export ports are registered next to their pins in Rev A. The
  pin-to-register paths then have 424 ps (force) and 442 ps (export) in Rev B
  over a short wire, and close by sizing and buffering.
* Each direction of the moved migration bus gets one two-entry valid/ready
  buffer near the new pins, about 1,030 flops in all. The north spine keeps
  room for them in its west half, with clock leaves nearby. Plain retiming
  flops would not do, because a valid/ready port loses or repeats transfers
  when its ready is delayed by a cycle.
* The stages lengthen the credit loop of each direction by two cycles, which
  64 credits absorb without any loss of rate. The credit rules do not
  change.

Migration credits
=================

The credits are local to the link between the ASB and its adjoining
migration router, not end to end. After a core reset the router holds 64
credits for our input staging, and every record or marker that it sends us
spends one. ``mig_in_credit`` returns one per pulse, when a record is inserted,
when a marker is counted, or when software drops a record. In the other
direction the ASB holds 64 credits for the router and spends one per record or
marker, so the router must have room for 64 records from us.

Many neighbours can send to one tile, and the router merges them onto our
link. It copies each of our end-of-step markers to every neighbour that we
send to. MARKERS_EXPECTED must be set to the number of neighbours that send to
this tile. The details are in the ASB interface, section Migration ports.

What the chip must guarantee
============================

* Every force flit of step n has been taken before the step start of n, or
  in the same cycle.
* A force flit for a slot in step n + 1 is sent only after the position word
  of that slot from update n has been taken. Forces are computed from those
  positions, and a flit of a due class that comes earlier is counted as a
  protocol error.
* No force flit carries class 3.
* The router keeps to the credits, keeps the order of the records and marker
  of each neighbour, and copies our markers as above.
* Atoms are first loaded through ``mig_in`` with INIT set.
* Software writes the dt/m table, POS_SHIFT and the home box between step
  done and the next step start, and sets MARKERS_EXPECTED before the first
  step.

``pos_ready`` may be low at any time. The force ports stay open during the
update, and the pair pipelines may hold ``pos_ready`` low until their force
output has been taken. This cannot deadlock, provided that every flit of a
step has been sent before its step start. The drain before an update waits
for an insert that has already begun, and that insert can wait on
``pos_ready`` (ASB interface, section Step control). A pair pipeline that
held ``pos_ready`` low until the force ports opened again would then wait on
the drain, which waits on it.

Clocks and resets
=================

``core_clk`` runs at 1.0625 GHz (941 ps) and ``fab_clk`` at 400 MHz. They are
asynchronous to each other, and the block assumes no phase relation. In scan
shift both run at 100 MHz with ``scan_en`` and ``test_mode`` high. In
functional use both are low.

The timing views of the block give the insertion delay from the ``core_clk``
pin to the port registers, and the chip balances its clock to that delay. The
core-domain skew of 100 ps is met inside the block.

``core_rst_n`` and ``fab_rst_n`` are active low and may be asserted at any
time, each alone, without a clock. Their release is synchronized inside the
block and needs the clock of its domain running. After a core reset the block
clears its force sums for at most 140 core cycles, during which the force,
migration and step ports are not ready. The chip should wait for a ready
rather than count cycles.

Power and routing
=================

The IR drop limit of 3% per rail is shared as 0.5% inside the slices and 2.5%
at the top level. Our analysis assumes the following bump map, and its result
holds only for it.

* Bump pads 16 um wide on M9, on both rails.
* The pads of one rail at most 50 um apart, over the whole die.

The block draws about 120 mW in all, of which 80 mW is the 42 SRAM macros
(an estimate until the power from the workload's activity is in).

The block routes signals on M1 to M7 and uses M8 and M9 for power over the
whole die. It keeps every third M7 track free for the chip's tile network.
The M7 tracks lie at x = 0.016 + 0.064i um from the west edge of the die, and
the free ones are those with i = 3k + 2, at x = 0.144 + 0.192k um.
