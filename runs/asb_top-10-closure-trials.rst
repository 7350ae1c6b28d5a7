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

.. image:: ../doc/images/asb_top_congestion.png
   :width: 600
   :alt: global routing congestion over Rev A's top

Global routing's congestion over the top as finally laid out (yellow one
track over the adjusted capacity, red ten or more), which ``make pictures``
draws from the last layout of Rev A. About 1,230 tracks stay over near the
mouth of the middle channel, and detailed routing clears them.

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

Placed cells and hold cells
---------------------------

``make checks`` now counts each level's placed cells by origin
(scripts/cell_breakdown.py, from the final DEF) and the hold cells by the path
that they pad (scripts/hold_cells.py). Before and after, at the top:

.. list-table::
   :header-rows: 1

   * - origin
     - rebuild at 41e3b4d
     - trial E
   * - synthesis
     - 23,338
     - 23,344
   * - taps and end caps
     - 2,850
     - 2,850
   * - ties
     - 59
     - 61
   * - clock tree
     - 733
     - 914
   * - hold repair
     - 2,746
     - 2,347
   * - setup repair
     - 2,044
     - 3,439
   * - design repair
     - 8,116
     - 2,624
   * - port buffers
     - 1,044
     - 1,199
   * - all
     - 40,930
     - 36,778

The slice of 41e3b4d holds 24,460 cells: 17,936 from synthesis, 1,980 taps,
426 ties, 396 in the clock tree, 1,614 hold, 1,309 setup and 799 port
buffers, with no design repair.

Record asb_top-05 had counted 4,706 hold buffers, about 900 of them on the
export merge's word registers, whose gated branches then stood 37 ps apart.
In trial E the mean clock arrival of each queue entry's gated branch lies
between 206.1 and 217.4 ps at the fast corner, and the merge's word and low
registers between 212.0 and 221.7 ps, so the gated branches now stand within
about 11 ps of their siblings. The export merge's registers take 274 hold
cells. The largest groups left are the migration input ports (513 cells, two
a bit, from the input hold lead and the derate on the reference register's
clock, which gets no credit for a shared tree), the queues' shifts from entry
to entry (438, direct register-to-register paths that need the 8 ps hold
uncertainty and the 10 ps margin) and the force ports (278). None of these
comes from a clock gate far from its registers or a gated branch out of
balance, so the tree was left as it is.
