ASB interface
=============

The atom state buffer (ASB) sits between the pair pipelines of one geometry
tile and the rest of the node. It takes force flits on three ports, exports
positions on one, trades atom records with the migration router, and is
stepped by the chip's step controller. Software reaches it over AHB-Lite.
This document says what is seen at those ports and registers, and is the
reference that the testbench and the reference model are written from.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``core_clk``
     - in
     - core clock, 941 ps (1.0625 GHz). Every port but AHB-Lite is on it.
   * - ``fab_clk``
     - in
     - fabric clock, 2.5 ns, asynchronous to ``core_clk``. Only AHB-Lite.
   * - ``core_rst_n``
     - in
     - core reset, active low, asynchronous assertion
   * - ``fab_rst_n``
     - in
     - fabric reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - 0 in functional use. 1 bypasses the reset synchronizers for scan.
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional use
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - in, out
     - scan chains. ``scan_out`` is 0 in functional use.

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own domain. While a reset is asserted, every valid and
ready output of its domain is low, from the first instant, so no port accepts
or offers a transfer while the logic behind it is in reset. The one exception
is ``ahb_hreadyout``, which AHB-Lite requires to be high during reset (see
`AHB-Lite during a reset`_).

After ``core_rst_n`` is released, the block clears every force sum, which takes
128 core cycles plus a few cycles of synchronizer delay (at most 140 cycles in
all). Until the clear is done, ``frcK_ready``, ``mig_in_ready`` and
``step_start_ready`` stay low and STATUS.INIT reads 1. ``step_start_ready``
rises one cycle before the other two. A testbench should wait for the first of
these readies rather than count cycles.

What each reset alone does:

.. list-table::
   :header-rows: 1

   * - reset
     - core side
     - fabric side (AHB-Lite)
   * - ``core_rst_n`` alone
     - Everything in the core domain returns to its reset state: atoms, slot
       map, staging, credits, step number, tables and counters. The atom store
       is emptied. Output credits return to 64.
     - Keeps running. An access that is waiting for the core domain ends with
       an ERROR response, unless the core performed it before the fall
       (`AHB-Lite during a reset`_). Every access that starts while the core
       reset is asserted gets ERROR. A transfer taken at the first to fourth
       rising edge of ``fab_clk`` after ``core_rst_n`` rises gets ERROR, and
       one taken at the fifth or later is served.
   * - ``fab_rst_n`` alone
     - Keeps every register, atom and transfer. A register write that was in
       mid-crossing when the fabric reset was asserted either takes effect or
       does not. The register then holds its old or its new value, never
       another.
     - The slave returns to idle. Accesses accepted during the reset get
       ERROR (below). The slave leaves reset at the second rising edge of
       ``fab_clk`` after ``fab_rst_n`` rises, and serves every access taken
       after that edge.

Force-return ports
------------------

There are three ports, K = 0, 1, 2, each with ``frcK_valid`` (in),
``frcK_ready`` (out) and ``frcK_data[143:0]`` (in). A flit is taken in a cycle
in which valid and ready are both high. ``frcK_ready`` comes from a register,
so it never depends on ``frcK_valid`` in the same cycle. The sender may hold
valid high with ready low, and may change the data while ready is low.

.. list-table:: Force flit
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - force x, signed fixed point
   * - 63:32
     - force y
   * - 95:64
     - force z
   * - 127:96
     - energy, signed fixed point
   * - 136:128
     - slot (8:7 slice, 6:0 slot in the slice)
   * - 138:137
     - class: 0 bonded, 1 range-limited, 2 long-range
   * - 143:139
     - reserved, ignored

A flit is added into the sums of its slot and class. Each of the four fields
is summed separately with 32-bit two's complement wrap, so the sums do not
depend on arrival order. Flits for one slot may arrive in any order and back
to back on any ports. A flit of class 3 is dropped and counts as a protocol
error (FRC_ERRORS).

With one class on each port and no update running, the three ports take one
flit each in every cycle (3,000 flits per 1,000 cycles) for as long as the
sender offers them, whatever slices the flits go to. The testbench's
``workload`` run measures this rate (figure ``flits_per_kcycle``) between
updates, with each port sending one flit for every slot in random order.

During an update, the consumes of each slice reserve its accumulate units of
the due classes for single cycles, one cycle in four with one integrator lane,
at times staggered between the slices. A port loses a cycle whenever every
flit it holds is bound for a slice whose unit is reserved in that cycle. The
rate of 3,000 per 1,000 cycles is therefore kept during an update when each
port sends to the four slices in rotation (slice 0, 1, 2, 3, 0 and so on), and
is not promised for any other pattern. Flits spread over the slices at random
often come two or three in a row for one slice, and the three ports then take
about 2,600 flits per 1,000 cycles. A port whose flits all go to one slice
loses up to one cycle in four.

When several ports carry one class, the four accumulate units of that class
serve them and the rate falls. The ``workload`` run measures 2,526 flits per
1,000 cycles with all three ports carrying class 0 to random slots (figure
``single_class_flits_per_kcycle``). That rate has no target.

Ready is low while the core reset or the clear after it lasts, and during the
drain of a step (below).

Position export port
--------------------

``pos_valid`` (out), ``pos_ready`` (in) and ``pos_data[127:0]`` (out). A word
is taken in a cycle in which both are high. Once valid is high, it and the
data stay unchanged until the word is taken.

.. list-table:: Position word
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - position x, signed fixed point
   * - 63:32
     - position y
   * - 95:64
     - position z
   * - 114:96
     - atom ID
   * - 118:115
     - atom type, which selects the dt/m entry
   * - 127:119
     - slot that holds the atom

A word is exported for every atom that an update integrates and keeps, and for
every inserted atom, as it is inserted. Within one slice the update's words
come in ascending slot order. The interleaving of the four slices, and the
place of an insert's word among them, is free. Within a slice an insert's
word comes before any update word of that atom. An atom is exported exactly
once per update in which it is integrated, plus once when it is inserted.

Migration ports
---------------

Migration in: ``mig_in_valid`` (in), ``mig_in_ready`` (out),
``mig_in_data[255:0]`` (in) and ``mig_in_credit`` (out). Migration out:
``mig_out_valid`` (out), ``mig_out_ready`` (in), ``mig_out_data[255:0]``
(out) and ``mig_out_credit`` (in). Both directions are valid/ready with the
same rules as the export port. The credits are local to the link between the
ASB and its adjoining migration router. The router alone holds the credits for
our input staging, and it copies each of our end-of-step markers to every
neighbour that we send to.

.. list-table:: Migration record
   :header-rows: 1

   * - bits
     - field
   * - 127:0
     - position word. The slot field is ignored on input. On output it is the
       slot that the atom left.
   * - 159:128
     - velocity x, signed fixed point
   * - 191:160
     - velocity y
   * - 223:192
     - velocity z
   * - 224
     - END: end-of-step marker. All other fields but STEP are zero.
   * - 225
     - INIT: initial load. The atom is integrated by the next update whatever
       its STEP.
   * - 231:226
     - reserved, zero on output, ignored on input
   * - 247:232
     - STEP: the step whose state the record holds, or for a marker the step
       that ended
   * - 255:248
     - reserved, zero on output, ignored on input

Input credits. The router starts with 64 credits after a core reset, one for
each entry of the input staging. Every record and every marker spends one.
``mig_in_credit`` is high for one cycle for each credit returned, so at most one
credit returns per cycle, and credits that fall due together return in
consecutive cycles. A credit is returned when a record is inserted into a slot,
when a marker is taken from the head of the staging, and when software drops
a record (CTRL.MIG_DROP). Records and markers are handled
strictly in arrival order. ``mig_in_ready`` is low only during reset and the
clear, or when the staging is full, which a sender that keeps to its credits
never sees.

Output credits. The ASB holds 64 credits after a core reset and spends one for
each record or marker that it sends. Each cycle with ``mig_out_credit`` high
returns one. A credit returned beyond 64 is dropped and sets ERR.CREDIT.

Inserting. A record (END = 0) is given a free slot as soon as it reaches the
head of the input staging, at any time, in any phase of a step. Its position
word, with the new slot, is exported at once, and its credit returned. The
slot is chosen by the block: slices are taken in rotation from the slice after the one last used, skipping
full ones,
and the lowest free slot of the slice. The testbench learns the slot from the
exported word. Whether the update integrates the new atom follows from its
STEP, where ``U`` is the number of the next update whose slots are not yet
fixed (STEP register, `Step control`_), as it stands when the insert into the
slice begins (not when the record entered the staging):

- INIT = 1 (whatever its STEP, with no error), or STEP = U - 1: the atom is
  integrated by update U.
- STEP = U: the atom already holds the state of step U, so update U leaves it
  alone and update U + 1 integrates it.
- An atom inserted after update U has fixed its slots is never integrated by
  it.

Any other STEP is treated as STEP = U - 1 and sets ERR.MIG_STEP.

No free slot. A record that finds no free slot stays at the head of the
staging, and everything behind it waits. It is retried whenever a slot is
freed. If it still has no slot at the moment an update ends in all four slices,
ERR.MIG_OVERFLOW is set. A record that arrives after an update has ended and
waits for the next update does not set it at once, because that update may
free a slot. Step done then waits, because the markers behind the
record are not counted, until a slot is freed or software writes
CTRL.MIG_DROP, which discards the head record and returns its credit.

Markers in. A marker is taken from the head of the staging once every record
ahead of it has been inserted and its word taken on ``pos_``, and its credit
returns then. It counts for the step that its STEP names. The next step done
ends step ``S``, which is U - 1 from the moment an update fixes its slots
until that update's step done rises, and U at all other times. A marker with
STEP = S counts towards that step done. One with STEP = S + 1 is kept for the
step done after it, because a neighbour that waits only for our markers can
be a step ahead of one that is still in step S. A marker of any other step
counts for neither and sets ERR.MIG_STEP. A marker is judged two cycles after
it leaves the head, so a marker of step S beyond the expected number that
leaves the head as step done rises can set ERR.MIG_STEP. For example, with
MARKERS_EXPECTED
= 2, neighbour A's markers of steps 4 and 5 can both arrive while neighbour B
is still in step 4. Step done of step 4 then waits for B's marker of step 4,
a record that B sends ahead of that marker is inserted while U = 5 and
integrated by update 5, and A's marker of step 5 counts towards the step done
of step 5.

Leaving. An atom that an update finds outside the home box is flagged and
counted in LEFT_COUNT. On a step on which all three classes are due (STEP
multiple of 4), a flagged atom is not exported. Its record, holding the new
position and velocity with STEP = n and INIT = 0, goes to ``mig_out`` and its
slot is freed. On other steps the flagged atom stays and is exported as usual.
A record goes straight to the port when the output staging is empty and a
credit is held, and is staged otherwise. When the output staging is full, the
slice's update waits and the leaving atom keeps its slot until there is room.
Two full tiles that trade more atoms in one step than the 64 entries of each
staging can hold would wait on each other, so the chip's migration policy must
keep the atoms leaving a tile in one step, per router link, to 64 or fewer.

When every slice has ended the update of step n and the last leaving record of
that step is queued, the ASB queues one marker (END = 1, STEP = n), also when no atom left. Records and markers
leave in the order queued.

If the output staging is full at that point, the marker waits until every
record of step n has found room in it, which needs ``mig_out`` to send records
as its credits allow. The marker is never dropped, and no record of a later
step goes ahead of it. Step done does not wait for the marker, but the drain
of step n + 1 does (`Step control`_), so the next update cannot start before
the marker is queued.

Step control
------------

``step_start_valid`` (in), ``step_start_ready`` (out), ``step_done_valid``
(out) and ``step_done_ready`` (in), each pair valid/ready. The STEP register
holds ``U``, the number of the next step to be started. Class 0 is due on every
step, class 1 when U mod 2 = 0, and class 2 when U mod 4 = 0.

1. Force phase. The ports take flits, which are summed. The sender must send
   every flit of step U before, or in the same cycle as, the step start of U.
2. Start. ``step_start_ready`` is high when the block is out of reset and
   clear, and the previous step done has been taken. Taking step start
   begins the drain. From the next cycle the three ``frcK_ready`` are low.
3. Drain. The block waits until every flit taken has reached its sum. Flits
   still waiting in the port queues are summed first, each accumulate unit
   taking one per cycle. With no flit waiting inside and nothing else holding
   the drain, the ports are closed for at most 16 cycles. Two conditions hold
   the drain longer, and the ports stay closed while either lasts:

   - An insert that began no later than the cycle of step start has not yet
     been written into its slot. The insert needs a free entry in the export
     queue of its slice, so while ``pos_ready`` is low it can wait until the
     port has taken a word of that slice. No new insert begins during the
     drain.
   - The end-of-step marker of the previous update has not been queued,
     because the output staging is full (see `Migration ports`_). This ends
     once ``mig_out`` has sent enough records to make room for the records
     still ahead of the marker.

   A low ``pos_ready`` with no insert under way does not hold the drain.
4. Update. The slots that hold an atom when the drain ends are fixed for the
   update, minus those excluded by their STEP. STEP becomes U + 1 at this
   point, and the force ports open again. Any flit taken from now on belongs
   to step U + 1. Every slice integrates its fixed slots in slot order and
   exports each new position word.
5. Done. ``step_done_valid`` rises when every slice has ended the update and
   every exported word has been taken on ``pos_``, and MARKERS_EXPECTED
   markers of the step that it ends have been counted (`Migration ports`_,
   Markers in). The word of a record inserted after the update has ended,
   with no marker that this step done counts behind it, may still wait on
   ``pos_``. Step done stays high until taken. When it rises, the markers of
   its step are used up, any beyond the expected number included, and the
   markers kept for the next step count towards the next step done. Step
   done does not wait for the output staging to empty.

A flit of a due class for a slot that the update has fixed but not yet reached
(its consume has not yet entered the accumulate unit) is a protocol error, because its force needs that slot's new position. It is
summed into the step being integrated and counted in FRC_ERRORS. A flit for a
slot that holds no atom is not detected. Its sum waits in that slot.

With 512 atoms, one flit class per port until step start, ``pos_ready`` high
and no migration, step done rises within 600 cycles of taking step start.

Integration
-----------

For each fixed atom, with the sums consumed by the update (zero for a class
that is not due) and all arithmetic in 32-bit two's complement unless stated:

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
   * - force
     - ``F = Fb + 2*Fr + 4*Fl`` per axis, wrapping
   * - velocity step
     - ``dv = (F * DTM[type]) >>> 16``, with F signed, DTM[type] an unsigned
       16-bit value and the 48-bit product shifted arithmetically
   * - velocity
     - ``v' = v + dv``, wrapping
   * - position
     - ``p' = p + (v' >>> POS_SHIFT)``, arithmetic shift, wrapping
   * - home box
     - the atom is outside when on any axis ``p' < LO`` or ``p' > HI``
       (signed)

Consuming a class sets its sums of that slot to zero in the same operation, so
a flit of the next step that arrives in the meantime is summed from zero and
is never lost. Sums of classes that are not due carry over to later steps. For
every consumed class, the energy sums over the update are kept per class in
ENERGY registers (not weighted).

AHB-Lite
--------

The slave follows AHB-Lite on ``fab_clk``. Only single 32-bit accesses are
supported. A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high. ``ahb_haddr[11:0]`` selects the register, and the
upper bits are not decoded. ``ahb_hburst`` and ``ahb_hprot`` are ignored.
Every access crosses to the core domain, so ``ahb_hreadyout`` is low for
several fabric cycles (7 or 8 with the clocks at their nominal periods). The
address, write flag and write data are taken at the first rising edge of the
data phase, and the request leaves for the core two fabric cycles later.
An access with ``ahb_hsize`` other than 2, an unaligned address or an address
not in the table below gets an ERROR response at once: ``ahb_hresp`` high with
``ahb_hreadyout`` low for one cycle, then both high for one cycle. A write to a
read-only register is ignored with an OKAY response.

AHB-Lite during a reset
~~~~~~~~~~~~~~~~~~~~~~~

While the fabric reset lasts (from ``fab_rst_n`` falling until the second
rising edge of ``fab_clk`` after it rises, the synchronizer's delay),
``ahb_hreadyout`` is high and ``ahb_hresp`` low when idle, and a transfer taken
then gets the two-cycle ERROR response. The access is not performed. A transfer
taken at the first or second rising edge after ``fab_rst_n`` rises therefore
gets ERROR, and one taken at the third or later is served. At power-up, with
``fab_rst_n`` low, ``ahb_hreadyout`` is high from the first rising edge of
``fab_clk`` and ``ahb_hresp`` low from the second. A fabric reset asserted
during an ERROR response lets it finish: ``ahb_hreadyout`` stays low until the
next rising edge of ``fab_clk``, and then ``ahb_hreadyout`` and ``ahb_hresp``
are high for one cycle.

The slave takes a write's data at the first rising edge of ``fab_clk`` in its
data phase at which no earlier crossing is still open (normally the first). A
write caught by the fabric reset takes effect if ``fab_rst_n`` falls after
that edge, and is dropped if it falls before. The register then holds its new
or its old value.

While the core domain is in reset, a transfer gets ERROR and is not
performed, whatever the length of the reset. The slave takes the fall of ``core_rst_n`` through a synchronizer,
so a transfer taken at the first or second rising edge of ``fab_clk`` after
it can wait up to three cycles before its ERROR response. An access already
waiting for the core ends with ERROR in the same way. One that the core
performed before ``core_rst_n`` fell can still end OKAY, its response cycle
beginning at the first or second rising edge of ``fab_clk`` after the fall, a
read with the value read. A transfer taken at the
first to fourth rising edge of ``fab_clk`` after ``core_rst_n`` rises gets
ERROR, and one taken at the fifth or later is served.

Registers
~~~~~~~~~

All registers are 32 bits. Unused bits read 0. Reset values apply after a core
reset. A fabric reset changes none of them.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - CTRL
     - W
     - 0
     - bit 0 MIG_DROP: writing 1 discards the record waiting at the head of
       the input staging for a free slot, if there is one, and returns its
       credit. Reads 0.
   * - 0x004
     - STATUS
     - R
     -
     - bit 0 INIT (force sums being cleared), bit 1 DRAIN, bit 2 UPDATE,
       bit 3 DONE (step done waiting to be taken). At most one bit is set.
       DRAIN is set from step start until the slots are fixed, UPDATE from
       then until step done rises (also while step done waits for markers),
       and DONE until step done is taken.
   * - 0x008
     - STEP
     - RW
     - 0
     - bits 15:0, U, the number of the next step to be started. A write
       takes effect only when no step is in progress (STATUS bits 1 to 3
       clear) and is ignored otherwise.
   * - 0x00C
     - POS_SHIFT
     - RW
     - 0
     - bits 4:0, the right shift applied to velocity for the position step
   * - 0x010, 0x014, 0x018
     - LO_X, LO_Y, LO_Z
     - RW
     - 0x80000000
     - lower home-box bound on each axis, signed
   * - 0x01C, 0x020, 0x024
     - HI_X, HI_Y, HI_Z
     - RW
     - 0x7FFFFFFF
     - upper home-box bound on each axis, signed
   * - 0x028
     - MARKERS_EXPECTED
     - RW
     - 0
     - bits 3:0, end-of-step markers that step done waits for
   * - 0x02C
     - MARKERS_SEEN
     - R
     - 0
     - bits 7:0, markers counted towards the next step done, and bits 15:8,
       markers kept for the step done after it. Each saturates at 255, and a
       marker beyond that is lost, though its credit still returns. A write
       to STEP leaves both as they are.
   * - 0x030
     - ATOM_COUNT
     - R
     - 0
     - bits 9:0, atoms held
   * - 0x034
     - LEFT_COUNT
     - R
     - 0
     - bits 9:0, atoms flagged outside the home box by the last update. It
       is cleared when an update fixes its slots and counts as that update
       flags atoms.
   * - 0x038
     - MIG_IN_COUNT
     - R
     - 0
     - bits 15:0, records inserted, wrapping
   * - 0x03C
     - MIG_OUT_COUNT
     - R
     - 0
     - bits 15:0, records sent on ``mig_out`` (markers not counted), wrapping
   * - 0x040
     - ERR
     - RW1C
     - 0
     - bit 0 MIG_OVERFLOW, bit 1 MIG_STEP (a record or a marker of an
       unexpected step), bit 2 CREDIT. Writing 1 clears bits 0 to 2. Bit 3
       FRC reads 1 while FRC_ERRORS is not zero, and a write does not change
       it.
   * - 0x044
     - FRC_ERRORS
     - RW
     - 0
     - bits 15:0, force protocol errors, saturating. Any write clears it.
       Each slice holds up to 256 errors not yet reported, and a burst beyond
       that in one slice is counted short.
   * - 0x048, 0x04C
     - ENERGY0_LO, ENERGY0_HI
     - R
     - 0
     - class 0 energy summed over the last update, 64-bit signed
   * - 0x050, 0x054
     - ENERGY1_LO, ENERGY1_HI
     - R
     - 0
     - class 1, as above
   * - 0x058, 0x05C
     - ENERGY2_LO, ENERGY2_HI
     - R
     - 0
     - class 2, as above
   * - 0x100 to 0x13C
     - DTM0 to DTM15
     - RW
     - 0
     - bits 15:0, dt/m scale of each atom type, unsigned, 16 fraction bits

ENERGY registers take their new value when step done rises, so both halves
read between two step dones belong to one update. A class that is not due in
an update reads 0 for it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two or more flits for one slot and class, in one cycle or back to back
     - all are summed, in any order, with no stall
   * - a consume of a slot's sum and a flit for that slot
     - the flit is summed either into the consumed value or into the fresh
       zero sum. It goes into the consumed value only if it was taken before
       the drain ended or is a protocol error as described above.
   * - an insert and the update in one slice
     - both go ahead. The integrator gives the insert a free bank cycle, which
       may delay its own work by a cycle.
   * - an insert into a slot and the update fixing its slots
     - the insert either ends before the slots are fixed (and STEP decides) or
       after (and the atom waits for the next update). It never half-counts.
   * - a leaving atom freeing a slot and a record waiting for one
     - the record can take the slot in the next cycles, in the same update
   * - a write to DTM, POS_SHIFT or the home box during an update
     - which atoms of that update, and which axes of an atom, see the new
       value is free. Software writes them between step done and step start.
   * - a write to STEP during a step
     - ignored
   * - AHB access and core reset
     - ERROR, the access is not performed, unless the core performed it
       before the fall (`AHB-Lite during a reset`_)
   * - AHB access and fabric reset
     - ERROR for an access taken during the reset. A write caught in
       mid-crossing either takes effect or not (`AHB-Lite during a reset`_).
   * - ``mig_out_credit`` and a send in one cycle
     - both count: the credit count changes by zero
