Timing of scan_en
=================

Both modes had held ``scan_en`` constant, so its buffer tree to the 6344 scan
flops' SE pins and the 133 clock gates' SCE pins was timed in neither, and
neither was the tester's switch between shift and capture. The ``shift`` mode
now leaves ``scan_en`` free and gives it the tester's half of the 40 ns
period, 20 ns, against both clocks, as for ``scan_in``. The budget is stated
in the specification and the interface page, and the sign-off configuration
lists it under ``[[timing.port]]``.

The first run failed by 19.8 ns::

    fail setup/shift/slow_1p08V_125C: -19.801 ns (at least 0), scan_en to
         u_front_end.u_track_file.g_entry[11].u_entry_gate.u_cell/SCE; 6483 of 19636 endpoints miss
    fail unlisted/shift: 752 crossings with no [[crossing]] entry: core_rst_n (asynchronous)
         to u_queue.write_pointer[8] (core_clk)

A port with an input delay on both clocks is timed against every register
from both, and the pairs across the clocks fell under the 8.317 ns crossing
bound. A false path on those pairs passed the slack but left them with no
bound at all, which the command's ``constrained`` check failed. The SDC now
bounds them by one shift period (``set_max_delay 40.0 -ignore_clock_latency``
from each clock through ``scan_en`` to the other). With ``scan_en`` free, the
functional paths are live in the ``shift`` mode, and there ``test_mode``
passes ``core_rst_n`` around the reset synchronizer, so the configuration
lists that path in the ``shift`` mode as scheme ``other`` with its reason.

Lines of the passing run (``signoff run --only slack,crossings,sdc,constrained,exceptions``)::

    PASS  crossings    9 of 9 items passed
    PASS  slack        42 of 42 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed

Worst ``scan_en`` paths, from the sign-off command's endpoint table (12,966
endpoint rows, one for each clock)::

    setup, slow  +11.882 ns  scan_en to u_front_end.u_track_file.g_entry[11].u_entry_gate.u_cell/SCE
    hold, fast   +0.351 ns   scan_en to u_counters.snapshot[144]$_DFF_P_/SCE

Not done: the capture cycle is timed but not simulated, and the SDC of the
flow keeps ``scan_en`` untimed, so the tree is sized by the design rule repair
alone.
