make signoff 02: both levels signed off from a clean checkout
==============================================================

``make signoff`` ran on a fresh clone of commit f86d96e, with an empty build
folder and an empty HOME, on 8 flow threads and ``SIGNOFF_FLAGS="-j 8
--record"``. It took both levels from synthesis to GDS (about 15 minutes),
signed off the slice (run asb_slice-12) and the top (run asb_top-11), ran the
project's checks and the power breakdown, and recorded the figures in
runs/signoff.csv. Both levels gave SIGNOFF PASS, with the die-area goals of
the locked limits, and every project check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - asb_slice-12
     - asb_top-11
     - asb_top-09 (make signoff 01, 41e3b4d)
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - every design check passed, record failed
   * - setup, func, SS / TT / FF
     - +22.2 / +154.7 / +208.6 ps
     - +73.6 / +200.6 / +236.4 ps
     - +40.9 / +208.5 / +269.0 ps
   * - hold, func, SS / TT / FF
     - +28.9 / +16.5 / +9.4 ps
     - +30.4 / +21.2 / +13.3 ps
     - +10.1 / +6.9 / +2.1 ps
   * - hold, shift, SS / FF
     - +28.9 / +9.4 ps
     - +32.9 / +13.3 ps
     - +29.1 / +9.7 ps
   * - IR drop
     - 0.475%
     - 1.04% (7.27 mV)
     - 1.04%
   * - placed cells (sign-off's count, taps aside)
     - 22,480
     - 33,928
     - 38,080
   * - cell area
     - 3,955 um2
     - 6,031 um2
     - 6,428 um2
   * - die area (goal)
     - 13,783 um2 (13,783)
     - 97,050 um2 (97,051)
     - 97,050 um2
   * - overflow at the end of global routing
     - none
     - 1,230 tracks
     - 16,225 tracks
   * - DRC, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
   * - lines and branches covered
     - 100%, 100%
     - 100%, 99.75%
     - 100%, 99.75%
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 30 of 30 / 16 of 20
     - 29 of 30 / 15 of 20
   * - power, workload (estimate)
     - 68.1 mW
     - 294.4 mW for the block
     - 294.9 mW

The project's checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state runs, RTL and final netlists
     - pass, no control output unknown after reset
   * - scan shift
     - pass, 2 chains in the slice and all 11 at the top
   * - Vt share
     - slice 4.8%, top 6.4% SLVT, every flop and clock cell LVT
   * - flat skew of core_clk over 36,238 registers
     - 56.8 ps slow, 34.8 ps fast (limit 100 ps)
   * - flat timing, func
     - setup +22.2 ps (slow, inside slice 0), hold +15.6 ps (slow,
       ``frc0_data[118]``) and +9.4 ps (fast, inside slice 1)
   * - flat timing, shift
     - hold +37.6 ps (slow) and +14.2 ps (fast)
   * - placed cells by origin, hold cells by path
     - written, see below
   * - power breakdown
     - see the plan, Power by group of cells

The flat hold miss of make signoff 01 at ``mig_in_data[166..167]`` is gone:
the worst flat hold path at either corner is no longer a port path into the
migration unit, and the worst at the fast corner lies inside slice 1 at
+9.4 ps, as in the slice's own sign-off. Flat skew is lower than in run
asb_top-08 (82.8 ps). Both the top's layout and the parasitics that the flat
checks read have changed since, and the share of each was not measured.

The top's layout is the same as that of trial E in record asb_top-10, cell for
cell (36,778 placed cells with taps), and the slice's the same as that of
make signoff 01 (24,460). The top's placed cells by origin:

.. list-table::
   :header-rows: 1

   * - origin
     - asb_slice
     - asb_top
   * - synthesis
     - 17,936
     - 23,344
   * - taps and end caps
     - 1,980
     - 2,850
   * - ties
     - 426
     - 61
   * - clock tree
     - 396
     - 914
   * - hold repair
     - 1,614
     - 2,347
   * - setup repair
     - 1,309
     - 3,439
   * - design repair
     - 0
     - 2,624
   * - port buffers
     - 799
     - 1,199

Sign-off's power figure adds the memory allowances of the IR analysis to the
memories' own Liberty power, so it counts the memories twice (plan, Power by
group of cells). The block's power without them is about 215 mW.

Not run here: the release bars (``--release``), and any sign-off of Rev B,
which does not exist yet. The top's DRC ran on the command's sample of 196 of
980 windows.
