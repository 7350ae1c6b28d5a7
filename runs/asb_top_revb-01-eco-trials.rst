asb_top_revb 01: first trials of the Rev B ECO
==============================================

These runs took the ECO stage (``flow/asb_top_revb/eco.tcl``) from Rev A's
signed-off top (run asb_top-11, the final database of make-signoff-02) to
global routing and its repair, with 6 or 8 router threads, most of them
stopping there (``ECO_STOP_AT_GLOBAL_ROUTE``). Trials 6 and 7 went on into
detailed routing. Slacks are the router's own, on extracted wires before the edits and on
global routes after them, at the slow corner for setup and the fast corner
for hold. The counts are those of the project's disturbance check on a DEF of
the saved database.

Rev A's database at Rev B's budgets
-----------------------------------

Before any edit, Rev A's top read -36.9 ps of setup at the Rev B budgets with
the router's extraction, and sign-off's extraction read -1.8 ps
(``frc2_data[17]`` into its port register, plan, Budgets at Rev B). The
router's extraction reads about 10% more wire capacitance than sign-off's
(record make-signoff-02), so the force inputs, whose hold buffers Rev A sized
at 40%, start a little short.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup / hold at global route (ps)
     - added / moved cells
     - what it showed
   * - 1
     - output stage from a trial netlist; the input register was meant to
       move, but the script's name match missed its escaped brackets
     - -112.4 / +8.2
     - not counted
     - ``mig_in_ready`` missed by 59.7 ps from the port reset's register
       through the gate at the old east pin; repair could not move the gate
   * - 2
     - the input register moved (266 cells with the masks), the stage from
       the Rev B patch
     - -153.8 / (not read)
     - not counted
     - the hold repair put 210 ps of hold cells on ``mig_out_ready`` ahead of
       the stage's select logic, the stage's multiplexers stood at the east
       end of their area and the flops at the west end, and the inverter
       pairs of Rev A's input chains stayed at the east edge
   * - 3
     - input chains removed with their inverter pairs (873 cells), the stage
       laid bit by bit in rows
     - -61.8 / +1.4
     - not counted
     - the input register's path to the staging's write pins still ran
       through Rev A's inverter, buffer and hold cell near the old place, and
       the moved register's clock came 90 ps later than before, from leaves
       that stayed in the east
   * - 4
     - those buffers and hold cells removed (209), the inverters moved with
       their flops
     - +15.6 / +10.1
     - 4,434 / 517 (4.00%)
     - timing met at global route, but 1,937 hold cells were added, most on
       the moved register's inputs, whose clock now arrives about 90 ps after
       the mean. The bar of 3% (3,715 cells) is missed
   * - 5
     - the input register stays in the east, only the mask of
       ``mig_out_valid`` and its output buffer move
     - -48.8 / +4.5
     - 3,505 / 2 (2.83%)
     - under the bar, with 1,256 repeaters on the long wires from the pins to
       the input register and from the port register to the stage, 463 hold
       cells and 457 repair buffers. The misses are the stage's main entries:
       hold cells (HB4xp67 and HB1xp67, 264 ps together) now sit inside the
       select tree that ``mig_out_ready`` drives

The global router reported 25,000 to 30,000 tracks over its adjusted
capacity after each incremental route, tightest at the input staging's write
pins (141.4, 251.9 um), with no gcell edge holding more wires than free
tracks. The adjusted capacity keeps back a share of every layer, which Rev A's
detailed routes already use, so that figure is not a count of wires that
cannot be routed. Only detailed routing can tell.

Findings
--------

The crossing of the staging macros that the review warned of (B1) is real.
With the input register in the east, three buses of 256 wires cross the
macros, where only M6 runs east to west, and detailed routing did not
converge (trial 6). Moving the register to the input staging's write pins
leaves one bus, from the port register to the output stage, and routing then
converged (trial 7).

The register keeps its clock gate and leaves in the east, so its clock comes
later once it moves: at the fast corner its flops' clock arrived 317 to 351 ps
against 268 to 276 ps in Rev A, with the mean of the top's registers at about
250 ps. Input hold at its 257 pins then takes hold cells. Placed anywhere
between x = 84 and 139 um with its pins right above it (trial 4), that cost
1,937 cells and broke the bar. Kept at the macro's face, as near its leaves as
it can be, with the input pins 50 to 110 um further west (trial 7), it cost
1,195.

The next step is the stage's select tree. Its hold cells serve a few short
paths from ``mig_out_ready`` and were put on the shared nets, so the hold
repair must reach the short branches alone (insert_buffer -load_pins, or the
repair with its setup guard on), and the tree wants the repeaters first.

The project's checks, run on a DEF of trial 5's global-route database: the
pin order passes (518 pins in the written order on M5 at the north edge), the
disturbance check passes (3,505 added and 2 moved, 2.83%), and the clock
network check fails in two places. Repair buffered the enable of the clock
gate of ``g_port[2].u_voq.u_port_entry`` (a force input at 52%) and the scan
enable net of one gate of ``u_mig.g_map``, which the stage's flops had
loaded. The nets on clock gates' pins must be kept from repair as well.

Trial 7 routed
--------------

Trial 7 went on through detailed routing (143 violations left after its first
call of 33 rounds, at x = 115 to 120 um and y = 265 to 270 um where the stage's
packed rows, the moved register and its hold cells met), the routed repair,
fill and the flow's last steps. On its final layout the project's checks gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - disturbance
     - 3,003 added, 509 moved, 2.84% of 123,848 (bar 3%)
   * - clock network
     - 1,084 clock cells and 1,086 nets as in Rev A, 515 new flops on them
   * - pin order
     - 518 pins on M5 at the north edge in the written order
   * - scan shift
     - pass, every chain with the new flops
   * - Vt share
     - SLVT 6.3%, flops and clock tree LVT
   * - four-state outputs
     - no control output unknown after reset

A sign-off run of that layout (``asb_top_revb_trial``, a copy of the Rev B
configuration pointing at the trial's folder) passed slack (45 of 45 items,
both modes, three corners), equiv, structure, crossings, placement, grid,
power and routing, and failed two checks:

* electrical: 15 pins over the slew limit, all scan enables of the moved
  input register (``u_mig.u_in_held.q[86]`` SE 456 ps at SS against 320 ps).
  They stayed on their old scan enable net in the east, which also feeds
  clock gates and is kept from repair. The ECO now moves them to the nearest
  scan enable net that feeds no gate.
* electrical: ``mig_in_valid`` and ``mig_out_ready`` met logic with no buffer,
  since the ECO had removed their old buffers. The ECO now buffers such pins
  beside the pin, as Rev A's flow does.
* frozen: ``FILLER_*`` in the exceptions matched nothing, since fill is not
  judged. It is no longer listed.

The clock check of that run failed as well. The moved input register's flops
hang on leaves that stayed in the east, 80 to 150 um away: their clock arrived
80 ps after the mean of the port registers (``port_skew``, 0.080 ns at SS
against 0.047) and with up to 291 ps of slew at TT (limit 60 ps), and all 515
of the stage's flops also had more than 60 ps (162 ps at most), since each
leaf took up to 40 of them spread over the stage's rows.

Trials 8 and 9
--------------

Trial 8 added the fixes above and laid the stage's bits at 60% of each row,
which left 54 violations after the first detailed routing where trial 7 left
143. Its final layout passed sign-off's frozen, slack (45 of 45) and routing
checks, and the port buffer and scan enable faults were gone. The moved
register's clock pins still broke the slew limit (361 ps at SS against
320 ps). Its repair added 1,571 buffers for setup after the hold repair had
moved cells to make room, and the disturbance check failed (4,887 added and
moved, over the bar).

Trial 9 placed the stage's bits around the leaves that clock them, 13 bits
(26 flops) a leaf on the 20 ungated leaves of the north spine near the mean
arrival. Detailed routing reached 0 violations. On its final layout, timed in
the router with its own extraction at TT, no clock pin of the stage is over
60 ps of slew, and only the 256 flops of the moved input register are (B2 is
answered by placing around the leaves). Its repairs again added too much
(4,526 added and moved).

.. list-table::
   :header-rows: 1

   * - trial
     - input register
     - stage
     - added / moved
     - detailed route
     - what sign-off or our checks showed
   * - 6
     - east, in place
     - rows, x = 90 to 138 um
     - 3,259 / 2
     - stalled over the macros
     - (not routed)
   * - 7
     - moved west
     - packed rows
     - 3,003 / 509 (2.84%)
     - 143, then clean enough for sign-off's routing check
     - slack, equiv, routing, crossings, power pass; clock slew and port skew
       of the moved register, stage clock slew, scan enable slew and two port
       buffers fail
   * - 8
     - moved west
     - rows at 60%
     - 4,378 / 509 (3.95%)
     - 18 after the first call
     - frozen, slack, routing pass; the moved register's clock slew fails
   * - 9
     - moved west
     - around its leaves
     - 4,017 / 509 (3.65%)
     - 0
     - stage clock slew under 60 ps; the moved register's over

A whole sign-off of trial 9's layout (run asb_top_revb-02, the layout that
the committed ECO script makes) failed only clocks and record (no row yet in
runs/signoff.csv). Setup slack was +7.2 ps and hold slack +13.3 ps, frozen,
equiv, rtl, routing, DRC, LVS, IR drop, the bench, coverage and mutants
passed, and the levels check found the slice's own run PASS on the same GDS
and RTL. The clock check failed on the moved input register alone: its clock
arrived 74 ps (SS) to 86 ps (FF) after the mean of the port registers (limit
47 ps), with 248 ps of slew at TT (limit 60 ps). Our checks on it: scan shift,
Vt share (7.9% SLVT), four-state outputs, flat timing of both modes and
corners, pin order and the clock network pass; flat skew fails (109.8 ps at
SS, limit 100 ps) from the same register, and the disturbance check fails
(3.65%).

The input register is now the open point. Left in the east it makes three
buses cross the staging macros, and routing does not close. Moved west, its
frozen leaves are too far away. What the next step takes is in the plan,
section Rev B, Open.

Not run on any trial: flat timing and skew at Rev B, which read the
parasitics of a whole Rev B sign-off run.
