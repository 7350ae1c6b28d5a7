asb_slice 01: macro clocks on the register tree
===============================================

The first clock tree of the slice was built from ``core_clk`` at the middle of
the south edge, with LVT buffers and clock wires estimated on M5. Left on the
clock net, the ten macros (16 clock pins) would have had a tree of their own,
so their pins were taken off ``core_clk`` before the tree and hung on it
afterwards. The run was judged at the tree stage with estimated wires.

Cause
-----

Our first hook-up put each macro on the leaf buffer nearest its clock pin.
Nine of the ten nearest leaves sit behind a clock gate (for example
``clkbuf_0__07147_``, the root of a gated branch), so those macros would have
been clocked only when an unrelated enable was high. We caught it in the log
line that names each macro's buffer, before any timing was read.

Feeding each macro from the clock input of the nearest clock gate through one
buffer kept the clock free-running, but a gate sits about half way down the
tree, so the macros came out far too early. We also tried a buffer in front
of each macro before the tree was built. The tree builder then counted the 16
pins as sinks (6,481 instead of 6,465) and still clocked them early::

   network latency g_class[1].u_accum.u_rf_xy.u_macro/rclk   129.0
   network latency u_export.g_entry[4].entry[36]$_DFF_P_/CLK  283.2

Fix
---

After the tree, the tree's free-running nets are found by walking down from
the clock port through buffers alone. Each macro is fed from the clock input
of the nearest clock gate, and buffers are added in front of its clock pins
one at a time until its slow-corner arrival lies within half a buffer of the
registers' mean arrival. The register files needed one or two buffers and the
SRAMs two or three::

   g_class[2].u_accum.u_rf_ze.u_macro clocked from ...u_recent_gate.u_icg through 2 buffers, 250.3 ps against a mean of 252.2 ps
   g_bank[1].u_bank.u_macro clocked from ...u_record_tag_gate.u_icg through 3 buffers, 258.1 ps against a mean of 252.2 ps

.. list-table:: Macro clock arrival at the slow corner, before repair
   :header-rows: 1

   * - hook-up
     - macro arrival (ps)
     - register mean (ps)
     - macro clock free-running
   * - nearest leaf buffer
     - not timed
     - not timed
     - no (9 of 10 gated)
   * - buffer before the tree
     - 129 (fast-corner minimum)
     - 283 (latest register)
     - yes
   * - gate's clock input, one buffer
     - 187 to 216 (``g_bank[1]``)
     - 246.6
     - yes
   * - gate's clock input, 1 to 3 buffers
     - 242.3 to 273.3
     - 252.2
     - yes

The tree itself has 6 levels, with an estimated latency of 249.0 to 267.6 ps
and a skew of 18.7 ps at the registers. It is built under a skew bound of
40 ps, and the routed slice shows 26.9 ps of skew at sign-off.

Not checked here
----------------

The arrivals above are estimates. The routed figures are in the sign-off runs
(records 04, 06 and 07). The clock gates that drive two to four registers
directly are left without buffers under them. Sign-off judges a tree from the
clock port, which has one, and passed it.
