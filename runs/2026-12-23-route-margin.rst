Routing margin in the lane over four placements
===============================================

The release layout routed without overflow from the placer's default seed,
but three other seeds had overflowed global routing by up to 4 tracks in the
lane. ``make route-margin`` now places and routes the block globally from
seeds 1 to 4, each in a folder of its own under ``build/seeds/``, and the
placer's seed reaches it through the router's placement hook. All runs below
used 4 threads and ``make -j 2``, and each stopped after global routing and
its repair. Seed 1 is the default seed of the release flow.

Cause
-----

With the scripts of the release (commit cddcbc2), seed 3 overflowed by 1 track
and seed 4 by 4, all at x 1116 to 1274 um and y 790 to 870 um::

    violation type: Horizontal congestion
      srcs: ... net:g_lane\[0\].u_lane.stage2_p\[7\] net:g_lane\[0\].u_lane.stage3_q\[4\]
            net:g_lane\[0\].u_lane.stage4_momentum_limit\[41\] ...
      comment: capacity:18 usage:19 congestion:1
      bbox = (1224.0000, 842.4000) - (1231.2000, 849.6000)
    violation type: Vertical congestion
      comment: capacity:11 usage:12 congestion:1
      bbox = (1152.0000, 813.6000) - (1159.2000, 820.8000)

Three things meet there.

- The routing cells under a TopMetal1 strap had 11 or 12 vertical tracks
  against 17 or 18 elsewhere. Each strap drops a via stack to every rail of
  its net, 3.78 um apart, and a stack as wide as the 2.2 um strap blocks the
  Metal2 and Metal4 tracks beneath it.
- The bit-slice columns stand 124.04 um apart and the straps 37.5 um apart,
  so some 16.8 um wide register columns lay under a strap: stage 1 at
  x = 854.88 um under the strap at 855.08, stage 3 at 1102.56 under 1117.58,
  stage 4 at 1226.88 under 1230.08 and stage 7 at 1598.88 under 1605.08.
- The multiplier of stage 4 takes ``stage3_q`` from column 3 and writes
  ``stage4_momentum_limit`` into column 4, and both sit in the same rows
  (bits 36 to 49 of the product at y 800 to 860 um). Its partial-product tree
  packs into a band about 100 um high between the two columns.

Once the lane was cleared, 1 or 2 tracks of overflow showed at the north-west
corner of queue bank 1 (x 1173 to 1181 um, y 331 to 346 um), where the
register bank's nets to the lane and the lane's nets into the merger channel
pass the west end of the bank.

Fix
---

All four changes are in the floorplan and placement scripts.

- The via stacks from TopMetal1 to the rails have two columns of cuts
  (``add_pdn_connect -max_columns``), which gave Metal2 and Metal4 4% more
  tracks over the block (Metal4 398,990 to 414,891 after the adjustment).
- Each register column moves to the nearest site at least 2.4 um clear of a
  TopMetal1 strap (stage 1 to 859.20 um, stage 3 to 1096.32, stage 4 to
  1234.08, stage 6 to 1471.68, stage 7 to 1608.96).
- The 2592 cells in front of the product registers get one free site on each
  side during placement.
- A strip 24 um wide west of bank 1 is capped at 25% cell density.

The wire estimates before routing were also set from the extraction (see the
clock skew record), which moves cells and is part of the runs from I on.

Runs
----

Each row is one set of scripts, routed from the four seeds. Overflow is in
tracks after the repair on the global routes, and WNS is the flow's setup
slack there, in ns.

===  ==========================================================  ============  ===========
Run  Scripts                                                     Overflow      WNS
===  ==========================================================  ============  ===========
--   Release scripts                                             0, 0, 1, 4    0.21 to 0.44
A    50% cap over every TopMetal1 strap, whole core              24 to 81      0.34 to 0.58
B    The same over the lane only, 50% and 65%                    1, 0, 1, 0    0.33 to 0.61
C    Register columns clear of the straps                        4, 4, 1, 1    0.48 to 0.61
D    C and B at 50%                                              4, 0, 0, 1    0.28 to 0.56
E    C and the padded multiplier                                 2, 5, 0, 1    0.02 to 0.59
F    E and B at 50%                                              5, 0, 0, 2    0.25 to 0.51
--   E with the placer's routing target at 0.9 and at 0.8        2, 0, 0, 1    0.41 to 0.60
                                                                 1, 0, 0, 3    0.30 to 0.55
G    E and two-column rail stacks                                0, 0, 0, 2    0.28 to 0.55
H    E and one-column rail stacks                                2, 0, 0, 1    0.39 to 0.60
I    G and the extracted wire estimates                          0, 0, 0, 1    0.41 to 0.62
--   I with the placer's routing target at 0.9                   2, 0, 0, 0    0.38 to 0.56
K    I and the thinned strip west of bank 1 (kept)               0, 0, 0, 0    0.43 to 0.53
===  ==========================================================  ============  ===========

Run A moved the overflow into the merger channel, where the 50% caps took room
from the queue's placement group. With the caps over the lane alone (B), or
with the columns moved (C), the overflow moved between gcells of the lane and
did not go away. From G on, the lane was clear in every run, and the
remaining gcell was the corner of bank 1. A hard 12 um strip there in place of
the 25% cap also routed all four seeds clean. The overflows were 1 to 5 tracks
and each run is one draw of four placements, so the table shows which spot
overflowed, not the worth of each change alone. The partial caps over the
straps (A, B) and the lower routing targets of the placer were dropped,
because they only moved the overflow.

With the kept scripts (K, committed as c4f4c4e), all four seeds routed without
overflow::

    seed 1: overflow of 0 tracks, setup WNS 0.502 ns, TNS 0.000 ns, hold WNS 0.038 ns
    seed 2: overflow of 0 tracks, setup WNS 0.425 ns, TNS 0.000 ns, hold WNS 0.053 ns
    seed 3: overflow of 0 tracks, setup WNS 0.530 ns, TNS 0.000 ns, hold WNS 0.054 ns
    seed 4: overflow of 0 tracks, setup WNS 0.510 ns, TNS 0.000 ns, hold WNS 0.051 ns

The release flow at 8 threads and seed 1 then also routed globally without
overflow, at a setup WNS of 0.502 ns, and detailed routing ended with no
violation. Its sign-off figures are in the closure record.

Not done: the seeds were not carried through detailed routing, and runs at 4
threads are not the same layouts as the release flow's at 8.
