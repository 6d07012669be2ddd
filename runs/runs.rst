Runs
====

Each row is one run that decided something. Slack is the worst setup (WNS)
and hold slack at the slow and fast corners, in ns, from the flow's report for
the stage reached unless the row names the sign-off command. Area is the
placed design area with the SRAMs, in um2. The record of each run is the
file named in the first column.

==================================  =========  ============================  ==============  =====  ==============  ========  ==============  =========
Record                              Commit     Stage reached                 WNS             TNS    Hold            Overflow  DRC             Area
==================================  =========  ============================  ==============  =====  ==============  ========  ==============  =========
``2026-12-22-trial-netlist``        a234975    placement                     +0.973          0      not repaired    --        --              1319105
``2026-12-22-testbench``            a234975    bench, 10 of 10 runs          --              --     --              --        --              --
``2026-12-23-first-full-pass``      a767db2    GDS, sign-off groups          +0.163 (s/o)    0      +0.097 (s/o)    111       2 M1.e, then 0  1380141
``2026-12-23-queue-congestion``     795dc1a    global route                  +0.344          0      +0.065          148       --              1372047
``2026-12-23-queue-congestion``     707243a    GDS                           +0.203 (s/o)    0      +0.087 (s/o)    0         0 (router)      1394850
``2026-12-23-release``              6ea3a21    sign-off, rtl failed          +0.203 (s/o)    0      +0.087 (s/o)    0         0               1394850
``2026-12-23-release``              cddcbc2    SIGNOFF PASS, clean clone     +0.203 (s/o)    0      +0.087 (s/o)    0         0               1394850
==================================  =========  ============================  ==============  =====  ==============  ========  ==============  =========

``(s/o)`` marks a figure of the sign-off command, with extracted parasitics,
5% OCV and the specification's uncertainty.
