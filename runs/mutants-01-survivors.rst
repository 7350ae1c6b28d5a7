Mutants 01: the survivors of the last draws
===========================================

The mutant check of the last sign-off runs left five survivors in the
slice's draw and six in the top's. Both levels run the same bench around
``asb_top``, so a mutant of the slice can only be seen at the top's ports.
We read each survivor against the RTL and the documents, and answered it
with a test where some port sequence tells it apart, or with an argument
where none does. Seven now fail a run, and five are equivalent at the ports.
One of these five (top 108) is also reported by the design's own assertion
in the new ``test_mode`` run, which the sign-off command's mutant runs leave
out.

.. list-table::
   :header-rows: 1

   * - level
     - number
     - module
     - change
     - answer
   * - asb_slice
     - 8
     - ``asb_rf_128x64`` (class 2, file ``u_rf_ze``)
     - read enable of the register file stuck at 1
     - equivalent (below)
   * - asb_slice
     - 95
     - ``asb_slice_export``
     - ``idle`` ignores ``px_valid``
     - ``reset_core``, update held by ``pos_ready`` with two atoms a slice
   * - asb_slice
     - 103
     - ``asb_slice``
     - ``frc_error`` loses its reset
     - ``test_mode``, reset over one edge with errors in the backlog
   * - asb_slice
     - 105
     - ``asb_integ``
     - clock gate of ``atom_type`` always open
     - equivalent (below)
   * - asb_slice
     - 107
     - ``asb_slice_export``
     - ``px_valid`` rises whenever ``px_ready`` is low
     - ``reset_core``, update of an empty tile after a reset
   * - asb_top
     - 13
     - ``asb_reset_sync`` (``u_migration_port_reset``)
     - bypass cell input A2 stuck at 0, so test mode no longer bypasses the
       migration ports' reset stage
     - ``test_mode``, pulse between two edges with a marker waiting on
       ``mig_out``
   * - asb_top
     - 93
     - ``asb_top_register`` (``u_mig.u_mi_data``)
     - clock gate not opened by reset
     - equivalent (below)
   * - asb_top
     - 94
     - ``asb_accum`` (slice 1, class 0)
     - bit 5 of the next value of ``init_slot`` inverted, in reset and in
       counting
     - equivalent (below)
   * - asb_top
     - 97
     - ``asb_mig``
     - ``fill_marker`` ignores ``leave_free``
     - ``credits``, marker queued behind a full output staging
   * - asb_top
     - 103
     - ``asb_slice_integ_lane`` (slice 2)
     - clock gate of the multiplier stage not opened by reset
     - equivalent (below)
   * - asb_top
     - 108
     - ``asb_slice_ingress`` (slice 2)
     - ``op_valid`` loses its reset
     - equivalent at the ports (below). ``test_mode`` reports it through the
       design's assertion ``a_no_op_in_init``

Tests
-----

Export held at the end of an update (slice 95). The slice ports document
keeps ``upd_busy`` high until every export beat has been taken on ``px_``,
and the marker of a step is queued only when every slice has ended its
update. The merge holds one word per slice and one more in the port
register. With two atoms in each slice and ``pos_ready`` low from before step
start, three slices still hold a beat, so no marker may leave. The mutant
lets every slice end as soon as its queue has returned all entries, and the
marker leaves on ``mig_out`` while ``pos_ready`` is still low. The check is
in a new part at the end of ``reset_core``.

Update of an empty tile (slice 107). In the first cycle after a reset the
merge's ``px_ready`` is still low, and the mutant then raises ``px_valid``
on a stale beat. The merge keeps it as a low beat and stays busy until a
real high beat replaces it. Any update that exports a word from every slice
hides this, which every test did. ``reset_core`` now ends with a reset and a
step on the emptied tile, and step done never comes under the mutant.

Marker behind a full output staging (top 97). With ``mig_out_ready`` low, two
all-due updates send 40 and 26 leaving records, and the first update's marker
lies between them. That fills the port register, the staged entry, the 64
entries of the staging and the leave register, so the second marker finds
the leave register taken by a record that has no room. The mutant loads
nothing and drops the marker, and ``credits`` then waits for it in vain. The
two counts follow the capacity of the output path, so a change to that path
needs new counts.

Core resets in test mode (slice 103, top 13 and 108). With ``test_mode``
high the pin drives every reset without a synchronizer, and a reset can be
as short as one core edge. The new run ``test_mode`` uses that three times.

* After an all-due update whose flits for slice 0 came ahead of its
  integrator, the slice's backlog of protocol errors is still draining. A
  reset over one edge must leave FRC_ERRORS at 0. Without the reset of
  ``frc_error`` the last pulse before the reset is counted after it, and ERR
  reads 0x8.
* Three flits for slice 2 are taken together and reach its ingress register
  in the cycle that ends with the reset edge. Without the reset of
  ``op_valid`` the operations enter the accumulate units while they clear
  their files, which the design's assertion ``a_no_op_in_init`` reports. No
  port shows this (see top 108 below).
* A pulse between two core edges and two fabric edges resets nothing in test
  mode. With a marker waiting on ``mig_out`` and ready low, ``mig_out_valid``
  must still be high at the next edge. The mutant holds the migration ports
  low for two more edges.

Each one-edge reset also spans a fabric edge, so that both sides of the
register block see it. The scoreboard now follows a core reset in test mode
only when a core edge sees the pin low.

Equivalent mutants
------------------

Slice 8. The add stage loads the read data only in the cycle after a read
(``read_valid``) and during reset. In that cycle the file returns the word
read at the operation's own edge with either enable, because the mutant's
extra reads come at edges where no operation reads. The values loaded during
reset reach ``recent_sum`` and ``older_sum``, and every use of those waits
for a valid operation that loads them again. A read at the edge of a write
returns the same old data in both.

Slice 105. ``atom_type`` is read only through ``dtm``, which the lane loads
at the edge that ends stage 7. At that edge ``atom_type`` holds the value
loaded at the stage 6 edge, from the same bank data in both designs, and the
mutant's extra load at the stage 7 edge comes too late to matter. This holds
for one and for two lanes.

Top 93. ``u_mi_data`` has no reset value, so the open gate only loaded
whatever ``beat_word`` held during reset. ``mi_valid`` is low from reset
until an insert starts, and the start loads the first beat into ``mi_data``
at the same edge. The slices read ``mi_data`` only when they take a beat.

Top 94. The mutant inverts bit 5 of the counter's next value in both arms
of the reset mux, so the clear starts at 32 and steps by (n + 1) xor 32.
That sequence visits all 128 addresses and reaches 127 after 128 cycles,
exactly as the plain count does. Every file entry is cleared, ``init_busy``
falls at the same edge, and no operation can reach the unit during the
clear.

Top 108. Without its reset, ``op_valid`` takes the ingress's ``take`` at the
first reset edge. A functional reset lasts at least four edges at the slice,
and the crossbar and the integrator are reset at the first, so ``op_valid``
is low again from the second edge. Only a one-edge reset in test mode lets
an operation through, and it reaches the write stage while ``init_busy`` is
high, where the clear writes zero to the clear's own address. Its sum in
``recent_sum`` is never forwarded, since no flit can reach the unit before
the clear ends.

Top 103. The multiplier stage has no reset. Its registers are read only by
the velocity stage at ``mul_valid`` edges, which follow the loads at
``feed_valid`` edges. What the velocity, axis and check registers take during
reset is overwritten before ``finish`` or ``outside`` use it. In a four-state
run ``check_axis`` stays unknown until the first atom, but ``finish`` and
``outside`` are gated by ``check_valid`` and stay known.

How they were run
-----------------

Every mutant was applied by hand to a scratch copy of the RTL, each behind a
plusarg of its own and, for the top's survivors, only in the named instance.
The bench was built with the simulator as the sign-off command builds it,
and each new or changed run was repeated with each mutant and without any.

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - unmutated
     - mutant
   * - slice 95
     - ``reset_core``
     - BENCH PASS
     - the end-of-step marker left while every slice but one still held an
       export beat
   * - slice 107
     - ``reset_core``
     - BENCH PASS
     - step done of step 1 not taken 1000 cycles after step start
   * - top 97
     - ``credits``
     - BENCH PASS
     - migration out still owes 1 records and markers after 2000 cycles
   * - slice 103
     - ``test_mode``
     - BENCH PASS
     - register 0x040 reads 0x00000008, expected 0x00000000
   * - top 108
     - ``test_mode``
     - BENCH PASS
     - assertion ``a_no_op_in_init`` failed in ``u_slice2.g_class[0].u_accum``
   * - top 13
     - ``test_mode``
     - BENCH PASS
     - mig_out_valid fell or mig_out_data changed before the record was taken

All twelve runs pass on the unmutated design.

The sign-off command's bench and mutants checks were then run on the
committed bench at both levels, each into a folder of our own. Both bench
checks passed with all twelve runs (7.6 s and 7.3 s of simulation). The
draws were the same as before.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
     - survivors after
   * - asb_slice
     - all
     - 29 of 30
     - 29 of 30
     - 8
   * - asb_slice
     - control
     - 16 of 20
     - 19 of 20
     - 105
   * - asb_top
     - all
     - 29 of 30
     - 30 of 30
     - none
   * - asb_top
     - control
     - 15 of 20
     - 16 of 20
     - 93, 94, 103, 108

The command caught slice 95 and 107 in ``reset_core``, slice 103 and top 13
in ``test_mode``, and top 97 in ``credits``. Its mutant runs simulate the RTL
without assertions, so top 108 passes ``test_mode`` there, as the
equivalence above predicts. The remaining survivors are the five equivalent
mutants.

Only the bench and mutants checks were run. Coverage and the gate-level
runs of the new and changed runs were not, because this checkout holds no
synthesized netlist. The four-state check of the top's RTL passed with the
shared clock module.

Findings
--------

The accumulate unit's assertion ``a_write_latency`` looks two cycles back,
across a reset that lasts fewer than three core edges, and fails on the
unmutated design after a one-edge reset in test mode if an operation entered
the unit just before it. Functional resets last at least four edges at the
slice, so it never fired there. The ``test_mode`` run now sends the flits of
slice 2 into a one-edge reset 1 to 6 cycles after the port takes them, which
puts an operation at each stage of the accumulate unit when the reset comes.
With the assertion as it stood the bench failed there (sign-off's bench
check, ``test=test_mode``: "Assertion failed in
asb_tb.dut.u_slice2.g_class[0].u_accum.a_write_latency"). The assertion now
also needs the reset to have been high at the two edges it looks back over.
This is an RTL change after the freeze, for this failing test. It changes no
logic and no line number, and the bench then passed all 15 items.
