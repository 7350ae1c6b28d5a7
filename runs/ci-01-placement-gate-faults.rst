CI 01: the placement gate on damaged inputs
===========================================

The placement gate of CI (``scripts/place_checks.tcl`` through the
``place-checks-`` rule) was run once on the slice's global placement as built,
and then on three damaged copies, to see that it fails where it should. The
damaged copies were made in a scratch folder and are not kept.

.. list-table::
   :header-rows: 1

   * - input
     - what the gate printed
     - verdict
   * - slice at global placement, as built
     - ``CHECK macros 10``, ``CHECK open_supply_pins 0``, ``CHECK failures 0``
     - pass
   * - SDC with a false path from a port that does not exist
     - ``[WARNING STA-0366] port 'no_such_port' not found.``
     - fail
   * - SDC without the output delay of ``ins_busy``
     - ``Warning: There is 1 unconstrained endpoint.``
     - fail
   * - database with two register files on one spot and one cell's VDD pin
       taken off its net
     - ``CHECK FAIL macros ... overlap``, ``CHECK FAIL supply pin _19753_/VDD
       is not on a supply net``, ``CHECK failures 2``
     - fail

The floorplan check (``scripts/check_floorplan.py``) was likewise seen to
fail with 7 failures on a damaged copy of the placed top (a 12.9 um channel,
a staging macro turned R90, a force pin on the east edge, the top routing
layer set to M8 and an M7 strap on a reserved track). The scan shift, Vt share
and four-state checks fail on the inputs kept in ``tests/cases/`` or on a
damaged copy of the RTL, as their own runs showed.
