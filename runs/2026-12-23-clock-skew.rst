Clock skew, insertion delay and the merger read path
====================================================

The trees are built for 0.15 ns of skew, and the sign-off run of the release
(commit cddcbc2) read 0.406 ns on ``core_clk`` at the slow corner.
``scripts/clock_latency.tcl`` now reports each clock's insertion delay and
skew at slow and fast in a session with one corner loaded, and
``scripts/merger_path.tcl`` times ``merger_read`` to every address pin of the
queue SRAMs. Both run in ``make layout``.

Cause
-----

With the sign-off run's parasitics the script gives the sign-off figures
(1.497 / 1.594 / 1.903 ns, skew 0.406 ns). The latest 1% of the register
clock pins were all in ``u_decision`` (40) and ``u_queue`` (19), ungated
registers in the merger channel, seven buffer levels from the port. The
earliest were in ``u_front_end``, behind clock gates. The tree builder had
reported 133 ps, so the skew grew after the tree was built. Timing the same
path from the placed tree and from the routed layout (slow corner) showed
where::

    buffer output                   tree built   routed
    clkbuf_2_1__f_core_clk/X         0.657        0.817
    clkbuf_4_5_0_core_clk/X          0.962        1.289
    clkbuf_6_7__f_core_clk/X         1.323        1.814
    u_queue.occupancy_base[4] CLK    1.522        2.054
    u_cluster1 slot flop CLK         1.462        1.616

Every level on the way to the channel had grown, and the nets there are long
(``clknet_4_5_0_core_clk`` has 1164 um of wire). The flow estimated clock
wires from the technology LEF's Metal4 figures, 0.52 ohm/um and 0.092 fF/um.
The routed block's clock nets, extracted, have 1.98 ohm/um and 0.130 fF/um
over their routed length, vias included, and the signal nets 2.37 ohm/um and
0.150 fF/um. The tree builder therefore balanced the tree for wires about four
times too fast, and the branches with the most wire came out late.

Fix
---

``set_wire_estimates`` now takes those extracted figures per micron for signal
and clock nets, in every stage. The tree builder then reported 138 ps of skew
and 91 ps more expected from routing, close to what sign-off reads.

===============================  ==================  ==================
Figure (sign-off command)        Release, cddcbc2    c4f4c4e
===============================  ==================  ==================
Clock skew, ``core_clk``         0.406 ns            0.242 ns
Mean clock latency               1.594 ns            1.550 ns
Port register skew               0.309 ns            0.137 ns
Setup slack, func, slow          +0.203 ns           +0.369 ns
Hold slack, func, fast           +0.087 ns           +0.094 ns
===============================  ==================  ==================

Insertion delay from ``scripts/clock_latency.tcl`` on this layout, least /
mean / largest arrival at the register clock pins, and the skew between them::

    Clock latency core_clk slow: insertion 1.468 / 1.574 / 1.718 ns, skew 0.249 ns,
      SRAM clock pins 1.449 / 1.547 / 1.660 ns (6)
    Clock latency fabric_clk slow: insertion 1.056 / 1.085 / 1.100 ns, skew 0.045 ns
    Clock latency core_clk fast: insertion 0.618 / 0.663 / 0.744 ns, skew 0.126 ns,
      SRAM clock pins 0.613 / 0.654 / 0.721 ns (6)
    Clock latency fabric_clk fast: insertion 0.423 / 0.451 / 0.460 ns, skew 0.037 ns

The script's slow figures run 1 to 2% above the sign-off command's, because
the flow's extraction is not the sign-off command's own.

The remaining skew stands. The latest registers are still those of
``u_decision`` and ``u_queue`` in the merger channel, the farthest sinks from
the tree's root, and the earliest are front-end registers behind clock gates.
0.24 ns is what the tree builder predicted (138 ps and 91 ps for routing), and
every setup and hold check passes with it. The port registers, which the chip
sees, lie within 0.137 ns of the mean.

Merger read path
----------------

The specification leaves 2.9 ns inside the block (8.317 ns less the merger's
5.41 ns) from ``merger_read`` to the queue SRAMs' address pins. On the release
layout the path met the sign-off setup check (+0.249 ns) but took 3.090 ns
inside the block. The SRAM samples its address 0.53 ns after its clock edge
(a negative setup time) and its clock arrived late, which hid the miss::

    Merger path slow: longest delay in the block 3.090 ns at u_queue.g_bank[1]...A_ADDR[3]
    FAIL merger_budget: longest delay in the block 3.090 ns, share 2.907 ns at the slow corner

The path carried two hold delay cells (0.79 and 0.75 ns at slow). On this
layout::

    Merger path slow: setup slack 0.242 ns at u_queue.g_bank[1].u_bank.u_sram.u_macro/A_ADDR[7],
      delay in the block 2.830 ns of 2.907 ns
    PASS merger_budget: longest delay in the block 2.830 ns, share 2.907 ns at the slow corner
    Merger path slow: hold slack 0.723 ns at u_queue.g_bank[1].u_bank.u_sram.u_macro/A_ADDR[6]
    Merger path fast: hold slack 0.200 ns at u_queue.g_bank[1].u_bank.u_sram.u_macro/A_ADDR[6]

The check of the 2.9 ns share is the project's own, since the sign-off
command times the path only against the SRAM's clock. Its margin is 0.077 ns
at the slow corner, so this path is still the one to watch.

Not done: the tree was not rebuilt with a tighter bound or other buffers, and
no useful skew was used.
