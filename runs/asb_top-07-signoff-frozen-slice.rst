asb_top 07: the top on the frozen slice, and its second sign-off
================================================================

The top was laid out again from synthesis against the views of the slice of
record 09 (74.304 x 185.49 um), which makes the die 348.300 x 278.640 um, and
with the slice's abstract opened above its pins (record 05). Detailed routing
converged to no violation, and the routed repair buffered ``test_mode`` again
(its only input without a buffer) and ended at +7.5 ps of setup and +10.2 ps
of hold on its own extraction. The flow's final report read +5.9 ps at the
slow corner and +10.2 ps of hold at the fast one.

Sign-off ran on 6 cores with ``--record``, from the tree of commit 442e9a9
with the crossings and unread inputs listed and the top's rows taken off the
pending list. Every check that finished passed but one:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack, corners, clocks, electrical, sdc, constrained, exceptions
     - pass, both modes, three corners
   * - routing (router's checker on the abstracts)
     - pass: the end-of-line markers at the slice pins are gone
   * - IR drop, fed at the 3,196 and 3,247 points of the assumed bumps
     - pass
   * - bench, coverage, gate-level runs, equivalence, RTL, LVS, power
     - pass
   * - crossings
     - fail: ``core_rst_n reaches u_mig.g_export[0].u_export_slot.u_gate.u_icg.ENA, which is no flip-flop`` and 678 more

A timing search on the final netlist with ``test_mode`` held at 0 found the
raw reset reaching the migration unit's registers through an OA222 gate::

   core_rst_n (in) -> input135 -> ... -> _26730_/C2 (OA222x2) -> ... -> u_mig.g_map[0].g_group[0].u_map.q[0]/D

Synthesis had folded the bypass mux of a reset synchronizer into the logic
behind it, with a redundant term that keeps the pin sensitizable when only
``test_mode`` is constant. Keeping the synchronizer's output net whole was not
enough (the gate in front of it still held the redundant term). The bypass is
now a kit AND-OR cell in the RTL, which synthesis keeps, and the same search
then ends at that cell's input.

The project's own checks on this layout: scan shift through all eleven chains
passed; the Vt check failed on 20 reset synchronizer flops that the repairs
of the top had made RVT, because the top's stages after the floorplan did not
apply the slice's list of barred cells. Both fixes went into record 08.
