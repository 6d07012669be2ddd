Runs
====

Each row is one run that decided something. Slack is the worst setup (WNS)
and hold slack at the slow and fast corners, in ns, from the flow's report for
the stage reached unless the row names the sign-off command. Area is the
placed design area with the SRAMs, in um2. The record of each run is the
file named in the first column.

===============================  =======  ============================  ==============  ===  ================  ==========  ==============  ==================
Record                           Commit   Stage reached                 WNS             TNS  Hold              Overflow    DRC             Area
===============================  =======  ============================  ==============  ===  ================  ==========  ==============  ==================
``2026-12-22-trial-netlist``     a234975  placement                     +0.973          0    not repaired      --          --              1319105
``2026-12-22-testbench``         a234975  bench, 10 of 10 runs          --              --   --                --          --              --
``2026-12-23-first-full-pass``   a767db2  GDS, sign-off groups          +0.163 (s/o)    0    +0.097 (s/o)      111         2 M1.e, then 0  1380141
``2026-12-23-queue-congestion``  795dc1a  global route                  +0.344          0    +0.065            148         --              1372047
``2026-12-23-queue-congestion``  707243a  GDS                           +0.203 (s/o)    0    +0.087 (s/o)      0           0 (router)      1394850
``2026-12-23-release``           6ea3a21  sign-off, rtl failed          +0.203 (s/o)    0    +0.087 (s/o)      0           0               1394850
``2026-12-23-release``           cddcbc2  SIGNOFF PASS, clean clone     +0.203 (s/o)    0    +0.087 (s/o)      0           0               1394850
``2026-12-23-feed-points``       cddcbc2  sign-off power and ir         --              --   --                --          --              --
``2026-12-23-route-margin``      cddcbc2  global route, four seeds      +0.21 to +0.44  0    +0.049 to +0.060  0, 0, 1, 4  --              1379929 to 1386629
``2026-12-23-route-margin``      c4f4c4e  global route, four seeds      +0.43 to +0.53  0    +0.038 to +0.054  0, 0, 0, 0  --              1385804 to 1388308
``2026-12-23-clock-skew``        c4f4c4e  GDS, sign-off timing groups   +0.369 (s/o)    0    +0.094 (s/o)      0           0 (router)      1386234
``2026-12-23-scan-enable``       abe2eda  sign-off timing groups        +2.950 (s/o)    0    +0.094 (s/o)      --          --              1386234
``2026-12-23-lane-latency``      ef7d041  bench, workload and queue     --              --   --                --          --              --
``2026-12-23-antenna``           503913c  views, stricter antenna deck  --              --   --                --          0 markers       --
``2026-12-23-release-1-0``       b004b66  SIGNOFF PASS, --record        +0.369 (s/o)    0    +0.094 (s/o)      0           0               1386234
``2026-12-23-release-1-0``       7699881  SIGNOFF PASS, --release       +0.369 (s/o)    0    +0.094 (s/o)      0           0               1386234
``2026-12-23-release-1-1``       e5d1765  1.1 SIGNOFF PASS, --record    +0.360 (s/o)    0    +0.051 (s/o)      0           0               1401266
``2026-12-23-release-1-1``       6294f16  1.1 SIGNOFF PASS, --record    +0.365 (s/o)    0    +0.042 (s/o)      0           0               1400827
``2026-12-23-release-1-1``       b398605  1.0, 1.1 PASS, --release      +0.365 (s/o)    0    +0.042 (s/o)      0           0               1400827
``2026-12-23-release-1-2``       d22ef10  1.2 SIGNOFF PASS, --record    +0.365 (s/o)    0    +0.042 (s/o)      0           0               1400827
``2026-12-23-release-1-2``       2289fe5  1.0-1.2 PASS, --release       +0.365 (s/o)    0    +0.042 (s/o)      0           0               1400827
``2026-12-23-compact-part-1``    75613c4  1.2C global route, 4 seeds    +0.39 to +0.61  0    +0.037 to +0.073  0,38,4,1    --              1395498 to 1398158
``2026-12-23-compact-part-1``    32f6784  1.2C global route, 4 seeds    +0.37 to +0.56  0    +0.047 to +0.062  0, 0, 0, 0  --              1398470 to 1406657
``2026-12-23-compact-part-2``    62aaa0e  1.2C global route, 4 seeds    +0.31 to +0.52  0    +0.031 to +0.037  0, 0, 1, 1  --              1398777 to 1406880
``2026-12-23-compact-part-2``    62aaa0e  1.2C closure, 4 seeds         +0.02 to +0.11  0    +0.014 to +0.048  --          0, 0, 0, 0      1399450 to 1407203
``2026-12-23-compact-part-2``    62aaa0e  1.2C SIGNOFF PASS, --record   +0.171 (s/o)    0    +0.088 (s/o)      0           0               1401698
``2026-12-23-compact-part-2``    c5b5468  1.0-1.2C PASS, --release      +0.171 (s/o)    0    +0.088 (s/o)      0           0               1401698
``2026-12-24-low-power``         99c897d  1.2L global route, 4 seeds    +0.35 to +0.52  0    +0.055 to +0.070  0, 0, 0, 0  --              1376548 to 1384084
``2026-12-24-low-power``         99c897d  1.2L SIGNOFF PASS, --record   +0.266 (s/o)    0    +0.082 (s/o)      0           0               1385308
``2026-12-24-low-power``         72b33df  1.0-1.2L PASS, --release      +0.266 (s/o)    0    +0.082 (s/o)      0           0               1385308
``2026-12-24-deep-rings``        41ec4bc  global route, four seeds      +0.28 to +0.58  0    +0.032 to +0.046  0, 1, 0, 0  --              1682222 to 1684581
``2026-12-24-deep-rings``        41ec4bc  1.3 SIGNOFF PASS, --record    +0.140 (s/o)    0    +0.092 (s/o)      0           0               1685031
``2026-12-24-deep-rings``        525f5b2  1.0-1.3 PASS, --release       +0.140 (s/o)    0    +0.092 (s/o)      0           0               1685031
``2026-12-25-fast-grade``        14be44c  1.4 trial, 1.2L sources       +0.030 (lane)   0    --                --          --              1333291
``2026-12-25-fast-grade``        60a3045  1.4 trial, built placement    +0.418          0    --                --          --              1350984
``2026-12-25-fast-grade``        60a3045  1.4 global route, 4 seeds     +0.17 to +0.28  0    +0.031 to +0.037  0, 0, 0, 0  --              1393010 to 1399842
``2026-12-25-fast-grade``        77be97f  1.4 closure, first (dropped)  +0.144 (s/o)    0    +0.096 (s/o)      0           0               1407059
``2026-12-25-fast-grade``        60a3045  1.4 SIGNOFF PASS, --record    +0.142 (s/o)    0    +0.095 (s/o)      0           0               1407197
``2026-12-25-fast-grade``        774ef8e  1.4 SIGNOFF PASS, --record    +0.142 (s/o)    0    +0.096 (s/o)      0           0               1407195
``2026-12-25-frame-control``     9e4d910  1.2L SIGNOFF PASS, --record   +0.293 (s/o)    0    +0.100 (s/o)      0           0               1389824
``2026-12-25-frame-control``     528a1e1  1.3 SIGNOFF PASS, --record    +0.485 (s/o)    0    +0.093 (s/o)      0           0               1707276
``2026-12-25-frame-control``     d017ca1  1.3 checks, spare shut in     --              --   --                --          --              --
``2026-12-25-frame-control``     023afde  1.3 SIGNOFF PASS, --record    +0.485 (s/o)    0    +0.093 (s/o)      0           0               1707276
``2026-12-25-frame-control``     9e4d910  1.4 global route, five seeds  +0.20 to +0.28  0    +0.03 to +0.05    2 to 5      --              1404084 to 1411162
``2026-12-25-frame-control``     09c9f1e  1.4 global route              +0.112          0    +0.032            1           0 (router)      1411771
``2026-12-25-frame-control``     09c9f1e  1.4 sign-off, fanout failed   >= 0 (s/o)      0    >= 0 (s/o)        1           0               1416761
``2026-12-25-frame-control``     1383138  1.4 SIGNOFF PASS, --record    +0.116 (s/o)    0    +0.097 (s/o)      1           0               1416795
===============================  =======  ============================  ==============  ===  ================  ==========  ==============  ==================

``(s/o)`` marks a figure of the sign-off command, with extracted parasitics,
5% OCV and the specification's uncertainty. The scan-enable row gives the
``shift`` mode's setup slack, and the route-margin rows the range over the
four seeds at 4 threads. The 1.1 rows are of the change on the 1.0 layout;
the first had gate copies that the view check could not prove. The 1.2 row
is of the metal-only change on the 1.1 layout. The 1.2C rows are of the compact
variant's own layout at 65% starting utilization, the range over the four
seeds at 4 threads. The 1.2L rows are of the low-power variant in the 1.2C
outline, its seeds at 3 threads. The 1.3 rows are of the deep-ring derivative
in its own outline, its seeds at 3 threads. The 1.4 rows are of the fast grade at 7.128 ns in
the 1.2L outline, its seeds at 3 threads. Its trial rows time the placement
with each SRAM clocked at its planned offset; the first is the lane's worst
path, since the flow itself, with ideal SRAM clocks, read -0.22 ns on the
cluster read paths. The first closure missed the queue bank 1 clock plan by
0.001 ns beyond the tolerance and was rebuilt. The first record layout shut in
four spare inputs; the second record run is of the closure with the spare
keep-outs.

The frame control rows are the layouts with the repair. The 1.3 layout of
d017ca1 shut in one spare input, so its closure was rebuilt with the spare
keep-outs. The 1.4 seed rows are the default seed and seeds 1 to 4 with the
settings of the grade before the repair; its first record run failed on one
clock leaf's fanout, and the closure was rebuilt.
