Slice ports
===========

``asb_slice`` is hardened once and placed four times under ``asb_top``. Every
port is on ``core_clk``, and every output comes from a register. Beats and
lanes use the record layouts of the ASB interface document.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``core_clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - reset, active low, already synchronized by the top. Used synchronously.
   * - ``scan_en``, ``test_mode``
     - in
     - scan controls, 0 in functional use
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - the slice's two scan chains. ``scan_out`` is tied 0 in the RTL.
   * - ``slice_id[1:0]``
     - in
     - tied at the top (0 to 3). Forms slot bits 8:7 of exported words.
   * - ``cfg_valid``, ``cfg_addr[4:0]``, ``cfg_data[31:0]``
     - in
     - configuration writes: address 0 to 15 DTM0 to DTM15, 16 to 18 LO_X to
       LO_Z, 19 to 21 HI_X to HI_Z, 22 POS_SHIFT. Registered in the slice.
   * - ``lane_data[416:0]``
     - in
     - three force lanes. Lane k is bits 139k+138 to 139k: the destination
       slice in bits 139k+138 to 139k+137, its class in 139k+136 to
       139k+135, the slot in 139k+134 to 139k+128 and the 128 force bits in
       flit order in 139k+127 to 139k.
   * - ``acc_sel[5:0]``
     - in
     - for class c, bits 2c+1 to 2c: 0 no flit, 1 + k take lane k this cycle
   * - ``acc_hold[2:0]``
     - out
     - class c reserves its accumulate unit for a consume. High in cycle t,
       the top keeps ``acc_sel`` for c at 0 in cycle t + 3, and the consume is
       loaded into the ingress register at the edge that ends cycle t + 3.
   * - ``init_busy``
     - out
     - high from reset until the six register files are cleared
   * - ``upd_start``
     - in
     - one-cycle pulse: fix the slots and start the update
   * - ``upd_due[2:0]``
     - in
     - classes due in this update, valid with ``upd_start``
   * - ``upd_busy``
     - out
     - high from the cycle after ``upd_start`` until every fixed slot is
       integrated, every leaving record has gone out on ``mo_`` and every
       export beat has been taken on ``px_``
   * - ``ins_busy``
     - out
     - an insert has begun on ``mi_`` and has not set its slot valid; it
       stays high while the slice's export queue has no free entry for the
       insert's word
   * - ``px_valid``, ``px_ready``, ``px_data[63:0]``, ``px_last``
     - out, in, out, out
     - export beats. A word is two beats, bits 63:0 then 127:64 with
       ``px_last`` high. ``px_ready`` comes from a register in the top.
   * - ``mi_valid``, ``mi_ready``, ``mi_data[63:0]``, ``mi_last``
     - in, out, in, in
     - insert beats, a record in four beats from bits 63:0 up. The slot field
       holds the slot given by the top, and record bit 226 (SKIP) says that
       the fixing of slots must leave the atom out.
   * - ``mo_valid``, ``mo_ready``, ``mo_data[63:0]``, ``mo_last``
     - out, in, out, out
     - leaving records, four beats. The slot field holds the slot freed. The
       top fills in bits 255:224 (END, INIT, STEP and the reserved bits), and
       bits 63:32 of the fourth beat are not used.
   * - ``frc_error``
     - out
     - one-cycle pulse for each protocol-error flit, from a backlog of at
       most 256 errors not yet pulsed; errors beyond it are lost
   * - ``atom_count[7:0]``
     - out
     - atoms held
   * - ``left_count[7:0]``
     - out
     - atoms flagged outside the home box in the last update
   * - ``energy_sum[119:0]``
     - out
     - for class c, bits 40c+39 to 40c: energy consumed in the last update,
       signed. Cleared at ``upd_start``, final when ``upd_busy`` falls.

The fixing of slots at ``upd_start`` takes the slots that are valid and not
marked SKIP, and clears every SKIP mark. The top never raises ``upd_start``
while ``ins_busy`` is high, and sends no new ``mi_`` beat and selects no lane
on ``acc_sel`` in the cycle of ``upd_start``. A consume operation enters the accumulate pipeline in the
ingress cycle that ``acc_hold`` reserved. Its read, forwarding and write of
zero take the same stages as a flit. The forwarding select takes the sum
written at the last edge first, then the one written at the edge before, then
the read data, and the zero of a consume is forwarded like any sum. Nothing
relies on what the register file returns for a read at the edge of a write to
the same entry. Each slice offsets its integrator's schedule by its
``slice_id``, so the four slices never hold the same class in the same cycle
and a port carrying that class can still send to the other three.
