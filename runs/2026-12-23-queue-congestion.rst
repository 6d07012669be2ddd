Routing congestion beside the queue banks
=========================================

On the first full pass global routing overflowed by about 110 tracks, all in
the 10 um strip between queue bank 1 and the east edge of the die. The
congestion report listed the merger port nets and queue nets::

    violation type: Vertical congestion
      srcs: net:_00799_ net:_00801_ ... net:net333 net:net336 ... net:net359
      comment: capacity:24 usage:30 congestion:6
      bbox = (2037.6000, 223.2000) - (2050.0800, 230.4000)

The queue and decision registers, and the write multiplexers in front of the
SRAM inputs, had been placed north of bank 1 beside the end of the lane. The
soft keep-out strips along the bank pin edges (30 um each) took 60 of the
channel's 88 um, so the placer found no room between the banks, and 186 nets
went around bank 1. Moving the banks 24 um west alone made it worse (221
tracks), because the placer then filled the new strip with cells.

The fix has three parts, all in the placement scripts. The queue and decision
cells, with the logic in front of their inputs up to the next register, are
held in a placement group over the channel during global placement, and the
group is removed before detailed placement so that hold and port buffers can
still use the channel. The soft strips along the queue bank pin edges are
10 um deep. The banks stand 24 um in from the east edge behind a hard
placement blockage, which leaves about 85 vertical tracks for the 64-bit
candidate word and the remaining nets; 43 nets use it. Global placement is
routability-driven, which removed a 19-track overflow in the lane beside a
TopMetal1 strap.

===========================================  =========  ========  =========  ===========
Run                                          GR WNS     Overflow  ECO WNS    ECO hold
===========================================  =========  ========  =========  ===========
First full pass, 2030 x 1270 um              +0.366     111       +0.028     +0.079
Frozen outline, before the fix               +0.344     148       --         --
Group, 24 um strip, routability-driven       +0.214     0         +0.108     +0.067
===========================================  =========  ========  =========  ===========

Nets around bank 1 fell from 186 to 101. All 64 ``merger_candidate``
registers, the 17 decision output registers and the 152 decision entry
registers sit in the channel. The sign-off command's routing, slack (setup
+0.203 ns, hold +0.087 ns), clocks, electrical, placement, grid and macros
checks passed on this layout; DRC, LVS and antennas were left to the release
run. Three other placement seeds gave 0 to 4 tracks of overflow in the lane
(x 1100 to 1230 um), none at the banks, so the lane is the next place to watch.
