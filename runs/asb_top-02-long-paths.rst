asb_top 02: long paths in the RTL
==================================

With the spines fenced (record 01) the failing paths were the design's own.
This record covers six runs of RTL changes, each judged after detailed
placement at the slow corner, with the testbench passing after each change
(545 update cycles, 3,000 flits per 1,000 cycles).

Cause
-----

Energy totals. The register block added the four slices' 40-bit energy sums
in one cycle from the slice pins. Synthesis built each adder as a ripple
chain, so the sum of a pair took 700 ps after the 156 ps of the slice's
output::

   g_slice[3].u_slice/energy_sum[40]        156.0
   load_slew33749/Y  (313,37)               251.7
   ... 24 adder cells (231..240, 26..36)
   u_regs.pair_sum[208]$_DFF_P_/D          1043.9   slack -160.9

A registered copy of each slice's sum and a carry-select pair adder still
missed by 48 ps, because synthesis mapped the carry select into 30 levels.

Crossings between the spines. The migration unit's marker count ran into the
scheduler's 9-bit saturating sum (-66 ps), the scheduler's hold on inserts
fanned out into the unit's insert start across the die (-93 ps at the
free-slot map), and the register block's copies of the migration counters
waited on a reset gate in the north spine (-107 ps).

Crossbar. The lane registers held the destination and unit selects, formed
from the grants in the match cycle (-37 ps at ``u_xbar.lane_sel``).

Placement votes. Synthesis shares gates between the scan bypass of all reset
synchronizers, and the vote of their neighbours put the migration unit's
bypass gate in the south spine, so its reset tree crossed the slices twice.

Fix
---

* The energy total is added as step done rises, from the slice pins. The
  scheduler keeps step done at least four cycles behind the end of the
  update, so the sum has five cycles, which a multicycle path grants and an
  assertion in the register block checks. The pair registers are gone.
* Atom counts and migration counters are registered beside the register
  block and read one or two cycles late.
* The marker count pulse is registered at both ends. The insert hold is
  registered inside the migration unit, from the scheduler's next-state
  logic, and holds inserts for a cycle after every change of STEP, so that
  the unit's registered copy of STEP is current when an insert begins.
* The crossbar registers the grants and head classes and forms the lane
  destination and selects in the next cycle. Its rotation registers and the
  queues' read pointers take the late grant as a plain enable instead of a
  clock gate, the first three requesters are found by counting ranks, and
  the popped entry is one flop per queue.
* The vote binds a synchronizer's bypass gate to the synchronizer, and a
  gate in front of registers to those registers.

.. list-table:: Detailed placement, slow corner
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - fenced, record 01
     - -160.9
     - -14,932
     - energy pair adder
   * - energy in a multicycle path, bypass gates bound
     - -183.1
     - -8,687
     - east outputs from ``core_rst_n``
   * - insert hold in the migration unit
     - -106.7
     - -725
     - migration counter copy behind a reset gate
   * - crossbar lanes, gates bound to their registers
     - -62.7
     - -220
     - east outputs from ``core_rst_n``

At the last run the three migration outputs that the core reset forces low
failed from the reset pin, and three register paths by up to 16.9 ps: the
crossbar's match loop into a queue's ``popped`` register, the migration
unit's test of an incoming STEP, and ``mig_out_ready`` into the leaving
records.

Trial global route
------------------

A global route of the last run (pin access skipped, since every slice pin
fails it with the present abstract, DRT-0073) gave the east outputs +51 ps
where placement gave -63 ps. The estimate prices the 190 um crossing of the
slice row at the platform's average of 32 ohm/um, and the router takes M7 at
12.5 ohm/um. Over 744 endpoints within 150 ps of failing, the global route
differed from the estimate by +0.1 ps on average (median +5.5, range -84 to
+114), so we kept the estimate as it is. The route overflowed nowhere: 698
gcell edges exceeded the adjusted capacity by 715 tracks, all with free
tracks left.

Not checked here
----------------

No clock tree or routing. The equivalence of the new netlist with the RTL was
not run.
