asb_top 10: trials of the top's closure fixes
==============================================

These trial runs took the top from the slice of the clean rebuild at 41e3b4d
(run asb_slice-11) to global routing, and the last of them to GDS, each with
6 to 8 flow threads. They decided the flow changes of commits e37e88b to
5971475. The clean rebuild of record make-signoff-01 is the starting point.

Congestion
----------

Global routing of the rebuild left 16,225 tracks over the adjusted capacity,
on M2, M4 and M6, the spine's horizontal layers. The map (``make pictures``,
scripts/congestion_map.py) showed the overflow in stripes all along the south
spine under slices 0 to 2, at the pitch of the spine's power straps, and
densest at the mouth of the middle channel (167.6, 36.5 um, 137% of what
detailed routing can fill). The 934 nets through that spot were mostly local:
766 spanned less than 60 um, and the cells there were the register block
(632 of its 940 cells in the spine), with 396 crosstalk buffers and 347 setup
buffers. Only 34 nets went on to the north spine.

Three causes were found and changed:

* The platform holds back a quarter of every layer. The router already blocks
  the tracks under the power grid's vias, and the detailed router of record
  asb_top-08 routed 7,787 tracks of such overflow clean, from 11,188
  violations after its first iteration to none. M2 keeps the quarter for
  the ways into cell pins, and the layers above keep a tenth.
* The router's own crosstalk cures buffered every net over or into a slice
  (RSZ-9972: 4,382 nets into or over blocks, 5,958 buffers at global routing).
  No sign-off limit asks for them, and they are off.
* Global placement holds the cells at the middle of the south spine, where the
  register block sits under its pins, to half the rows.

With all three, trial A's global route left 1,139 tracks, and 5,958 crosstalk
buffers became 577 ordinary repairs.

Input hold and the clock tree
-----------------------------

Trials B to E tried fixes for the flat hold miss at the migration inputs
(see the plan, Reference of the top's port budgets) on top of trial A.

.. list-table::
   :header-rows: 1

   * - trial
     - change over A
     - mean register arrival, fast, top / both levels
     - hold cells after the tree / after global routing
     - overflow after global routing
   * - rebuild
     - (41e3b4d)
     - 244.0 / 237.0 ps (flat, final layout)
     - 921 / 1,941
     - 16,225
   * - A
     - none
     - not measured
     - 989 / 644
     - 1,139
   * - B
     - input port buffers kept at their pins, and a buffer before each slice
       clock pin to bring its registers to the top's mean
     - not measured
     - 1,421 / 2,966
     - 2,183
   * - C
     - kept input buffers, input hold repaired 20.4 ps ahead (the slow
       corner's lead)
     - 261.3 / 251.5 ps
     - 1,695 / 2,178
     - 1,898
   * - D
     - kept input buffers, input hold repaired at the fast corner's lead
     - 261.3 / 251.5 ps
     - 1,471 / 2,690
     - 2,163
   * - E
     - input hold repaired at the fast corner's lead (4.2 ps)
     - 226.2 / 222.0 ps
     - 1,040 / 722
     - 1,230

Delaying the slices' clock pins (B) moved the hold problem to the force lanes
into the slices: hold repair after global routing found 1,003 failing
endpoints, most of them slice inputs, against 165 in A. Keeping the input
buffers at their pins (B to D) moved the placement so that the top's clock
tree came 35 ps later at the fast corner, and hold repair then needed more
than twice the cells. Trial E keeps neither and repairs input hold against the
mean over both levels. Its layout went on to GDS with a clean detailed route
(0 violations) and 36,778 placed cells with taps, against 40,930 in the
rebuild.

What was not tried: a tree that places the slices' registers at the top's mean
by the tree builder itself (it balances a block's pin against its view's
clock paths, and no option of its own moves that target), and a detailed route
of trials A to D.
