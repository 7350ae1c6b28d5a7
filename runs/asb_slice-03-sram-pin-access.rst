asb_slice 03: SRAM pins off the M4 tracks
=========================================

The first global route of the slice stopped before it routed anything. The
floorplan placed the SRAM columns flush with the north edge, at y = 158.22 um
and 136.62 um, with ``place_macro -exact`` so that no row is left between a
macro and the edge.

Cause
-----

Every pin of ``fakeram7_128x64`` is an M4 shape whose centre lies 60 nm above
a multiple of 48 nm from the macro's origin. M4 tracks run at 12 nm plus
multiples of 48 nm, so a macro's pins lie on tracks only when its origin is a
multiple of 48 nm. 158.22 um is not, and the router found no way into 511
SRAM pins::

   [ERROR DRT-0073] No access point for g_bank\[1\].u_bank.u_macro/rd_out[0] (fakeram7_128x64).

The register files stand at 0, 33.6 and 67.2 um, which are multiples of 48 nm,
and were reached.

With the SRAMs moved onto the tracks, detailed routing left two M4 spacing
violations, one in each column, where the two SRAMs of a column abut::

   violation type: Metal Spacing
     srcs: net:_06594_ inst:g_bank\[1\].u_bank.u_macro
     bbox = (16.6960, 158.2080) - (16.7200, 158.2560) on Layer M4

The lowest pin of the upper SRAM lies 48 nm above its edge, so a wire into it
runs too close to the obstruction of the SRAM below. The router gave up on
them after six rounds.

Fix
---

The macro placement script now takes the highest origin at or below the edge
that puts the pins on the tracks of their layer (158.208 um, 12 nm below the
edge, which is less than a row), and stands the two SRAMs of a column five M4
tracks (0.24 um) apart. The macro halo keeps cells out of that gap.

.. list-table::
   :header-rows: 1

   * - SRAM placement
     - global route
     - detailed route violations
   * - flush with the edge, abutting
     - stopped (DRT-0073, 511 pins)
     - not run
   * - on tracks, abutting
     - no overflow
     - 2 (M4 spacing)
   * - on tracks, 0.24 um apart
     - no overflow
     - 0

Global routing then had no overflow left after its extra rounds (the tightest
gcell at 92% of what detailed routing can fill), and detailed routing closed
with no violation in about 10 s.

Not checked here
----------------

The placement gate of CI checks that macros lie on the manufacturing grid,
not on their pins' tracks, so it passed the first floorplan.
