First testbench runs on the integrated RTL
==========================================

The sign-off command's bench check (``signoff run ... --only bench``) ran the
ten runs of the testbench in Verilator on the integrated RTL.

The first run failed seven of ten runs, all with the same symptom::

    ERROR at 45544.392 ns: reads every other cycle: not idle after 5000 cycles,
    3 frames open, first tag 3 (processed, decided 0, 120 candidates seen, expected end of frame)

Frame control pushes a frame's record into the decision unit when the frame
starts, and only the veto waits for a free neutral list. With three frames in
flight, a frame started on list 0 before the previous list-0 frame had sent its
end token, and the decision unit, which kept one open record per list, marked
the wrong record complete. The decision unit now gives each end token to the
oldest open record of its list (DR-16 is the related ordering case).

The next run failed only ``fabric_reset``::

    ERROR at 37468.585 ns: candidate 0 of frame tag 49: expected 0064ef833130089f
    (tag 49, a 3, b 0, ...), got 0064ef833120089f (tag 49, a 2, b 0, ...)

After a fabric reset the holding register was loaded from the register bank
once the handshake allowed it, two or more cycles after the reset. A write of
``WINDOW_T`` in the first cycle after the reset reached the core in place of
the reset value, so one more cluster was vetoed. The fabric side now loads the
reset values themselves after a fabric reset.

=========  =============  ==========  ===============
Run        Passing runs   pair_rate   decision_latency
=========  =============  ==========  ===============
First      3 of 10        --          --
Second     9 of 10        1000        175
Third      10 of 10       1000        175
=========  =============  ==========  ===============

The third run is commit a234975. Mutants were drawn next (25 of 30 caught over
all modules, 85% needed). Neither the README nor ``tb/README.rst`` of 1.0
listed the survivors, as this record had said; the testbench of release 1.1
(``tb/README.rst`` in the patch ``eco/e_min.patch``) lists them with what was
tried for each.
