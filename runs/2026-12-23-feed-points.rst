Feed points of the IR drop analysis
===================================

The sign-off command had fed each supply net over every TopMetal1 pin along
its whole length, so the grid read 0.07% of drop, and the specification's 3%
limit rested on the project's own IR script. That script is retired from
``make layout`` and ``make signoff``. The sign-off configuration now includes
``signoff/vertex_selector.feeds.toml``, written by ``scripts/feed_points.py``
(``make feed-points``) from the floorplan settings: a point wherever a chip
TopMetal2 strap crosses a block TopMetal1 strap of its net, with the chip's
straps 100 um apart for each net (VDD at y = 50 + 100k um, VSS at
y = 100k um). ``make check-feed-points`` in CI fails when the committed file
no longer follows the settings.

The generator gives 312 VDD and 324 VSS points, which are exactly the points
that the retired script had taken from the routed layout's straps (26 VDD and
27 VSS straps, 12 crossings each). The integration notes had said 351 VDD
points, which counted one strap row too many, and now say 312.

===============================  ==========================  ==================
Run                              Feed                        Worst drop
===============================  ==========================  ==================
Release, cddcbc2, sign-off       every TopMetal1 pin         0.07%
Release, cddcbc2, own script     312 and 324 points,         0.53% VDD,
                                 default activity            0.60% VSS
Release layout, sign-off         312 and 324 points          0.067%
===============================  ==========================  ==================

Lines of the last run (``signoff run --only power,ir``)::

    PASS  power        4 of 4 items passed, 151 s
    PASS  ir           2 of 2 items passed, 295 s
            note: static, with ideal supplies: VDD at the 312 points of power.sources;
                  VSS at the 324 points of power.sources
    drop/VDD  0.066917 % (at most 3), 0.803 mV at clkbuf_5_0__f_core_clk (13.991, 309.682)
    drop/VSS  0.066833 % (at most 3), 0.802 mV at _52037_ (975.47, 925.852)

The drop barely moves with the feed, because 2.2 um TopMetal1 straps fed
every 100 um carry the block's 32 mA with little loss. The own script's
higher figure came from the router's default switching activity, which gives
more power than the workload; the sign-off command takes its power from the
workload run (38.7 mW). The generator was seen to fail on a settings file
without ``top_strap_pitch``, and the CI check on a changed strap pitch.
