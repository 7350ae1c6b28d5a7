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
handed over with each revision (section Hand-off views).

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

Rev B
=====

Rev B takes the tighter force and export budgets and the migration bus on the
north edge. It is an ECO on the Rev A database, with the clock tree, the SRAM
placement and the slice outlines frozen and at most 3% of the placed cells
added or moved.

* The force and export ports are registered next to their pins in Rev A. The
  pin-to-register paths then have 424 ps (force) and 442 ps (export) in Rev B
  over a short wire, and close by sizing and buffering.
* ``mig_out`` gets one two-entry valid/ready buffer near the new pins, so
  that ``mig_out_ready`` reaches only its registers. A plain retiming flop
  would not do, because a valid/ready port loses or repeats transfers when
  its ready is delayed by a cycle. The output adds one cycle of latency, and
  MIG_OUT_COUNT can lead the pins by the two records that the buffer holds.
* ``mig_in`` keeps a registered port with a registered ready. Its register
  is rebuilt at the input staging on the free-running clock, and takes a
  record on the same cycles as Rev A's, so the port behaves as before. The
  ASB design plan, section Rev B, says why. Rev A's clock gate of that
  register and its ten leaf buffers stay in the frozen tree and clock
  nothing. A tie-low cell holds the gate's enable off, so the gate opens
  only in scan shift.
* The output credits keep their rules: a record has spent its credit when
  it enters the buffer, and 64 credits cover the extra cycle without loss of
  rate.

Rev B's sign-off figures are in the README. The ASB design plan (section
Rev B, Results) names the run records of the ECO.

Speed grade 1.125 GHz
=====================

The 1.125 GHz grade (core clock 888 ps) is Rev B's function, ports, pin
sides and pin order, laid out anew. Its fabric clock stays at 2.5 ns. The
chip keeps Rev B's outside delay at each port in picoseconds, since the pair
pipelines and the neighbouring tiles stand as far away as in Rev B; the block
takes the whole cut of the period. These outside delays are the grade's
assumption of the chip, counted from the mean clock arrival at the block's
port registers, with a ``BUFx2_ASAP7_75t_L`` driving every input and 5 fF on
every output.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - outside delay, ps
     - share of the period
     - inside, ps
   * - force return, ``frc0_`` to ``frc2_``
     - west
     - 490.2
     - 55.2% of 888 ps
     - 397.8
   * - position export, ``pos_``
     - west
     - 470.6
     - 53.0%
     - 417.4
   * - migration in and out, ``mig_in_``, ``mig_out_``
     - north, west half, in Rev B's order
     - 423.6
     - 47.7%
     - 464.4
   * - step control, ``step_``
     - south
     - 329.4
     - 37.1%
     - 558.6
   * - AHB-Lite, ``ahb_``
     - south
     - 1,125
     - 45% of 2.5 ns
     - 1,375

A chip-level path that used Rev B's outside delay keeps it in the grade: each
outside delay is at least Rev B's (489.3, 470.5, 423.5 and 329.4 ps). The
grade's pins stand where Rev B's do, and its hand-off views are built as for
the released revisions (section Hand-off views). The ASB design plan (section
Speed grade 1.125 GHz) gives the budgets inside the block.

Migration credits
=================

The credits are local to the link between the ASB and its adjoining
migration router, not end to end. After a core reset the router holds 64
credits for our input staging, and every record or marker that it sends us
spends one. ``mig_in_credit`` returns one per pulse, when a record is inserted,
when a marker is taken, or when software drops a record. In the other
direction the ASB holds 64 credits for the router and spends one per record or
marker, so the router must have room for 64 records from us.

Many neighbours can send to one tile, and the router merges them onto our
link. It copies each of our end-of-step markers to every neighbour that we
send to. MARKERS_EXPECTED must be set to the number of neighbours that send to
this tile. Each marker counts for the step that its STEP names, so the tiles
need not keep in step: a neighbour may run a step ahead of another, and its
marker of the next step is kept for the step done after. The records and
markers of a neighbour two or more steps ahead set ERR.MIG_STEP, as a record
of such a step always did. A neighbour that waits for our markers is never
more than one step ahead. The
details are in the ASB interface, section Migration ports.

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

Hand-off views
==============

Each revision is handed over as one set of files, which ``make views``
writes to ``build/views/reva``, ``build/views/revb`` and, for the 1.125 GHz
grade, ``build/views/g1125`` (``make views-reva``, ``make views-revb`` and
``make views-g1125`` make one set). A ``README.txt`` in each set says what
every file is, and ``MANIFEST.txt`` gives its source and SHA-256. The slice
is the same in Rev A and Rev B, and so are its files; the grade has a slice
of its own.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``asb_top.gds``
     - layout of the top, with the four slices merged in
     - the revision's layout (for Rev B, the ECO), copied
   * - ``asb_slice.gds``
     - layout of the slice
     - the slice's layout, copied
   * - ``asb_top.lef``
     - abstract of the top: the real shapes within 1 um of the die's edge,
       every used layer closed inside that strip, and each signal pin clear
       on its own layer
     - the router, from the final database
   * - ``asb_top_slow.lib``, ``asb_top_typical.lib``, ``asb_top_fast.lib``
     - timing model of the top at one corner, in mode ``func``
     - the router, one session a corner, from the final database with that
       corner's SPEF and the slice's model of the same corner
   * - ``asb_top.v``, ``asb_slice.v``
     - final netlists, with the slices as instances of ``asb_slice``
     - the layouts, copied
   * - ``asb_top_SS.spef``, ``asb_top_TT.spef``, ``asb_top_FF.spef``
     - parasitics of the top's own nets
     - sign-off's extraction of the top
   * - ``asb_slice_SS.spef``, ``asb_slice_TT.spef``, ``asb_slice_FF.spef``
     - parasitics of the slice, read once for each of ``u_slice0`` to
       ``u_slice3``
     - sign-off's extraction of the slice
   * - ``asb_top_func.sdc``, ``asb_top_shift.sdc``
     - constraints of each mode, written flat
     - the router, from the project's constraints with the mode set as
       sign-off sets it, on the slow corner's parasitics
   * - ``pins.tsv``
     - edge, layer, position and name of every signal pin
     - a script of ours, from the final DEF
   * - ``asb_top_eco.tcl`` (Rev B only)
     - the ECO script that makes Rev B from Rev A's routed top
     - copied

The timing models are written from the constraints of ``func`` without the
outside driver (``BUFx2_ASAP7_75t_L`` on every input), because a model counts
the driver of the clock port into every arc. The chip's own drivers then
count once. Each corner is written in a session of its own, since with
several corners loaded the fast model takes the slow clock-to-output and
hides hold at the chip. The clock's source latency is zero in the models, and
the insertion delay from ``core_clk`` to the registers is given as their clock
tree paths. Note that a model keeps no exception given with ``-to`` or
``-through``. It therefore has no bound on the scan outputs, and it holds
``core_rst_n`` into the fabric domain to a core period rather than a fabric
period.

The SDC files serve timing of the block from its netlists and SPEF. Every
port delay is a plain number in ps, and every load in fF. A delay counts
from the clock pin of one register of the block (``-reference_pin``), the one
whose clock arrives nearest the mean over its clock's registers at the slow
corner. For example, the force inputs take 376.4 ps in Rev A (40% of 941 ps)
and 489.3 ps in Rev B (52%). The shares of both revisions are those of the
table in section Ports and budgets.

Sign-off extracts ASAP7 with one set of rules, so the SS, TT and FF files of a
level hold the same values. A level that has no sign-off run yet gets the
layout flow's own extraction as its SS file, and its README says so. Its TT
and FF files are then missing, and the build stops there rather than hand
over an incomplete set. In the same way Rev B's set stops at the first file
of its ECO's layout that does not exist yet.

The sources are make variables, so that another layout can be given:
``VIEWS_RESULTS_reva`` and ``VIEWS_RESULTS_revb`` (the top's results),
``VIEWS_SDC_reva`` and ``VIEWS_SDC_revb`` (the constraints), ``SIGNOFF_OUT``
(the sign-off runs, by default ``build/signoff``) and ``SLICE_VIEWS`` (the
slice's own abstract and models).

Pin order
---------

``pins.tsv`` lists the signal pins edge by edge, from south to north on the
west and east edges and from west to east on the north and south edges. The
position is that of the pin's centre along its edge, in um from the die's
south-west corner. Only the migration pins differ between the revisions.

.. list-table::
   :header-rows: 1

   * - revision
     - migration pins
     - order
   * - Rev A
     - east edge, along the north spine, on M4 and M6
     - as the pin placer set it within the stretch
   * - Rev B
     - west half of the north edge, on M5
     - from west to east, the input group ``mig_in_data[0]`` to
       ``mig_in_data[255]``, ``mig_in_valid``, ``mig_in_ready``,
       ``mig_in_credit``, then the output group ``mig_out_valid``,
       ``mig_out_ready``, ``mig_out_credit``, ``mig_out_data[0]`` to
       ``mig_out_data[255]``

Rev B's table is held to this order as it is written, so a migration pin on
another edge, layer or place stops ``make views-revb``. The ASB design plan
(section Migration pins) gives the reasons for the order.
