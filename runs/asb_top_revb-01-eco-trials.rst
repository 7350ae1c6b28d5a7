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

Not run: detailed routing, the routed repair, fill, sign-off, and the
project's clock, pin-order, scan, flat and Vt checks on any trial.
