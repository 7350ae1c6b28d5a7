grade_1125 03: the grade from a clean clone under the release bars
==================================================================

A new clone of commit fd9b24f was made beside the checkout (so that the
sign-off command found the locked limits), with an empty build folder and
HOME, and ran ``make signoff-1125 FLOW_THREADS=8 SIGNOFF_FLAGS="-j 7
--release"`` from 07:22 to 09:28 UTC on 2026-12-23, exit status 0. CI of
the same commit ran beside it for its first 26 minutes. This is the grade
alone, not release 1.1: the released configurations were not run here.

Layout
------

Both grade levels were laid out from synthesis to GDS. ``cmp`` found the
synthesized netlists, final netlists and final DEFs of both levels equal
byte for byte to the checkout's layouts of runs asb_slice_1125-03 and
asb_top_1125-04 (record grade_1125-02), so those runs' figures are this
commit's.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup SS / TT / FF
     - hold SS / TT / FF
     - IR, DRC, router
     - mutants caught, all and control (main bench)
   * - asb_slice_1125-04
     - SIGNOFF PASS, release, 29 checks passed, ``lock`` and ``record``
       passed, none left unrun
     - +13.8 / +126.5 / +186.0 ps
     - +38.4 / +22.3 / +5.4 ps
     - 0.475%, 0, 0
     - 28 of 30, 18 of 20
   * - asb_top_1125-05
     - SIGNOFF PASS, release, 30 checks passed, ``lock``, ``levels`` and
       ``record`` passed, none left unrun
     - +6.7 / +95.6 / +145.2 ps
     - +28.1 / +20.5 / +13.0 ps
     - 1.10%, 0, 0
     - 30 of 30, 15 of 20

Every timing, IR, cell and power figure equals the checkout's runs. A
release counts the main bench alone, so coverage reads 98.89% and 98.58% in
the slice and 99.59% and 99.01% at the top, and the mutant counts above are
lower than the checkout's, which counted both of Rev B's benches.

The project's own checks were not rerun in the clone; they passed in the
checkout on the same layouts (record grade_1125-02).
