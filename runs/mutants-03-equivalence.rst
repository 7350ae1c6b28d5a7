Mutants 03: equivalence of the survivors
========================================

Six mutants of the RTL survive the benches: two in the slice's accumulate
unit, two in its integrator, one in its ingress register and one in the
migration unit of the top. Mutants 01 argued that none of them changes the
ports. This record puts each of them to the equivalence checker, as the mutant
against the frozen RTL on the smallest module that holds it, and says for each
one that is not proved why no tool decides it and which argument still stands.
None of the six is proved.

The mutant list
---------------

The exact changes come from the sign-off command's own list, from two runs of
its mutants check alone made for this record (slice in 405 s, top in 1,070 s,
each at two cores). They drew as before, and the survivors are the same six.
Top 93, 94, 103 and 108 also survive Rev B's draw. Rev B's patch touches none
of their modules but ``asb_mig``, and leaves ``u_mi_data`` as it is.

.. list-table::
   :header-rows: 1

   * - mutant
     - place in the list
     - change
   * - slice 8
     - asb_rf_128x64.sv:13, class 2
     - read enable of ``u_rf_ze`` stuck at 1 at the macro's pin
   * - slice 105
     - asb_integ.sv:246
     - ``!rst_n`` stuck at 1 in the enable of ``u_type_gate``, so the gate of
       ``atom_type`` is always open
   * - top 93
     - asb_top_register.sv:20, ``u_mig.u_mi_data``
     - ``!rst_n`` stuck at 0 in ``load || !rst_n``, so the gate no longer
       opens in reset
   * - top 94
     - asb_accum.sv:186, slice 1 class 0
     - bit 5 of the next value of ``init_slot`` inverted, in reset and in
       counting
   * - top 103
     - asb_slice_integ_lane.sv:176, slice 2
     - ``!rst_n`` stuck at 0 in the enable of ``u_mul_gate``
   * - top 108
     - asb_slice_ingress.sv:45, slice 2
     - ``op_valid`` loses its reset

Each mutant is a patch in ``tests/mutants`` (``slice8.patch``, ``top93.patch``
and so on). The list names a net of one instance. The patch changes the
module's source, which is the same thing within the unit checked. Top 93 is
the exception, since ``asb_top_register`` serves every register bank of the
migration unit, so its patch adds a mutated copy of the module that only
``u_mi_data`` instantiates. The list does not say which class of top 108 loses
its reset, so the patch takes it from all three.

How the check runs
------------------

``make mutant-equiv-NAME`` extracts the committed ``rtl`` and ``macros``
twice, patches one copy, writes the reference from the other, synthesizes the
patched unit with the level's register rules and runs the equivalence checker.
The run starts from a reset held for two clock edges, with scan off, and the
reference may power up in whatever state serves. Registers are free, so a
register may be matched by its behaviour and not only by its name. Only exit 0
counts as a proof. The tools' README names the settings, and the checker's own
lines for every run below are kept with the tools' log excerpts.
``make mutants-equiv`` runs every survivor's check in a row.

A few properties of the checker decide most of what follows.

* The kit's memories are boxes, and their input pins are compare points like
  the ports. A check can name a memory model to be compiled on both sides
  instead (``-model`` in the check's name).
* The reset is held only at the start. After it the reset pin is an ordinary
  input that may change in either half of a clock cycle. The difference found
  for top 103 drives it low in the low phase alone, which opens every clock
  gate that the reset forces open without resetting any flop.
* A frame is half a clock cycle, so the two reset edges take frames 0 to 3.
* The checker takes constants on inputs and nothing else, so it can't be told
  that an input stays low in some state of the design.

The check was first shown to fail on a bad input and to pass on a good one
(``make mutants-equiv-fail``). The caught slice 15 (``'!rst_n'`` stuck at 1 in
the enable of the lane's ``u_tag_gate``, a clock gate that is always open as
in slice 105) is found different at the lane's ``record`` output, eight frames
in, with the tag gate's enable as the point that differs (14 s). The unmutated
lane, extracted and synthesized in the same way, is proved equivalent (5 s).

Results
-------

Times are the whole target at two threads, from its first run, with other
checks running beside it. The short checks and the model of slice 8 were
repeated on the committed rules with the same differences (the model of slice
8 then took 10 min 48 s beside the model checks below).

.. list-table::
   :header-rows: 1

   * - mutant
     - unit
     - target
     - result
     - time
   * - slice 8
     - ``asb_accum``
     - ``mutant-equiv-slice8``
     - not equivalent at the unit's ports: the register file's read enable
       pin, at the first frame
     - 4 s
   * - slice 8
     - ``asb_accum`` with the register file's model
     - ``mutant-equiv-slice8-model``
     - not equivalent at the unit's ports: ``consumed_sum[97]``, at frame 9
     - 7 min 33 s
   * - slice 105
     - ``asb_integ``
     - ``mutant-equiv-slice105``
     - undecided: no relation between the registers found within the budget
       (exit 2 at 815 s)
     - 13 min 38 s
   * - top 93
     - ``asb_mig``
     - ``mutant-equiv-top93``
     - not equivalent at the unit's ports: ``mi_data[0]``, at frame 5
     - 20 s
   * - top 94
     - ``asb_accum``
     - ``mutant-equiv-top94``
     - not equivalent at the unit's ports: write address bit 5 of the
       register files, at frame 2
     - 4 s
   * - top 94
     - ``asb_accum`` with the register file's model
     - ``mutant-equiv-top94-model``
     - not equivalent at the unit's ports: ``consumed_sum[0]``, at frame 10
     - 1 min 43 s
   * - top 103
     - ``asb_slice_integ_lane``
     - ``mutant-equiv-top103``
     - not equivalent at the unit's ports: ``record[0]``, at frame 10
     - 11 s
   * - top 103
     - ``asb_integ``
     - ``mutant-equiv-top103-integ``
     - undecided: no relation between the registers found within the budget
       (exit 2 at 839 s)
     - 14 min 2 s
   * - top 108
     - ``asb_slice_ingress``
     - ``mutant-equiv-top108``
     - not equivalent at the unit's ports: ``op_valid[0]``, at frame 5
     - 3 s

Why none is proved
------------------

Slice 8. With the register file as a box, the read enable is a pin of the box
and differs from the first cycle, so the accumulate unit is the wrong unit.
With the model compiled in, the difference moves into the data: the model's
read register now loads at every edge, and a low reset pin after a read opens
the add stage's gate, which loads a different word into ``add_read`` and from
there into ``recent_sum``, which is ``consumed_sum``. The integrator reads
``consumed_sum`` only in a consume, which follows a valid operation that loads
``recent_sum`` again, so the equivalence holds at the slice's ports. That unit
holds six register files, and each must be compiled in for its read enable to
stop being a compare point (49,152 bits against the 16,384 that took 7.5
minutes here). The read register's next-state function also changes, so the
property is sequential. The argument of Mutants 01 stands.

Slice 105. The mutant loads ``atom_type`` at every edge, so its register has a
new next-state function and cannot be paired with the reference's. The
equivalence rests on a relation that holds only at some edges: ``atom_type``
is equal in both designs at every edge where the lane loads ``dtm_q`` in
operation, because both loaded it at the stage 6 edge just before. After a
reset that comes in mid-operation the two copies of ``dtm_q`` differ, and that
difference is overwritten before any ``finish`` reads it. The checker finds no
such relation and gives no answer. It gives none either when the registers
without a reset are left free after the reset, a weaker claim that takes the
loads of the first reset out of the question (842 s, with
``MUTANT_UNSET=chosen_after_reset``).

Top 93. ``mi_data`` is a port of the migration unit, and the reference loads
``beat_word`` into it during reset while the mutant keeps its power-up value,
so the unit differs from the first cycle after the reset. The equivalence
holds only where ``mi_data`` is read, in the slices, which take it only with a
beat that they accept under ``mi_valid`` and ``mi_ready`` (Slice ports, the
insert beats). The slices are hardened boxes at the top, and the top with four
slices in RTL is far beyond a checker's unit. The argument of Mutants 01
stands: ``mi_valid`` is low from reset until an insert starts, and the start
loads the first beat into ``mi_data`` at the same edge.

Top 94. ``init_slot`` is the register files' write address during the clear,
and the mutant walks it in another order (32, 1, 34, 3 and so on), so the
write address pins differ from the second frame. With the model compiled in,
an operation that arrives during the clear reads an entry that one design has
cleared and the other has not. The equivalence needs the environment's promise
that no operation reaches the unit before the clear ends (ASB interface,
Clocks and resets: the force ports stay not ready until it is done), which the
checker can't take, and the changed counter makes the property sequential. The
arithmetic of Mutants 01 was checked by enumeration: the sequence from 32 with
step (n + 1) xor 32 visits all 128 addresses and reaches 127 at the 128th
value, as the plain count does, so ``init_busy`` falls at the same edge. The
mutant's ``init_slot`` then rests at 32 where the reference's rests at 0, and
nothing reads it before the next reset sets it.

Top 103. The lane's ``record`` output shows the position and velocity
registers in every cycle, and a reset after the initial one lets the reference
load the multiplier stage where the mutant does not, so the lane differs. At
the integrator ``record`` leaves only with ``finish``, and there the checker
gives no answer. The multiplier registers have a new next-state function, and
the relation needed (equal whenever ``mul_valid`` is high) is again one that
holds only at some edges. The weaker claim with registers free after the reset
gets no answer either (842 s). The argument of Mutants 01 stands.

Top 108. ``op_valid`` is a port of the ingress and takes ``take`` at the last
reset edge in the mutant, so the ingress differs right after reset. In the
slice ``op_valid`` is the register files' read enable, a box pin, and the
equivalence further needs the top's crossbar to be reset with the slice
(``acc_sel`` low from the second reset edge) and no flit before the clear
ends. Neither can be given to the checker. The equivalence holds only for a
functional reset. That reset reaches the slice through two synchronizers in a
row, each released two edges late (ASB design plan, Reset), so the slice sees
it for at least four edges. A one-edge reset in test mode lets an operation
into the clear, which the design's assertion ``a_no_op_in_init`` reports
(Mutants 01).

Model checking as a stand-in
----------------------------

Where the checker gave no answer, slice 105 and top 103 at the integrator, we
tried an open model checker (``make mutant-prove-NAME``). Yosys reads both
integrators side by side in one harness, the mutant's modules renamed, from a
start of zeros (as the sign-off command's own mutant proofs start) and a reset
over the first edge. Every other input is free in each half cycle, and the
kit's clock gate is modelled as a latch and an AND gate. ABC's PDR is to prove
the outputs equal in every cycle, ``PROVE_TASK=kind`` tries plain induction
and ``PROVE_TASK=bmc`` searches for a difference. On the caught slice 15 the
bounded search finds the difference at half cycle 37 in 21 s.

.. list-table::
   :header-rows: 1

   * - mutant
     - task
     - result
     - time
   * - slice 105
     - pdr
     - no answer at the limit
     - 30 min
   * - top 103
     - pdr
     - no answer at the limit
     - 30 min
   * - slice 105
     - kind
     - induction over 48 half cycles fails
     - 49 s
   * - slice 105
     - bmc
     - no difference in half cycles 0 to 37, then no answer for the 38th,
       where the lanes' multipliers first take part
     - 30 min

Plain induction has to fail here, since two copies started from states that no
reset reaches can hide a difference for longer than any window. PDR would have
to find the conditional relations itself, and did not within the limit. So no
tool at hand decides either mutant. The bounded search says only that no
difference shows in the first 18 cycles after reset.

Open
----

Nothing here is proved, so the six survivors stay equivalent by argument
alone. The checks at the slice's ports, with all six register files compiled
in, were not run, nor was any check on the Rev B sources. The traces of the
checker's differences were read for top 103 only. The model checks stopped at
their 30-minute limits, and a longer run was not tried.
