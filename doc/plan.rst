================
ASB design plan
================

The atom state buffer (ASB) keeps the atoms of one geometry tile of the node
ASIC, up to 512 of them, and advances them one impulse multiple-timestep step
at a time. Between steps it sums the force flits that the pair pipelines
return, one sum per atom and force class. When a step starts it integrates
velocity and position for each atom, exports the new positions, and trades
the atoms that have left the home box with the neighbouring tiles. It runs at
1.0625 GHz (941 ps) in ASAP7, with about 111,000 placed cells and 42 SRAM
macros.

What is seen at the ports and registers is specified in the ASB interface,
and this plan refers to it rather than repeating it. The targets come from
the requirements (the ASB block hand-off sheet).

Levels and names
================

The block is built at two levels. ``asb_slice`` holds 128 atom slots and is
hardened once and placed four times. ``asb_top`` holds everything that the
four slices share.

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - contents
     - sign-off configuration
   * - ``asb_slice``
     - ``u_slice0`` to ``u_slice3``
     - 128 slots, three accumulate units, the integrator, 10 macros
     - ``asb_slice``
   * - ``asb_top``
     - one
     - force queues and crossbar, export merge, step scheduler, register
       block, migration unit, 2 macros
     - ``asb_top`` for Rev A, ``asb_top-revb`` for Rev B

Rev B is not a second design. It is an ECO script run on the routed Rev A
database (see `Rev B`_). The 1.125 GHz speed grade is a third implementation,
of Rev B's function at both levels, laid out anew from the RTL
(``asb_slice_1125`` and ``asb_top_1125``, see `Speed grade 1.125 GHz`_).

A slot number is 9 bits. Bits 8:7 select the slice and bits 6:0 the slot in
it, so slot 300 (binary 10_0101100) is slot 44 of ``u_slice2``. The three
force classes differ only in how often they are due and in their weight.

.. list-table::
   :header-rows: 1

   * - class
     - forces
     - due when the step number U is
     - weight
   * - 0
     - bonded
     - any
     - 1
   * - 1
     - range-limited
     - a multiple of 2
     - 2
   * - 2
     - long-range
     - a multiple of 4
     - 4

Every fourth step all three classes are due. Only on those steps may an atom
leave the tile, because only then are all of its sums consumed.

Memories
========

Each macro sits behind a wrapper (``asb_sram_sp128x64``,
``asb_rf_128x64``, ``asb_sram_sp64x256``) with a behavioural model, since the
kit ships none. All three macros have their pins on M4 along one edge, which
is the west edge in R0.

.. list-table::
   :header-rows: 1

   * - bank
     - macro
     - size (um)
     - per slice
     - in all
   * - position, 128 words of x, y, z, ID and type
     - 2 x ``fakeram7_128x64``, single port
     - 16.72 x 21.6
     - 2
     - 8
   * - velocity, 128 words of x, y and z (96 bits used)
     - 2 x ``fakeram7_128x64``, single port
     - 16.72 x 21.6
     - 2
     - 8
   * - accumulator, one per class, x, y, z and energy
     - 2 x ``fakeregfile_128x64``, 1R1W
     - 8.36 x 33.6
     - 6
     - 24
   * - migration staging, in and out
     - 1 x ``fakeram7_64x256`` each, single port
     - 33.25 x 46.8
     -
     - 2

The slot is the bank address, so it is not stored. The kit has typical views
only for these macros. Any timing result on a path through a macro
is therefore an estimate, and sign-off derates the macros by 10%.

Units and pipeline
==================

Top level
---------

The top has about 15,000 cells of its own.

``asb_frc_voq`` (one per force port)
   Takes each flit into a register beside the pins and writes it into one of
   four small queues, one per destination slice (virtual output queues). A
   flit that waits for a busy accumulate unit then does not block a flit for
   another slice. ``frcK_ready`` is a register, set while each queue of the
   port has room for one more flit. Each queue holds 3 flits.

``asb_frc_xbar``
   The 3x4 crossbar. It matches queue heads onto three force lanes, one per
   port, which run along the south spine to all four slices.

``asb_pos_merge``
   Reassembles the two-beat export words of the four slices and sends one
   word per cycle on ``pos_data``.

``asb_step_sched``
   Keeps the step number U, which selects the due classes, and runs the step
   sequence.

``asb_regs`` and ``asb_ahb_slave``
   The AHB-Lite slave on ``fab_clk`` and the register file on ``core_clk``.
   Each slice keeps a copy of the dt/m table, the home box and the position
   shift, which the register block writes over the configuration bus
   (``cfg_``).

``asb_mig``
   The migration unit. It keeps the 512-bit free-slot map, stages records in
   and out in the two 64x256 macros, counts credits in both directions, and
   sends and counts end-of-step markers.

Slice
-----

The slice has about 24,000 cells with one integrator lane.

``asb_slice_ingress``
   For each class it takes one of the three lanes, as the select from the
   crossbar says, or the integrator's consume, into the ingress register.

``asb_accum`` (one per class)
   Reads the sum of the slot from its two register files, adds the flit and
   writes the sum back. It also performs the consume operations.

``asb_integ`` and ``asb_slice_integ_lane``
   The integrator, with ``INTEG_LANES`` = 1 or 2 (planned 1). It forms
   F = Fb + 2Fr + 4Fl from the due classes, scales it by the dt/m of the atom
   type in one pipelined multiplier per lane, updates velocity and position,
   and compares the new position with the home box.

``asb_slice_export``
   The output queue of the slice. It sends position words as two 64-bit
   ``px_`` beats and leaving records as four 64-bit ``mo_`` beats. Records
   come in as four ``mi_`` beats.

Force path
----------

A flit must reach its accumulator write within 8 cycles of being taken at the
port, without contention (the requirements, section Known risks), because the
drain is built on a fixed latency. Our path writes in cycle 7.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
     - where
   * - 0
     - flit taken into the port register
     - top, beside the force pins
   * - 1
     - written into the queue of its slice
     - top, west end of the south spine
   * - 2
     - matched by the crossbar and popped, destination and select registered
     - top, west end of the south spine
   * - 3
     - flit read out of the queue into the spine register, with its select
     - top, south spine
   * - 4
     - lane select into the ingress register
     - slice
   * - 5
     - register file read address
     - slice
   * - 6
     - read data registered, slot compares
     - slice
   * - 7
     - forward select, add, write
     - slice
   * - 8
     - spare
     -

Cycles 2 to 7 are the fixed latency from queue pop to write that the drain
waits for. The spine register drives all four slices, and the placer is free
to pull it east along the spine.

The spare cycle is not free for the taking. A consume reserves its
accumulate unit with ``acc_hold`` three cycles ahead of its ingress cycle
(see the section Slice ports). The crossbar registers the hold and leaves the
unit out of the next match, and that match reaches the slice two cycles later
through the spine register. A second spine register would need the slice to
raise the hold four cycles ahead.

Accumulate loop
---------------

The register file takes its read address in cycle 5 and delivers data in
cycle 6, which is registered. The write of a flit lands at the end of its
cycle 7. We do not rely on the macro to pass a write through to a read of the
same address at the same edge, so a flit one or two cycles behind has read
stale data. The unit keeps the sums of the two flits ahead with their slots.

The slot compares are made in the read cycle and registered. The loop that
must close in one cycle is then only a three-way select (read data, sum of the
last cycle, sum of the cycle before) feeding a 32-bit adder, for each of the
four fields. Back-to-back flits for one slot sum with no bubble.

A consume is an operation of the same pipeline. It reads the sum with the
same forwarding, hands it to the integrator and writes zero. For forwarding,
a consumed slot counts as holding zero, so a flit of the next step that
follows it for the same slot adds to zero and nothing is lost between the
read and the clear.

Crossbar matching
-----------------

Each port has four queue heads, one per slice, and a head's target is one of
the twelve accumulate units, given by its slice and its class. Each cycle the
crossbar grants at most one head per port and puts it on the lane of that
port. The ports choose one after another, in an order that rotates every
cycle. Each port takes its slices in rotation and skips a head whose unit is
reserved for a consume or already taken by a port that chose before it. For
each unit that gets a flit the crossbar sends the lane number in ``acc_sel``.

With the usual traffic each port carries one class. The three ports then do
not compete, and the three new flits of each cycle are all granted. When
several ports carry one class (bonded forces on an odd step, for example),
they share the four units of that class. A plain FIFO per port would then
block at its head, and the rate would fall to about 2.27 flits per cycle. The
queues per slice let a port pass a blocked head and serve another slice,
which keeps the rate near what four units can take. That rate is recorded but
has no target.

Integrator schedule
-------------------

With one lane the integrator issues an atom every 4 cycles, in slot order, on
a fixed grid. At issue it raises ``acc_hold`` for the due classes. The
consumes enter the accumulate units three cycles later, the position and
velocity banks are read two cycles after that, and the consumed sums meet the
bank data in the next stage. The type field of the position word selects the
dt/m entry. The lane passes x, y and z through its one multiplier a cycle
apart, adds the velocity step and the shifted position step, and compares the
result with the home box.

Both banks are single port and are read and written together, each word as
two macros side by side. Per atom they are busy for one read and one
write-back, which leaves cycles free for inserts.

.. list-table::
   :header-rows: 1

   * - bank cycles in four
     - ``INTEG_LANES`` = 1
     - ``INTEG_LANES`` = 2
   * - reads
     - 1
     - 2
   * - write-backs
     - 1
     - 2
   * - free for an insert
     - 2
     - 0

With two lanes the integrator issues every two cycles, alternating between
the lanes, and the banks are busy in each cycle. A waiting insert then takes
the bank cycles of one skipped issue. The write-backs still come in slot
order, so the export words of a slice come in ascending slot order with
either lane count. The integrator reserves a place in the output queue when
it issues an atom, because it cannot stall once the consumes are under way.

Export merge
------------

A slice sends each word as two beats, bits 63:0 and then bits 127:64 with
``px_last``. The merge keeps the low beat, forms the word when the high beat
comes, and holds one word per slice. A round-robin arbiter loads the port
register beside the ``pos_`` pins, which takes a new word in each cycle that
the old one leaves. ``px_ready`` is a register and lets a high beat in only
when the word register of that slice will be free for it. Four slices can
deliver two words per cycle between them, and the merge is limited by the
port, not by the beats.

Migration unit
--------------

A record that arrives on ``mig_in`` goes into the input staging, one credit
per entry. Records and markers leave the staging in arrival order. For the
record at the head the unit picks a slot (slices in rotation from the one
after the last used, skipping full ones, then the lowest free slot), compares the record's STEP with U to set
the SKIP bit, and sends it to the slice as four ``mi_`` beats on a bus shared
by the four slices. The slice writes the banks in a free bank cycle, sets the
slot valid and exports the position word at once. The credit goes back when
the slot is valid.

A marker at the head is taken and its credit returned once all records
before it have been inserted and their words exported. The unit passes the
marker's STEP to the scheduler, which counts it towards the next step done if
it names the step that step done ends, keeps it for the step done after if it
names the next step, and sets ERR.MIG_STEP otherwise. A neighbour that waits
only for our markers can send its markers of two steps while a slower one is
still in the first, so a count that ignored STEP would let the first step
done through early. If the head record finds no free slot it waits
there, and the unit tries again whenever a slot is freed. Only if the record
still has no slot when an update has ended in all four slices does the unit
set ERR.MIG_OVERFLOW.

Leaving records come from the slices as four ``mo_`` beats. The unit fills
in STEP and sends the record straight to the ``mig_out`` register when the
output staging is empty and a credit is held, and writes it into the staging
otherwise. This bypass keeps the single-port output macro out of the update
time. When all slices have ended the update and the last leaving record is
queued, the unit queues the end-of-step marker. With the output staging full,
the marker waits behind the records of its step until they have found room.
Step done does not wait for it, but the scheduler holds the next drain until
it is queued.

Register block and crossings
----------------------------

An AHB-Lite access is taken on ``fab_clk`` and performed in the core domain.
The slave checks size, alignment and address and holds the access in its data
phase. At the first edge of the data phase it takes the address, write flag
and write data into the request register, and two edges later it sends the
access as a toggle of the request, which crosses through a two-flop
synchronizer. The core side performs the access, loads the read data into a
register without a reset and copies the toggle back as the acknowledge, which
crosses through three flops. The read data then stay as read until the next
read, through a core reset too. An access takes 7 or 8 fabric cycles.

Both resets fall without regard to ``fab_clk``, and a fall that reached
several flops of the slave directly could be seen at one edge by some and at
the next by others. The slave therefore acts on each reset's fall only
through a synchronizer of its own. The toggle is sent only if the fabric reset
had not fallen when the data were taken, because a master on the same reset
stops driving the write data at once. The request register and the held
address have no reset and load only when an access is taken, so a fabric
reset leaves them alone. A write caught by a fabric reset is therefore either
performed whole with its own data or not started, and after the reset the
slave waits until the acknowledge matches the request before it sends another
access. The core side's acknowledge follows the request through a core
reset, which drops the access, so neither reset alone clears the toggle. Both
together, as at power-up, clear it.

The slave sees the core reset's release up to four fabric edges after the core
side has left its reset, and a fabric reset in those edges clears the toggle
while the core side is running. The core side therefore takes no access while
the slave's copy of the core reset is low, and it absorbs such a clear into
its acknowledge. It follows that copy through two flops when it falls, which
shuts it before a clear arrives, because a clear leaves the slave at least a
fabric cycle after its copy falls and a fabric cycle is longer than a core
cycle. It follows the rise through four flops, which opens it only after the
last clear has arrived. The first access
after a core reset is sent four fabric edges (10 ns) after the copy rises at
the earliest, and the core side opens within six core edges (5.6 ns).

The slave also sees the core reset's fall two fabric edges late, so it can
still send an access at the first or second fabric edge after the fall. After
a long core reset the core side has seen the copy fall before it leaves its
own reset. A reset shorter than about a fabric cycle can end first, and the
core side would then perform an access that the slave, by the time the
acknowledge arrives, ends with ERROR. The core side's own reset therefore
shuts it too (``accesses_shut``), and it stays shut until the copy has been
seen low, which a core reset of any length brings about because the fabric
side's synchronizer of the core reset holds it for two fabric edges after the
rise. Every access that arrives in between is absorbed into the acknowledge.
A long reset is not changed by this, and after a short one the core side
opens when the copy rises again, as above, so the first access that is
served still starts at the fifth fabric edge after the release.

The acknowledge's third flop makes sure that an acknowledge that comes during
a core reset is never seen before the slave's copy of the core reset has
fallen, so the waiting access ends with ERROR. An access that the core
performed before the fall can still be answered at the first or second fabric
edge after it, and it then ends OKAY, a read with the value read.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - crossing
   * - access request
     - fabric
     - core
     - toggle through ``asb_sync2``, qualifies the held address and write
       data
   * - access acknowledge
     - core
     - fabric
     - toggle through ``asb_sync2`` and a third flop, qualifies the held read
       data
   * - core reset
     - ``core_rst_n`` pin
     - fabric
     - a second ``asb_reset_sync`` clocked by ``fab_clk``, whose fall the
       slave takes through ``asb_sync2`` before it acts on it
   * - slave's copy of the core reset
     - fabric
     - core
     - ``asb_sync2``, and two more flops for its rise, opens the core side
       to accesses once it has been seen low after the core side's own
       reset
   * - each reset
     - its pin
     - its own domain
     - ``asb_reset_sync``

Everything else in the block is on ``core_clk``.

Step sequence
=============

The rules at the ports are in the ASB interface, section Step control. Inside
the block a step runs as follows.

1. Force phase. The force ports take flits and the accumulate units sum them.
2. Drain. When step start is taken the scheduler closes the force ports,
   waits until all queues are empty, and then waits out the fixed pop-to-write
   latency. It also waits until an insert already under way has been written
   and the end-of-step marker of the last update has been queued. No new
   insert begins during the drain.
3. Update. The scheduler sends ``upd_start`` with the due classes. Each slice
   fixes the slots that are valid and not marked SKIP, and U becomes U + 1.
   The force ports open again, since any flit from now on belongs to the next
   step. Each slice integrates its fixed slots and exports each new
   position. On a step with all classes due, an atom outside the home box
   goes to ``mo_`` instead and its slot is freed.
4. Migration. Records are inserted whenever they arrive, in any phase.
5. Step done. It rises when all slices have dropped ``upd_busy``, the last
   exported word has been taken, and the expected markers of the step that
   it ends have been counted.

The ports stay open during the update because the pair pipelines start on the
next step's forces as soon as positions appear. Had we closed them until step
done, a pipeline with a full output queue would stop taking positions, hold
``pos_ready`` low and stall the export, and the step would hang.

Reset
=====

What each reset alone does at the ports is specified in the ASB interface,
section Clocks and resets. The implementation follows a few rules.

* Each reset is asserted asynchronously and released by ``asb_reset_sync`` in
  its own domain. ``test_mode`` bypasses the synchronizers for scan. The
  bypass is one kit AND-OR cell (the second stage, or ``test_mode`` and the
  pin), which synthesis keeps, so that ``test_mode`` held at 0 cuts the raw
  reset off in the timing and crossing checks.
* Flip-flops use synchronous reset, because no ASAP7 scan flop has an
  asynchronous one. Only the reset synchronizers use asynchronous flops.
* Each valid and ready output is gated with the synchronizer output, which
  falls as soon as the reset pin does. No port can take a transfer in the
  cycles before the synchronous flops see the reset.
* Clock gates of registers with a reset are forced open while reset is
  asserted, so that the registers are reset. Registers without a reset load
  only on their enable, because data taken during a reset could land in a
  register that the other clock domain still reads.
* After a core reset each slice writes zero into its six register files, one
  address per cycle (128 cycles). ``init_busy`` holds the force, migration and
  step ports not ready until it ends.
* During a fabric reset the slave state steps only through idle and the two
  ERROR cycles. A transfer taken then gets ERROR, and ``ahb_hreadyout`` is
  high otherwise. The state settles within two cycles from any value,
  including the unknown one at power-up.

.. include:: slice_ports.rst

Floorplan
=========

The data flow sets the floorplan. Forces and exports enter and leave on the
west, migration on the east, and control on the south, and each slice
exchanges data with all three. The slices own M1 to M6 and M7 is vertical, so
the top can cross a slice only from north to south on M7. Top-level wiring
that runs east to west must stay outside the slices. We use two spines.

.. list-table::
   :header-rows: 1

   * - region
     - first outline (um)
     - contents
   * - south spine
     - 328.7 x 40
     - force queues, crossbar and export merge at the west end, register
       block and step scheduler in the middle
   * - slice row
     - four slices of 72.144 x 172.8, 10 um channels, at least 4 um at each
       end
     - ``u_slice0`` (west) to ``u_slice3`` (east)
   * - north spine
     - 328.7 x 50
     - migration unit and its two macros in the middle, room for the Rev B
       stages in the west half

Each slice takes its lanes and gives its export beats at its south edge, and
takes and gives migration beats at its north edge. The channels (at most 12 um
by the requirements) carry the few signals between the spines on M3 and M5,
and M7 over the slices is the second route for them.

Inside a slice
--------------

The accumulate units sit in the south, near the lanes, and the position and
velocity banks in the north, near the migration edge. The integrator sits
between them.

* The six register files stand in two columns of three along the west and
  east edges, starting at the south edge. Class 0 takes the west column from
  the south edge up, class 2 the east column, and class 1 the top of both,
  nearest the integrator.
* The four SRAMs stand in two columns of two in the north corners, flush with
  the north edge, position on the west and velocity on the east.
* Each macro is flush with a slice edge and has its pins facing the logic.
  The west column is therefore placed MY and the east column R0.

Macros are placed in R0 or MY only. Turned by 90 degrees, their M4 pins
would lie along a horizontal edge, parallel to the M4 tracks, and could not
be reached.

North spine
-----------

The two staging macros stand upright and back to back at the middle of the
spine, flush with its north edge. The input staging is on the west with its
pins facing west (R0) and the output staging on the east with its pins facing
east (MY). The input half of the migration unit lies west of the pair and the
output half east of it. The Rev A pins are at the east end, and the Rev B
pins open onto the west half, next to the input half.

Pins
----

The pin sides come from the requirements, section Targets. The order along
each edge is given in the ASB integration notes, section Pins.

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - where
     - layers
   * - west
     - force return, position export
     - west end of the south spine
     - M4 and M6
   * - east
     - migration (Rev A)
     - east end of the north spine
     - M4 and M6
   * - north
     - migration (Rev B)
     - west half, over the input half of the migration unit
     - M5
   * - south
     - AHB-Lite, step control, clocks, resets, test
     - within 60 um of the middle, ``core_clk`` on the centre line, scan
       chains anywhere
     - M5

Layers
------

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - power
   * - ``asb_slice``
     - M1 to M6
     - M1 rails, M2 followpins, M5 and M6 straps, supply pins on M6
   * - ``asb_top``
     - M1 to M7, every third M7 track kept free
     - M8 and M9 meshes over the die, via stacks to the slices' M6

The top keeps every third M7 track over the whole outline free for the chip's
tile network. The M7 tracks lie at x = 0.016 + 0.064i um, and the free ones
are those with i = 3k + 2 (x = 0.144 + 0.192k um). They are left out of the
track grid and blocked over the whole die, so neither the router nor the via
stacks of the power grid can use them.

Clocks and test
===============

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``core_clk``
     - 941 ps, from the 34 Gb/s SerDes lane over a 32-bit lane interface
     - everything but the AHB-Lite side of the register block
   * - ``fab_clk``
     - 2.5 ns, asynchronous to ``core_clk``
     - the AHB-Lite side of the register block
   * - both, in mode ``shift``
     - 10 ns
     - the scan chains

Each slice builds a tree from its ``core_clk`` pin at the middle of its
south edge. The top's ``core_clk`` pin is at the middle of the south edge of
the die, and its tree drives the four slice clock pins and the top-level
registers. The top balances its registers to the measured insertion delay of
the slices. The skew limit of 100 ps holds over both levels together, and a
script of ours measures it on the flat design. We give the tree builder a skew
bound of 40 ps in each slice and at the top, which kept the flat figure at
56.8 ps at the slow corner (record make-signoff-02). ``fab_clk`` reaches only the AHB-Lite side of the register
block, next to its pins.

The block has two modes, ``func`` and ``shift``. In ``shift`` both clocks run
at 100 MHz and ``scan_en`` and ``test_mode`` are 1.

A register bank with an enable is clocked through ``asb_clock_gate``, on
the kit's ICG cell, with ``scan_en`` as its test enable. Counters and flags
of a few bits keep a plain enable, as do the crossbar's and the output
queues' pointers, whose enable comes late in the cycle (101 flops in the
block, 0.14 mW, see `Power by group of cells`_). There are 11 scan
chains. Each slice has two, the top has two in the core domain, and chain 10
is the fabric chain of the top. No chain mixes the two domains.

Power
=====

The slices use M1 rails, M2 followpins and M5 and M6 straps, with their supply
pins on M6. The spines use the same pattern for their rows. The top adds
M8 and M9 meshes over the whole die and via stacks down to the M6 straps,
and is fed from bump pads on M9.

The macros set the power density. A slice carries six register files at 2 mW
and four SRAMs at 1.5 mW, or 18 mW on 72 x 172 um. That is 1.45 W/mm2, and the
logic adds about 0.5 W/mm2 until the workload's activity gives a better
figure. The two staging macros add 4 mW each in the north spine. In all the
die draws about 120 mW, some 170 mA per rail at 0.7 V. The testbench's
workload on the final netlists gave 68.1 mW per slice and 294.4 mW for the
block (runs asb_slice-12 and asb_top-11), almost all of it in the memories,
whose power comes from their typical views and is an estimate. At that power
the drop was 0.48% in the slice and 1.04% at the top.

Static IR drop is limited to 3% per rail. The drops of the two levels add, so
we share the limit out as 0.5% in the slice and 2.5% at the top. A slice is
fed by via stacks at each crossing of the top M8 with the slice M6 straps, so
current travels only a few microns inside it. Its drop is estimated at about
0.2%. The top M9 and M8 carry the current of the whole die from the bumps over
up to 25 um, and most of the drop is there.

For the analysis we assume bump pads 16 um wide on M9, at most 50 um apart
on each rail, and model each pad as all the points of the M9 straps under
it. Fed at one point per bump, the top grid drops 2.7% to 3.7% (ASB design
review, R11), above its share. The ASB integration notes state this bump
map as an assumption for the chip team. The IR analysis adds 2 mW per 1R1W
128x64, 1.5 mW per single-port 128x64 and 4 mW per 64x256.

Power by group of cells
-----------------------

The table gives the power of the final netlists of the clean rebuild at
commit f86d96e (record make-signoff-02, runs asb_slice-12 and asb_top-11).
They were read in the static timer with the flow's parasitics at the typical
corner, and every pin took its activity from the sign-off's simulation of the
testbench's workload (``test=workload``, 10.07 us with ``core_clk`` at
0.941 ns and ``fab_clk`` at 2.5 ns). The slice's activity is that of
``u_slice0``, and the block counts it four times. The clock network is every
cell that carries a clock on an output, including the clock gates. The
macros are the memories, with the power of their typical views.
``make power-breakdown`` repeats the analysis.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - ``asb_slice``
     - ``asb_top`` alone
     - block
   * - clock network
     - 1.07
     - 1.92
     - 6.20
   * - registers
     - 1.18
     - 2.82
     - 7.56
   * - macros
     - 47.08
     - 5.98
     - 194.29
   * - other logic
     - 0.83
     - 3.33
     - 6.66
   * - total
     - 50.17
     - 14.05
     - 214.72

The macros' power is almost all internal power of their views. In the clock
network and the other logic, switching power is larger than internal power,
and leakage is below 0.05 mW in each group except the macros (1.29 mW in a
slice).

The sign-off's figures of 68.1 mW per slice and 294.4 mW for the block hold
the same Liberty power (50.13 mW and 13.83 mW) and also the memory adders of
the IR analysis, 18 mW per slice and 8 mW at the top. The adders come on top
of the views' own power, so the memories are counted twice there. Without
them the sign-off gives 214.35 mW for the block. The 0.37 mW left over comes
from the flow's parasitics, which carry about 8 to 10% more wire capacitance
than the sign-off's own extraction (9.5% in the slice).

Against the first estimate of 120 mW the difference is all in the memories.
Their typical views draw 47 mW per slice, where we had allowed 18 mW, and
6 mW for the two staging macros, where we had allowed 8 mW. The logic, clock
network and registers of the whole block come to 20 mW, under half of the
0.5 W/mm2 (48 mW over the die) that we had allowed for them. The memories'
figures rest on their typical views alone, so the 215 mW stays an estimate.

Flops behind a clock gate were counted from each flop's clock pin back
through buffers and inverters to an ICG cell. Flops are the edge-triggered
registers, so the clock gates' own latches are left out. The reset
synchronizers count as ungated flops.

.. list-table::
   :header-rows: 1

   * - level
     - flops
     - behind a gate
     - share
   * - ``asb_slice``
     - 6465
     - 6349
     - 98.2%
   * - ``asb_top``
     - 10477
     - 9861
     - 94.1%
   * - block
     - 36337
     - 35257
     - 97.0%

Most ungated flops have no enable. The 101 ungated flops that synthesis
mapped with an enable draw 0.14 mW in the block. The crossbar's
``slice_after_last`` and the output queues' read pointers take their enable
late in the cycle and use a plain enable on purpose. The rest are counters
and single flags in the migration unit, the step scheduler, the accumulators
and the integrator, each a few bits wide.

Sizes and margins
=================

Update time
-----------

A full update of 512 atoms must end within 600 cycles of taking step start.
One lane integrates a full slice in 128 x 4 = 512 cycles, and the four slices
work in parallel. The export port carries one word per cycle, so 512 words
also need 512 cycles, whatever the lane count. Drain, pipeline fill and the
tail must fit in the other 88 cycles.

.. list-table::
   :header-rows: 1

   * - part
     - cycles
     - what it covers
   * - drain
     - 16
     - ports closed, queues emptied, fixed latency
   * - start and fill
     - 32
     - ``upd_start`` to the slices, bank read, consume, multiply, adds,
       export beats, merge
   * - export
     - 512
     - one word per cycle on ``pos_data``
   * - tail
     - 16
     - last word taken, ``upd_busy`` falls, step done raised
   * - total
     - 576
     - 24 cycles to spare

Two lanes halve the integration to 256 cycles, but the export still takes 512
and the update is hardly shorter. A low ``pos_ready`` lengthens the update
cycle for cycle. The testbench's ``update_cycles`` figure measures the total.

Force rate
----------

Three ports each take one flit per cycle, and the three lanes carry three
flits per cycle. Each of the twelve accumulate units takes one flit per
cycle. With one class per port each port feeds the four units of its class,
so 3 flits per cycle (3,000 per 1,000 cycles) are sustained.

During an update the consumes take one cycle in four of each due unit with
one lane, and two in four with two lanes. Each port can send at most one
flit per cycle, exactly the rate at which it takes them, so a port loses
rate whenever all of its waiting heads are reserved. The slices must
therefore not issue in step. Each slice offsets its issue grid by its slice
number, so that in any cycle at most one slice (two with two lanes) holds a
given class, and a port with a flit queued for another slice keeps going.
Had the four slices issued in step, each port with a due class would lose the
same cycle in all four slices and run at three quarters of its rate for the
whole update. A sender that takes the slices in rotation always has a flit for
an unreserved slice and keeps the full rate during an update. A random spread
gives less (ASB interface, section Force-return ports).

South spine tracks
------------------

The south spine carries the most bits at its west end, between the crossbar
and the first slice.

.. list-table::
   :header-rows: 1

   * - signals
     - direction
     - bits
   * - force lanes, 3 x 139
     - east
     - 417
   * - lane selects, 4 x 6
     - east
     - 24
   * - consume holds, 4 x 3
     - west
     - 12
   * - export beats, 4 x 66
     - west
     - 264
   * - export ready, 4 x 1
     - east
     - 4
   * - total
     -
     - 721

In 40 um there are 833 M4 tracks (48 nm pitch) and 625 M6 tracks (64 nm
pitch). With a quarter lost to power and vias, (833 + 625) x 0.75 = 1,094
tracks remain, and the west end uses 66% of them. At 30 um there would be
820, which left too little for the wiring of the west-end logic.

At the register block in the middle the lanes continue east, and the energy
sums (120 bits per slice), counts and flags of the two eastern slices come
west. We add the eastern slices' energy sums in the spine under them, so one
41-bit sum per class crosses the middle instead of two 40-bit sums. The
middle then carries about 780 bits, 71% of the tracks. Both figures are
checked against the congestion map at the first global route.

The congestion map of the first routed tops bore this out in the west, but
the global route still ran over capacity on M2, M4 and M6 under slices 0
to 2 (7,787 tracks in run asb_top-08, 16,225 in the rebuild at 41e3b4d).
More than a fifth of the overflowing gcell edges lay in the column beside each
M5 power strap (5.4 um pitch), 2.5 times the share of any other column, where
the platform's reserve of a quarter of every layer came on top of the tracks
that the straps' vias block. The worst spot was the mouth of the middle
channel, where the register block's cells sat packed under their pins. The router's own crosstalk cures
added 5,958 buffers on nets over and into the slices. The flow now keeps a
quarter of M2 for pin access and a tenth of the layers above, holds the
middle of the south spine to half its rows in global placement, and turns the
crosstalk cures off, which no sign-off limit asks for. The overflow then fell
to about 1,230 tracks, nearly all single tracks near the channel mouth
(the congestion picture that ``make pictures`` draws), and detailed
routing cleared them (record asb_top-10). The north spine shows no edge
over capacity, which leaves its M4 and M6 tracks for the 520 migration
wires that Rev B moves there.

Pin counts
----------

The west edge carries three force ports of 146 pins (``frcK_valid``,
``frcK_ready`` and 144 data) and the export port of 130, which makes 568. They
sit on the 40 um west edge of the south spine, on M4 and M6, and take 568 of
its 1,458 tracks (39%). On M4 alone they would fill 91% of a 30 um edge.

The east edge of the north spine carries the migration ports, 2 x 259 pins,
on 50 um of M4 and M6 (1,041 + 781 tracks, 28%). A slice has about 685 pins
on its south edge and 134 on its north edge, on M5 (1,500 tracks in 72 um).

North spine height
------------------

The 64x256 macro is 33.25 x 46.8 um with all its pins on M4 along a 46.8 um
edge. Standing upright it needs 46.8 um of height, and the spine is 50 um.
The remaining 3.2 um leaves about eleven rows between the macros and the
slice row.

Over the two macros only M6 runs east to west, since they block M1 to M4 and
M5 and M7 are vertical. That gives 46.8 / 0.064 = 731 tracks across the
66.5 um of the pair. In Rev A the crossing carries ``mig_in`` to the input
half (259 bits). In Rev B it carries ``mig_out`` to the new pins instead. The
insert beats cross once, as the bus shared by all slices (about 70 bits), the
leaving beats of the two western slices add 2 x 67 and control about 40. That
is about 500 bits, 69% of the tracks.

Die
---

The slice outline is set at RTL freeze from the measured cell area A
(standard cells with taps, in um2). With the macros' 3,130 um2 (four SRAMs of
361 um2 and six register files of 281 um2), 52% utilization gives a slice area
of S = (A + 3,130) / 0.52.

For a slice of w x h the die is h + 40 + 50 um tall and, at 5:4, 1.25 times
that wide. The row of slices, 4w + 3 x 10 um, must fit in that width with at
least 4 um at each end, so 4w + 38 <= 1.25 (h + 90). If it does not, the die
grows in height and the extra goes to the south spine, which carries the most
wires. We choose the slice shape so that the row just fits, h = 3.2w - 59.6,
and together with S = w x h this gives

   w = (59.6 + sqrt(3,552 + 12.8 S)) / 6.4

For example, A = 3,310 um2 gives S = 12,384 um2, w = 72.2 um and h = 171.5 um.
The first outline is 72.144 x 172.8 um (1,336 sites by 640 rows), which gives
a die of about 328.7 x 263.0 um (0.086 mm2).

Frozen outline
~~~~~~~~~~~~~~

The outline was fixed at RTL freeze from the routed slice of the trial
outline, 74.304 x 179.82 um. The project's floorplan check measured 53.6% of
its 13,361 um2 core there, so the cells, taps and macros took 7,162 um2, of
which A = 4,032 um2 are standard cells with taps. 52% then needs a core of
S = 7,162 / 0.52 = 13,773 um2.

We keep the width of 74.304 um (1,376 sites, also 1,548 M5 tracks), because
the slice's M5 straps and its two macro columns are laid out for it, and take
the growth in height: 13,773 / 74.304 = 185.36 um, rounded up to 687 rows of
0.27 um, 185.49 um. The north spine was widened to 53 um after the top's first
global route, which overflowed by 1,924 tracks under the staging macros at
50 um, so the die is
185.49 + 40 + 53 = 278.49 um tall and, at 5:4, 348.1 um wide. The top's
floorplan snaps it to 348.300 x 278.640 um. The row of slices takes
4 x 74.304 + 3 x 10 = 327.2 um and leaves 10.5 um at each end, more than the
4 um that the row needs, because the width stayed as it was.

At this outline the routed slice measures 51.8% (run asb_slice-09).

Force port budget
-----------------

A flit crosses five register-to-register paths from the pin to the slice
ingress. The setup uncertainty is 3% of 941 ps, or 28 ps, on each path.

.. list-table::
   :header-rows: 1

   * - path
     - Rev A
     - Rev B
   * - pin to port register (outside delay 40%, then 52%)
     - 536 ps
     - 424 ps
   * - port register to queue
     - 913 ps
     - 913 ps
   * - queue head through the match to the destination and select registers
     - 913 ps
     - 913 ps
   * - queue read-out to spine register
     - 913 ps
     - 913 ps
   * - spine register to slice ingress register
     - 913 ps, top and slice together
     - 913 ps

The port register sits beside the force pins, so the first path is a short
wire. Only that path changes in Rev B, and 424 ps is ample for it. The export
port is built the same way, with 536 ps and then 442 ps from the port
register of the merge to the pin.

The consume hold (``acc_hold``) returns from a slice to the crossbar in one
cycle, over up to about 320 um from ``u_slice3`` to the west end. It is the
longest single-cycle wire of the top.

Slice port budgets
------------------

The slice is hardened alone, with input and output delays at its pins as
shares of the 941 ps period. Each share is the part of the path in the top,
from the launching register in the top to the slice pin or from the slice pin
to the capturing register in the top. The slice keeps the rest of the cycle
less the uncertainty.

Every slice port is registered on both sides, and the far register in the top
can stand a spine's length away, so we give each side half of the period
(470.5 ps) as the slice's input and output delay, with a minimum of 0. The
outside part is estimated as follows, for the longest case of about 300 um
from a slice pin to a register at the far end of the south spine.

.. list-table::
   :header-rows: 1

   * - part of the outside path
     - ps
   * - clock to output of the launching register, slow corner
     - 60 to 90
   * - 300 um of buffered M4 and M5 wire at about 35 ps per 50 um, with 5% derate
     - 220
   * - spread of register clock arrivals about the mean
     - 30
   * - total
     - about 340 (36% of the period)

The top therefore keeps about 130 ps of margin on its side. On the slice's
side the first placement used at most 360 ps from an input pin (``px_ready``
to the export queue's count) and 282 ps to an output pin, which left 51 ps and
160 ps of slack before the clock tree. These shares are estimates until the
top is routed with the slice's abstract, and are then read off the top's
timing.

Reference of the top's port budgets
-----------------------------------

The top's port budgets count from the mean clock arrival at its registers.
Sign-off of the top sees the slices only through their views, so its mean
takes the top's own 10,380 registers. Flat timing takes all 36,280, and the
25,900 in the slices come earlier. In the clean rebuild at commit 41e3b4d the
means at the fast corner, midway between early and late arrival, were
244.0 ps over the top's registers, 234.3 ps over the slices' and 237.0 ps over
both. Flat timing therefore starts the input budgets 7 ps earlier than the
top's sign-off, and ``mig_in_data[167]`` into ``u_mig.u_in_held``, which the
top's sign-off passed with +4.3 ps of hold, missed by 2.1 ps flat.

We keep the sign-off's definition and repair the top's input hold against the
earlier mean. The slice's views record its register count and their mean
insertion delay from the clock pin (6,475 registers, 251.4 ps at the slow
corner and 152.1 ps at the fast one). After the top's clock tree the flow adds
that insertion to each slice pin's arrival, forms the mean over both levels and
repairs ``core_clk`` input hold that far ahead of the top's own mean, at the
fast corner's lead. At the slow corner the lead is about twice as long, but the
input paths are slower there too. The lead exists only in the flow, and
sign-off and flat timing read the constraints as written.

Flat against slice timing
-------------------------

A slice is signed off alone, with a ``BUFx2`` driving its clock pin, and flat
timing places it under the top's tree. With the parasitics that sign-off
extracted at each level, flat timing of the 41e3b4d layouts finds every
slice's worst internal paths within 0.1 ps of the slice's own sign-off:
setup +22.2 ps at the slow corner and hold +28.9 ps (slow) and +9.4 ps (fast)
in all four slices. The top's tree changes the edge at the clock pin, but the
launching and capturing registers share that edge. The 8 ps that flat timing
once showed (+14.1 against +22.3 ps) came from the flow's own extraction,
which reads about 10% more wire capacitance than sign-off's (32.5 against
29.6 pF over the slice's nets), and flat timing now reads sign-off's
parasitics.

The slice therefore needs no setup margin for the flat result. It keeps the
flow's hold margin of 10 ps, because the flow's extraction makes hold look
better than sign-off reads it. At the top, a hold target of 10 ps in the flow
came out as +2.1 ps in sign-off at the fast corner (record make-signoff-01).

Cell count and lane count
-------------------------

The requirements plan about 24,000 cells per slice and 15,000 in the top
itself, 4 x 24,000 + 15,000 = 111,000 placed cells in all. The integrator lane
count is the sizing parameter, accepted from 1 to 2. We synthesize and place
both and build the one whose total is nearest 111,000. The force queues are
the largest part of the top, and one more entry in every queue costs about
1,650 flops (3 ports x 4 slices x 137 bits).

.. list-table::
   :header-rows: 1

   * - ``INTEG_LANES``
     - slice, synthesized
     - slice, placed
     - top itself, placed
     - total, 4 x slice + top
   * - 1
     - 18,086
     - 20,509
     - 30,283
     - 112,319
   * - 2
     - 21,937
     - about 24,900 (estimate)
     - 30,283
     - about 129,900 (estimate)

The counts exclude taps and fill. The one-lane slice and the top come from
the first placement of each level at 941 ps. The two-lane slice was only
synthesized, and its placed count is scaled from it by the one-lane slice's
growth in placement (13%). One lane comes to within 1.2% of 111,000 and two
lanes to about 17% over it, so ``INTEG_LANES`` is 1. The export port bounds the
update at 512 cycles whatever the lane count (see `Update time`_), so two
lanes would buy no update time.

Note that the total lands near the estimate while its parts do not. The slice
is about 15% under its 24,000 and the top about twice its 15,000. The top's
force queues hold 3 x 4 x 3 flits of 137 bits in flops (about 10,000 cells
with their muxes), and every one of its 10,178 registers is kept with its own
polarity, which costs an inverter each in ASAP7.

RTL freeze
==========

The RTL is frozen as it stands at commit e53c1e8, whose change to the reset
synchronizers' scan bypass came from the top's first crossing check, with the
slice outline and die of the section Die above. From here
on an RTL change needs a reason from a sign-off report, a row of the review
table or a failing test, and names it. Coverage of both levels runs in CI
with the bench and the mutants.

Since the freeze one assertion has changed. ``a_write_latency`` in the
accumulate unit looked two cycles back across a reset of one edge, which
test mode allows, and failed the bench's ``test_mode`` run on an operation
that the reset had flushed (record mutants-01). It now looks back only over
edges with the reset high. No logic changed.

Rev B
=====

Rev B is taken from the signed-off Rev A database by an ECO. The pair
pipelines move farther away, so the force-return budget rises from 40% to 52%
of the period and the position-export budget from 40% to 50%. The migration bus
moves from the east edge to the west half of the north edge, in an order that
we write. Migration keeps its 45%, step control its 35% and AHB-Lite its 45%
of 2.5 ns. The clock tree (its buffers and gates, their masters, places and
connections), the SRAM placement and the slice outlines are frozen, and at
most 3% of all placed standard cells of the block may be added or moved.

The slice does not change. Its Rev A layout and sign-off serve both
revisions, and only the top takes the ECO.

Rev B's constraints source Rev A's and set the force-return and export
budgets again at 52% and 50%, so the layout and every timing run of ours
time Rev B at its own budgets. The sign-off command's port check does not.
Its configuration reads the locked limits first, which give ``frc*`` and
``pos_*`` 40%, and the first entry that matches a port binds, so the Rev B
entries after them never apply. The command therefore holds Rev B's
constraints only to Rev A's shares. To close that gap, ``make revb-checks``
sources Rev B's constraints in a timer session in the functional mode,
writes them back out, and fails unless every port of each group has a late
input or output delay of exactly its Rev B share (52, 50, 45 and 35% of the
core period, 45% of 2.5 ns for AHB-Lite) on its clock. On Rev A's
constraints it fails on the 568 force-return and export ports.

Rev A's layout is repaired to Rev B's force-return and export budgets from
the clock tree on, so that the ECO, which may add few cells, finds those
paths met. Only their setup bounds are tighter than Rev A's, and Rev A's
sign-off holds it to its own.

Budgets at Rev B
----------------

The inside part of each path is the period less the outside share and the
setup uncertainty of 28.3 ps. The last column is the first Rev A top
(record asb_top_revb-01) timed at the Rev B budgets with sign-off's
parasitics at the slow corner, before any change.

.. list-table::
   :header-rows: 1

   * - interface
     - Rev A share
     - Rev B share
     - outside (ps)
     - inside (ps)
     - Rev A's slack at Rev B budgets (ps)
   * - force return, inputs
     - 40%
     - 52%
     - 489.3
     - 423.4
     - -1.8
   * - force return, ``frcK_ready``
     - 40%
     - 52%
     - 489.3
     - 423.4
     - +22.3
   * - position export, ``pos_ready``
     - 40%
     - 50%
     - 470.5
     - 442.2
     - +15.8
   * - position export, outputs
     - 40%
     - 50%
     - 470.5
     - 442.2
     - +32.3
   * - migration, inputs
     - 45%
     - 45%
     - 423.5
     - 489.2
     - +82.6 at the east pins
   * - migration, outputs
     - 45%
     - 45%
     - 423.5
     - 489.2
     - +179.1 at the east pins

The force miss is ``frc2_data[17]`` into its port register. The path is a
pin, a hold buffer and two inverters that Rev A added for input hold, and the
port register's clock comes 47 ps before the mean. Its fast-corner hold slack
is +20 ps, so resizing the chain recovers the 1.8 ps without new cells. The
force outputs and both export directions keep positive slack unchanged.

Migration is different. The worst migration input path in Rev A is
``mig_out_ready`` through four gates to the clock gate of the leave register
(``u_mig.u_leave``), with 82.6 ps of slack from a pin on the east edge next to
it. The same path from the west half of the north edge is about 250 um longer,
and 250 um of buffered wire costs 100 to 175 ps at the slow corner, so it
would miss. Rev B therefore puts a stage on ``mig_out``, next to its pins, so
that ``mig_out_ready`` reaches only the stage's registers.

The input needs no stage. Its port register (``u_mig.u_in_held``) and
registered ready already make ``mig_in`` a registered port. The register
must stand at the input staging's write pins, which face west, so that a
record crosses the staging macros neither on its way in nor on its way to the
staging (review B1). Only M6 runs east to west over the macros, and with the
register left in the east the detailed router stalled at over 20,000
violations over the macros (record asb_top_revb-01). Rev A's register hangs on
the gated leaves of its own clock gate at the east end, so in the west it
needs other leaves, and Rev B rebuilds it there (see `Input register`_).

The masks that force ``mig_in_ready`` and ``mig_in_credit`` low in a reset
move with their output buffers beside the new pins too, as the mask of
``mig_out_valid`` does. Their registers and the synchronizer of the migration
port reset (``u_migration_port_reset``) stay on their frozen leaves in the
east, 130 and 260 um from the masks, and repair buffers those wires. Moving
the synchronizer as well would shorten the reset's path, but its flops would
have to leave their leaves, a change to the frozen tree.

Input register
--------------

Rev B replaces the clock-gated register with one on the free-running clock
(``asb_mig_in_register``), written through a hold multiplexer, since no clock
gate may be added. It takes a record whenever one is transferred. Rev A's
gate also opened throughout the east reset, which clears the register's valid,
so the record held then was never used. The kit's flops give an inverted output only, so the record
is held inverted and the flop's output drives the write pin itself. A bit
costs one flop and one inverting cell (``OAI22``), 516 cells with the load
logic.

Rev A's 256 flops are removed with the inverter, buffers and hold cell on
each of their write paths, and the new flops take their place in the scan
chain. Where repair took the chain's next scan input off a write path, with
or without buffers of its own, that tap goes with the path. The clock gate (``u_mig.u_in_held.u_gate.u_icg``) and its 32 leaves
stay, as the frozen tree wants, and now clock nothing. Its enable is the
transfer, so the gate would still open on every transfer. The ECO ties the
enable's net low with a tie-low cell at its driver's place, so the gate stays
shut outside scan shift, where its test enable (``scan_en``) opens it. The
transfer's driver and its other loads move to a net of their own
(``u_mig.u_in_held.transfer``), so that every pin of the gate keeps its net.
The gate's place, its clock pins and the tree's nets are not touched. On the workload the gate then draws only the internal power of its
clock pin and the leaves only leakage (record asb_top_revb-06).

The new flops join the ungated leaves of the north spine west of the
staging macros and east of them, which the input register and the output
stage share. A leaf's frozen buffer
keeps the clock slew under 60 ps at the typical corner only up to a number of
registers. Trial 9 measured 45 to 52 ps on BUFx4 leaves with 31 to 34
registers close by and 35 ps on a BUFx8 leaf with 35, so the ECO gives a
BUFx4 leaf at most 35 registers and a BUFx8 leaf 66. A BUFx4 leaf at the
staging macro's west face routed its wires on M2 and M3 and read 67 ps with
35 registers, so BUFx4 leaves there take at most 24 (45 ps in sign-off), and
a BUFx8 leaf there no more than 35. BUFx4 leaves east of the output staging
macro read 58 to 60 ps with 35 and take at most 30. The caps go by place,
because each new Rev A tree numbers its leaves afresh. Rev A's tree takes at
most 6 registers a leaf, which leaves room for 802 new flops on the 29 leaves
near the mean (run asb_top_revb-20), where the output stage and the input
register need 771. At 8 registers a leaf the tree left 26 leaves there with
room for 714 (run asb_top-18), and uncapped it gathered up to 18 registers a
leaf and left room for 456. The register's bits take the leaves west of the
macro's face with room nearest their write pins, each bit with the delay
cell of its write pin beside its flop, and the output stage then fills the
leaves from west to east in the order of its pins.

In the present tree those leaves clock the register from 3 ps before to
16 ps after the top's mean arrival at the slow corner (run
asb_top_revb-20), so its inputs need hold delay, and the staging macro wants 50 ps of hold on its
write pins. The ECO puts one ``HB4xp67`` on each record input and one on each
write pin, where the hold repair strung two or three of its smallest cells.

Output stage
------------

A plain flop on valid, data and ready would lose or repeat transfers (review
table, case S6). The stage is a two-entry valid/ready buffer
(``asb_mig_stage``) with registered outputs on both sides.

* The main entry drives ``mig_out_valid`` and ``mig_out_data``. The spare
  entry takes a record that arrives while the main entry is full and not
  taken.
* The ready towards the migration unit is a register. It is high when the
  spare entry will be empty in the next cycle, so a record taken while it is
  high always has an entry to go to.
* When the main entry is taken or empty, it loads the spare entry if that is
  full, and the incoming record otherwise. Records leave in arrival order, at
  up to one a cycle.
* Every entry is written through a hold multiplexer, since no clock gate may
  be added under the frozen tree. The kit's flops have only an inverted
  output, so the spare entry is held inverted and its multiplexer is one
  inverting cell. A bit costs two flops, two multiplexer cells and one
  inverter.

The stage adds one cycle to ``mig_out``. A record has spent its credit when
the unit sends it into the stage. With no credit held the unit sends nothing,
and records already in the stage go out as ``mig_out_ready`` allows.
MIG_OUT_COUNT counts records as they leave the unit, so it can lead the pins
by the two records that the stage holds. The credit wires (``mig_in_credit``
from the unit's register and ``mig_out_credit`` into the unit's register) are
single pulses, counted on both sides, and take no stage. Their 489 ps inside
part covers 250 um of wire.

The stage's valid and ready registers take the migration unit's east reset,
which the core reset asserts and releases with the rest of the unit. The gate
that forces ``mig_out_valid`` low while the core reset is asserted moves with
its buffer beside the new pins, so that the valid does not run from the stage
to the east edge and back (review B4). A fabric reset does not reach the stage.

Migration pins
--------------

The 518 migration pins lie on M5 at the north edge, in two groups. The output
group is nearer the staging macros, over the output stage, which stands next
to the spine's ungated clock leaves between x = 93 and 134 um. The input group
lies west of it, so that its wires to the input register at the macro's west
face are 50 to 110 um long and give input hold part of its delay. Within each group the data bits run in
ascending order from west to east, as the staging macros' ``wd_in`` and
``rd_out`` pins run in ascending order up their faces, so that the pins, the
registers between them and the macro pins keep one order and the wires do not
cross. The control pins stand at the inner end of their group, next to the
control logic.

.. list-table::
   :header-rows: 1

   * - from west to east
     - pins
   * - input group
     - ``mig_in_data[0]`` to ``mig_in_data[255]``, then ``mig_in_valid``,
       ``mig_in_ready``, ``mig_in_credit``
   * - output group
     - ``mig_out_valid``, ``mig_out_ready``, ``mig_out_credit``, then
       ``mig_out_data[0]`` to ``mig_out_data[255]``

The pins stand on every fourth M5 track (0.192 um apart), skipping the tracks
within 0.1 um of an M5 power strap. The straps come in pairs every 5.4 um, so
a group of 259 pins is about 54 um wide. The output group ends about 4 um west
of the input staging macro, at x = 136.8 um, and the input group ends 4 um
west of the output group, at about x = 79 um. The written order is
the file ``eco/asb_top_revb_pins.tsv``, which the ECO places and a check of
ours compares with the layout.

Where the cells go
------------------

The north spine west of the staging macros holds the input half of the
migration unit between x = 80 and 140 um at about 24% of its area, and is
nearly empty west of x = 80 um.

* The input register's bits stand round their leaves between x = 115 and
  140 um, beside the input staging's write pins, each flop with its
  multiplexer and the delay cell on its input. The delay cell on each write
  pin goes between the flop and the pin.
* The output stage's bits stand round the leaves that clock them, each bit's
  two flops, multiplexers and inverter together, about 70 bits on the leaves
  west of the staging macros and the rest on those just east of them.
* The masks of ``mig_out_valid``, ``mig_in_ready`` and ``mig_in_credit``
  and their output buffers go between the new pins and the staging macros.
* The other cells start at the mean of the pins that they join, within their
  part, and every cell is then legalized with the rest of Rev A locked.
* The stage's flops join core chain 8 after the chain's flop nearest to the
  stage, and the input register's flops take the place of Rev A's in their
  chain. Within each the chain runs leaf by leaf, from the latest clock to the
  earliest, so that no shift path runs into a later clock.
* The old buffers and hold cells between the ``mig_in`` pins and the input
  register, and between the port register and the old ``mig_out`` pins, are
  removed. Repair buffers the new wires and pads hold where needed. On global
  routes it keeps to the nets of the ECO, since that estimate reads about 10%
  more wire capacitance than extraction. The repair on extracted wires after
  detailed routing may take any net.

Disturbance estimate
--------------------

Rev A has 125,368 placed standard cells without taps (four slices of 22,480
and the top's 35,448), and 136,138 with them, so 3% allows 3,761 cells
counted without taps. We count against that figure.

.. list-table::
   :header-rows: 1

   * - cells
     - estimate
   * - output stage, as synthesized (515 flops, 512 multiplexer cells,
       259 inverters, 13 others)
     - 1,299 added
   * - input register, as synthesized (256 flops, 256 multiplexer cells,
       4 others)
     - 516 added
   * - delay cells on the register's inputs and write pins
     - 512 added
   * - repeaters and timing repair, hold cells included
     - up to 1,000 added
   * - masks of the three migration controls with their output buffers
     - 10 moved
   * - total
     - up to 3,337, or 89% of the allowance

Rev A's input register is removed, with its write paths and the buffers
behind its input pins (about 1,600 cells). Removed cells are counted apart.

No other Rev A cell is to move. Resized and removed cells are counted and
reported, and the bar applies to added and moved cells.

Results
-------

The ECO trials are recorded in asb_top_revb-01 (the output stage, and why the
input register cannot stay in the east or on its own gated leaves) and
asb_top_revb-03 (the rebuilt input register and the repairs), and the ECO
on Rev A's present layout in asb_top-15. That ECO adds 3,297 cells and moves
6, 2.63% of the block's 125,368 placed cells, and removes 1,996 (Rev A's
input register, its write paths and the old pin buffers). Its clock network
is Rev A's cell for cell, with 771 new flops on 23 leaves and 256 removed
flops off the old register's 32 gated leaves. Sign-off's figures for it are
in the README and in runs/signoff.csv.

Speed grade 1.125 GHz
=====================

A faster grade of the node ASIC runs the tile network from a 36 Gb/s SerDes
lane over the same 32-bit lane interface, so its core clock is 1.125 GHz
(888.9 ps). We take 888 ps, a little under it. The fabric clock (400 MHz) and
scan shift (100 MHz) stay as released.

The grade is Rev B's function at both levels, built anew from the RTL: the
frozen RTL with Rev B's patch, Rev B's ports, pin sides and pin order, Rev B's
outside delays at the ports, the released outlines, macros, partitions,
layers, Vt rule and IR split. No cell of the Rev A or Rev B layout is kept,
and both released revisions still build as they are.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off configuration
     - constraints
     - layout settings
   * - ``asb_slice``, placed four times
     - ``asb_slice_1125``
     - ``constraints/asb_slice_1125.sdc``
     - ``flow/asb_slice_1125``
   * - ``asb_top``
     - ``asb_top_1125``
     - ``constraints/asb_top_1125.sdc``
     - ``flow/asb_top_1125``

Module, clock, mode, reset, test and port names are the released ones. The
slice's RTL is the released slice's, which Rev B's patch leaves as it is. The
testbench is Rev B's and is held fixed: both of Rev B's benches run on the
grade with the core clock at 888 ps (``+period_ns=0.888``), the power workload
included. The update limit (600 cycles), the force rate (3 flits per cycle)
and the fixed latency (a flit at its accumulator write within 8 cycles of
acceptance) are counted in cycles and stand unchanged.

What stays as released
----------------------

* The RTL and the testbench. No RTL change was needed for the grade (section
  Timing of the grade).
* The outlines: the slice is 74.304 x 185.49 um and the die
  348.300 x 278.640 um, since the chip's tile floorplan does not change.
* The macros, partitions, layers (slice M1 to M6, top M1 to M7, M8 and M9 for
  power), the power grids of both levels, the Vt rule (flip-flops, clock
  gates and clock cells LVT, at most 28% SLVT) and the IR split (0.5% in the
  slice, 2.5% at the top).
* The layout flow of each level: the grade's settings include the released
  ones and hold only what differs (constraints, sources, the slice's views,
  the migration pins and the migration unit's placement halves). At the top
  the grade's tree takes no cap on registers a leaf, since no ECO hangs
  flops on it, and the ``test_mode`` net is repaired for slew after the
  tree. The flow holds ``test_mode`` at 0, so the timer gives that net no
  slew, and in the grade's top it read 370 ps at the slow corner (limit
  320) before that step (run asb_top_1125-08).
* The constraints: the grade's files set the period and its uncertainty and
  read the released ones, and the top's file sets the grade's port budgets
  after Rev B's.

Budgets at 888 ps
-----------------

Setup uncertainty is 3% of the period (26.7 ps, rounded up from 26.64) and
hold uncertainty 8 ps, with 5% on-chip variation at the slow corner. The pair
pipelines and the neighbouring tiles stand as far away as in Rev B, so the
chip's side of each port keeps Rev B's outside delay in picoseconds, and the
block takes the whole cut of the period. As shares of 888 ps, rounded up:

.. list-table::
   :header-rows: 1

   * - port group
     - Rev B outside (ps)
     - grade share
     - grade outside (ps)
     - grade inside (ps)
   * - force return, ``frc0_`` to ``frc2_``
     - 489.3 (52% of 941)
     - 55.2%
     - 490.2
     - 397.8
   * - position export, ``pos_``
     - 470.5 (50%)
     - 53.0%
     - 470.6
     - 417.4
   * - migration, ``mig_in_``, ``mig_out_``
     - 423.5 (45%)
     - 47.7%
     - 423.6
     - 464.4
   * - step control, ``step_``
     - 329.4 (35%)
     - 37.1%
     - 329.4
     - 558.6
   * - AHB-Lite, ``ahb_``
     - 1,125 (45% of 2.5 ns)
     - 45% of 2.5 ns
     - 1,125
     - 1,375

The inside is the period less the outside, before uncertainty. Every budget
counts from the mean clock arrival at the port registers, as released, and
every port keeps the outside driver (``BUFx2_ASAP7_75t_L``) and load (5 fF) on
every input and output, which the top's constraints set on all ports. The
ASB integration notes give the chip team these outside delays as the grade's
assumption.

The slice boundary keeps half of the period on each side, 444 ps, where the
released slice had 470.5 ps. The top's register at the far end of a spine was
estimated at about 340 ps outside (section Slice port budgets), so the top
keeps about 100 ps of margin on its side.

The memories' access time is 218 ps in the kit's typical views, 239.8 ps with
the 10% derate that their single view takes. It scales with neither Vt nor
size, so a path that starts at a macro output has 888 - 26.7 - 239.8 =
621.5 ps for its logic, wires and setup, where the released slice had
672.9 ps: the whole 51.4 ps must come from the logic and wires behind the
macro.

Utilization at the fixed outline
--------------------------------

The released slice stands at 51.8% in its outline (run asb_slice-12), and
each 100 um2 of added
cells adds about 0.7 points. The grade adds the cells of its faster repair
and cannot grow the outline, so its floorplan check holds the slice at most
55% at that outline, in place of the 52% target of the released slice.
``make ci`` runs the check on the grade's placed slice and sees it fail on a
copy of that placement with one component in five placed twice (56.3% in
the checkout's placement of run asb_slice_1125-01 and in CI's).

IR drop at the new clock
------------------------

Dynamic power rises with the clock. The IR analysis takes the requirements'
per-macro figures scaled by 1.125 / 1.0625: 2.12 mW per 1R1W 128x64,
1.59 mW per single-port 128x64 and 4.24 mW per 64x256. The logic's share
comes from the workload, run with the core clock at 888 ps, so its toggle
rates are the grade's. The released slice drops 0.475% of its 0.5% (run
asb_slice-15), and the same grid at the new clock was estimated at about
0.50%. The grade's results
are in section Results of the grade.

Floorplan of the grade
----------------------

The slice's floorplan is the released one: its outline, macro places, pins
and grid. The top keeps the released die, row of slices, spines and grid,
and takes Rev B's pins from its first floorplan:

* force return and export on the west edge in the south spine, AHB-Lite,
  step control, the fabric clock, the resets and the test controls on the
  south edge within 60 um of the centre line, and ``core_clk`` on the centre
  line, as released;
* the migration bus on the north edge, west half, on M5, in the order of
  Rev B's pin table (``eco/asb_top_revb_pins.tsv``, the network team's
  order): each group is laid from its east end westwards on every fourth M5
  track clear of the M5 straps, the outputs from x = 83.2 to 136.8 um and the
  inputs from 25.5 to 79.2 um, 4 um west of the outputs, as in Rev B;
* ``core_rst_n`` at the west end of the control window, the nearest point to
  the migration pins, whose valid and ready outputs its port synchronizer
  forces low.

The migration unit and its two staging macros are placed from the data flow
between those pins and the slices' migration edges. The input staging takes
records from the input register at the input pins (centre x = 52 um) and
gives them to all four slices' ``mi_`` pins (mean x = 165 um); the output
staging takes the leave register's records from the slices' ``mo_`` pins
(mean x = 170 um) and gives them to the port register and the output stage
at the output pins (centre x = 110 um). Weighted by pins, the input staging
would stand at about x = 109 um and the output staging at about 141 um. Both
places lie under the pins, where the port registers need the north spine:
the spine is 53 um high and a macro 46.8 um, so a macro there would leave
5 um under it and push the input register and the output stage away from
their pins. The pair therefore stands at the nearest place east of the pins,
back to back with its top at the core's edge, the input staging's west face
4 um east of the last output pin. That is the released place. Swapping the
two macros would move them 97 um from their weighted places in all instead
of 98, so the order stays as released, which gives each macro's pin face to
its write side: the input staging faces west to the input register, and the
output staging faces east to the leave register. The output staging's read
data crosses both macros on M5 to M7, which they leave free, to the port
register and the output stage under the pins.

For global placement the migration unit is fenced into the north spine in
two halves, as released, but split by the grade's pins:

* west of the staging macros, with the pins: the input register and its
  level and ready, the credit input, the output stage, the migration port
  reset, and the rest of the unit;
* east of them: the leave side, from the slices' ``mo_`` beats through the
  leave arbiter and register to the output staging's write pins, the output
  level and pointers, the credits, and the port register at the output
  staging's read pins with its valid, behind the east reset synchronizer.

Other cells go by a vote of their neighbours, as released, and the migration
ports vote for the west half.

Timing of the grade
-------------------

At 941 ps the released slice had +22.2 ps of setup slack at the slow corner,
so at 888 ps the same layout would miss by about 29 ps. Rev B's top had
+3.3 ps, and with the outside delays held every path there loses the whole
53 ps less 1.6 ps of uncertainty: a force input has 452 ps inside in Rev B
and 398 ps in the grade. Before the first placement every path of Rev B's
and the released slice's sign-off with less than 52 ps of slack was listed by
group (record grade_1125-01). All of Rev B's were port paths (force return,
migration, export), and the slice's were the memory writes of the
accumulate loop, the multiplier lane, the integrator's control and a few
port paths; no register file read was among them.

The grade closes by implementation. Synthesis maps against the grade's
constraints, and the repair after the tree may swap any cell to SLVT and
size it, except the flip-flops, clock gates and clock cells, which stay LVT.
The fresh placement puts the port registers beside their pins, and Rev B's
input register and output stage under the migration pins, where the ECO
could not. Each group was read at the first placement and after the tree
(record grade_1125-01):

* slice: every group had slack at placement (worst +26.1 ps, the export
  port), and the released flow closed it with swaps and sizing;
* top: the migration unit, register block, crossbar, force queues, export
  ports and the staging reads missed at placement, before any repair
  (worst -167.2 ps); after the tree and its repair only the energy totals'
  five-cycle path missed at global route (-82.0 ps, a ripple adder of RVT
  full adders), and the repair after detailed routing closed it.

No clock latency at the memories was needed, and no RTL change: the RTL of
the grade is Rev B's as it stands.

Results of the grade
--------------------

Both levels signed off at 888 ps in the checkout (records grade_1125-01 and
grade_1125-02, runs asb_slice_1125-03 and asb_top_1125-04), with every
project check passed. The figures are in the README's targets table beside
Rev A's and Rev B's. In short: the slice has +13.8 ps of setup slack at the
slow corner and +5.4 ps of hold at the fast corner, drops 0.475% (the
released grid, unchanged) and stands at 52.4%; the top has +6.7 ps and
+13.0 ps, drops 1.10%, and its port skew is 31.7 ps against 44.4 ps; flat
over both levels setup has +5.7 ps and hold +5.4 ps, and the core domain's
skew is 54.9 ps. SLVT is 5.0% in the slice and 7.4% at the top.
