Lane latency measured in the testbench
======================================

The README had given "pair issue to candidate write" as 11 cycles by
construction. The testbench now measures it with ``vs_lane_latency``, a
checker bound into every solver lane. It stores each pair as the pair
generator presents it to the lane (``pair_valid``), matches each write into the
candidate queue (``candidate_valid``) to the oldest stored pair with the same
list, tag and pair indices, and fails a run with ``BENCH FAIL`` if a latency
exceeds ``+lane_latency_limit`` (20 cycles by default) or a candidate matches
no pair. ``make lane-latency`` runs the sustained-frame and queue runs in the
simulator with the checker, and CI runs it.

Lines of ``make lane-latency`` at commit ef7d041::

    workload: BENCH lane latency: worst 9 cycles, least 9 cycles over 3304 candidates, 1496 pairs without one
    queue: BENCH lane latency: worst 9 cycles, least 9 cycles over 5400 candidates, 1920 pairs without one

The lane takes 9 cycles, the depth of its nine stages, for every candidate.
The 11 of the specification's latency table had counted the pair generator's
two output registers too. The table now lists them on a row of their own, and
the total stays 174 cycles. The checker's counts agree with the design's
counters (3304 candidates and 1496 rejected pairs make the run's 4800 pairs).

The check was seen to fail with a limit below the lane's depth::

    $ THREADS=4 SEED=1 tools/simulate.sh tb/bench.f vertex_selector_tb +test=workload +lane_latency_limit=5
    BENCH lane latency limit 5 cycles
    ERROR at 1788.655 ns: lane latency: candidate 00474642c040073f (tag 192, a 4, b 0, q 4671042, v 1855)
          written 9 cycles after its pair, limit 5
    BENCH workload: 3304 errors
    FATAL: tb/vertex_selector_tb.sv:1502: BENCH FAIL

Exit code 1. A candidate word with one pair index bit flipped in a scratch
copy of the lane also failed, with "matches no pair in the lane".

The sign-off command builds its bench from ``design.json``, which leaves the
checker out, because that bench must reach nothing inside the design and runs
unchanged on the flattened netlist. Those runs print ``lane latency not
measured``. With more than one lane, lanes 1 and up would drop their rejected
pairs only at their next write, since only lane 0 carries the frame end token.
