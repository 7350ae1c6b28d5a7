asb_top 03: reset forcing and the two halves of the migration unit
===================================================================

After record 02 two things were left: the fall of the migration outputs
straight from the core reset pin, and a migration unit whose placement
changed from run to run. This record covers the fifteen runs that closed
them, each judged after detailed placement at the slow corner.

Cause
-----

Reset forcing. The core reset pin sits on the south edge and the migration
pins on the east edge of the north spine, so the asynchronous fall of
``mig_in_ready``, ``mig_in_credit`` and ``mig_out_valid`` crosses the row of
slices, 190 um with no rows for a buffer. Its slack moved between -15 and
-199 ps with the buffer tree that repair built. Synthesis shares one inverter
of the reset pin between the scan bypass gates of all sixteen synchronizers,
and where that gate settled among the south spine's synchronizers the tree
went west first::

   core_rst_n                  (229,0)      2.5
   input140/Y                  (228,1)     28.2
   _25407_/Y  shared gate      (146,37)   125.9
   load_slew38723/Y            (244,32)   455.1
   _25415_/Y  bypass gate      (332,32)   525.2
   load_slew38755/Y            (333,32)   555.4
   _25416_/Y                   (334,225)  681.7
   mig_in_ready                (341,226)  717.0   slack -199.4

Migration unit. The staging macros stand in the middle of the north spine,
and placement scattered the unit's control registers to both sides of them,
away from the data they steer: the leaving records' valid flags west, their
data east, the insert logic's STEP copies east. The worst path ran from the
assembly registers through the slice choice to the port register across the
macros (-132 ps), and the input level counter reached -213 ps.

Fix
---

* The fence of the north spine is split at the staging macros: the input
  half west, and the output half with the input port registers east, as the
  floorplan has it. A soft blockage keeps global placement out of the few
  rows under the macros, where cells of both halves crowded and legalization
  sent the overflow across the slices.
* The registers east of the macros take a reset stage of their own, so that
  neither reset tree crosses the macros.
* A leave register after the slice choice ends that path beside the assembly
  registers. It also fills in the marker's STEP, so the marker may wait
  there while the next update starts. One cycle is added to every leaving
  record.
* The staging levels step by one from values formed from the register alone,
  and the scheduler hands over STEP - 1 beside STEP.
* The core reset pin takes the east end of the control window, and the three
  forced migration outputs the south end of the east stretch.
* For global placement each port synchronizer and its gates are held by its
  pins, and the shared gates of the reset pin at the reset pin.
* The fall of a forced output from the reset pin is bounded at one core
  period to our pin. It was one period less the port's output budget, which
  has no meaning for a fall that no clock launches.

.. list-table:: Detailed placement, slow corner
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - record 02
     - -62.7
     - -220
     - forced migration outputs
   * - control registers scattered
     - -213.5
     - -9,474
     - input level counter
   * - fence split at the macros
     - -112.8
     - -10,917
     - slice choice into the port register
   * - leave register, level steps, own reset of the east half
     - -30.4
     - -90
     - forced migration outputs
   * - synchronizers renamed, same logic
     - -48.3
     - -144
     - forced migration outputs
   * - synchronizers by their pins, fall bounded at the pin
     - +17.3
     - 0
     - ``u_regs.frc_errors[6]``

The renamed run shows how much the forced path depends on the buffer tree,
since the same logic under new names moved it by 18 ps. In the last run the
forced migration outputs have 407 ps to their bound, which would be -16 ps
under the old one, and their clocked paths 161 ps or more. The worst path
is a register-to-register path of the register block in the south spine.

Final figures
-------------

Hold with ideal clocks is -11.5 ps, at the data pins of the staging macros,
which carry a hold time of 50 ps. The top has 27,960 standard cells after
repair, 10,646 of them sequential, and 2,850 taps. The south spine is 32.5%
used (cells and taps over row area) and the north spine 11.9%.

A trial global route overflowed nowhere: 826 gcell edges exceeded the
adjusted capacity by 834 tracks, all with free tracks, and 651 of the 670
congested edges lie in the south spine by the force queues. On the global
routes the worst paths are ``u_mig.in_level[5]`` at -60.2 ps, whose logic
spans the staging macros, and ``u_regs.frc_errors`` at -8.1 ps.

Not checked here
----------------

No clock tree, hold repair, routing or sign-off. The equivalence of the
netlist with the RTL was not run. The global route skipped pin access, which
fails on every slice pin with the present abstract.
