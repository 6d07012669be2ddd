Vertex selector specification
=============================

The vertex selector is a hard macro of the level-1 trigger ASIC of a
fixed-target kaon experiment, built in IHP SG13G2. It takes calorimeter
clusters from the cluster finder on its west edge and spectrometer tracks
from the track receiver on its north edge, removes every cluster that a track
explains, pairs the remaining photons, and solves each pair for a
neutral-pion vertex on the beam axis. Pairs that pass the decay-volume and
transverse-momentum windows queue for the level-1 decision merger on the east
edge, and one decision word a frame tells the merger what the frame gave.
Software sets windows and constants and reads event counters over a 32-bit
AHB-Lite port on the south edge.

The block is hardened flat as one level, ``vertex_selector``, with about
31,000 standard cells and six single-port SRAMs. Ports, word formats and
registers are listed in *Vertex selector interface*. The physical plan is in
*Vertex selector integration notes*.

A frame is 64 ticks of the experiment's 40.079 MHz clock, 1.6 us or 192
cycles of the core clock. It carries up to 32 clusters and 16 tracks.

Clocks, resets and modes
------------------------

======  ==============  ======================  ==============================================
Clock   Port            Period in ``func``      Logic
======  ==============  ======================  ==============================================
Core    ``core_clk``    8.317 ns (120.237 MHz)  everything but the AHB slave and register bank
Fabric  ``fabric_clk``  20 ns, asynchronous     AHB-Lite slave and register bank
======  ==============  ======================  ==============================================

The core clock is three times the experiment clock. The two clocks have no
phase relation, and every signal between them crosses through a two-stage
synchronizer or as data held stable under a synchronized handshake.

``core_rst_n`` is asserted asynchronously and released through a two-stage
reset synchronizer, so the core logic leaves reset on the second or third
rising edge of ``core_clk`` after the port rises. ``fabric_rst_n`` is the AHB
HRESETn. The bus system releases it synchronously to ``fabric_clk``, so it
resets the fabric domain directly, and the slave takes an address phase in the
first cycle after reset.

Each reset must be held low for at least 8 cycles of ``core_clk`` and 4 cycles
of ``fabric_clk`` (80 ns in ``func``), with both clocks running. That length
lets the other domain see the request or acknowledge of every handshake fall
(see *Configuration transfer* and *Counters*). Both resets are asserted at
power-up.

No port accepts a transfer while the logic behind it is in reset. During a
core reset the stream ``ready`` outputs are low, ``merger_read`` is ignored,
and ``merger_candidate_valid`` and ``merger_decision_valid`` are low. During a
fabric reset the AHB slave takes no transfer.

Power-up counts as a core reset here. A core reset alone:

- empties the SRAM rings, the neutral lists, the lane and the candidate queue,
  and clears the counters;
- makes every input stream discard its words up to and including its first
  word with ``last`` set, because the neighbours keep sending and the first
  frame seen may be partial;
- keeps every stream's ``ready`` low until the core has received and applied
  one complete configuration set. The fabric side sees ``core_waiting`` and
  sends the last set again by itself (see *Configuration transfer*), so the
  block restarts with the last applied configuration and no software action.

A fabric reset alone returns the configuration registers to their reset
values and sends that set to the core as one complete transfer, which the core
applies at its next frame start. Frames in progress are not disturbed. The
fabric copy of the counters reads 0 until the next renewal.

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` is 1 and
both clocks run at 40 ns (25 MHz). ``scan_en`` is 1 while the chains shift and
0 for the capture cycle. Scan is full scan
with eight chains, chains 0 to 6 on ``core_clk`` and chain 7 on
``fabric_clk``, so no chain changes clock. With ``test_mode`` at 1 the core
reset synchronizer passes ``core_rst_n`` directly, and every clock gate is
enabled by ``scan_en``. SRAM enables are held off while ``scan_en`` is 1.

The scan ports have their own budgets. In ``shift`` the neighbours use half of
the 40 ns period outside the block, 20 ns, on ``scan_in`` and ``scan_out``. The
tester switches ``scan_en`` with the same 20 ns against both clocks, so its tree
to the scan flops and clock gates is timed for the change from shift to capture
and back. In ``func`` they carry no traffic but are still timed, at half of
their chain's clock period (4.16 ns on ``core_clk`` for chains 0 to 6, 10 ns on
``fabric_clk`` for chain 7). ``fabric_rst_n`` takes the AHB budget of 10 ns.

Data path
---------

Ingest
~~~~~~

Each cluster stream writes the 512x64 SRAM of its calorimeter half, and the
track stream writes the 512x32 SRAM of the track's arm. Each SRAM is a ring of
16 frame slots: 32 words a slot for clusters and 16 words a slot for each
track arm (the upper half of each track SRAM is not used). For each slot the
block keeps in flops the word count, the frame tag, an error flag and whether
the frame is closed.

A word is accepted in every cycle in which ``valid`` and ``ready`` are both high.
A source may withdraw a word that has not been accepted. The frame tag of a slot
is the tag of its first accepted word (``tag`` field for clusters, ``track_tag``
for tracks); later words' tags are not compared. A word with ``empty`` set is not
stored. A word with ``last`` set closes the slot, and the next word opens the next
slot. Words beyond 32 clusters in a slot, or beyond 16 tracks in a track frame
(both arms together), are accepted and discarded, and set the slot's error flag.

A stream can run up to 15 frames ahead of the others. ``ready`` is low when all
16 slots of its ring hold closed frames that have not been consumed, and it
falls in the cycle after the last word of the frame that fills the ring. Veto
reads have priority at each single-port SRAM; a word that meets a read waits in
a two-word skid buffer, and ``ready`` is low while that buffer holds a word.

Frame start
~~~~~~~~~~~

Frame control looks at the oldest slot (the head) of each of the three rings.
When every head holds a closed frame, their tags are compared:

- If all three tags are equal, the frame starts.
- Otherwise the oldest tag is dropped: every head with that tag is released,
  and one decision word with the ``dropped`` flag and that tag is sent.
  Frame control compares again in the next cycle, so the streams realign
  after a reset or an upstream slip.

Tags wrap at 256. Tag ``u`` is older than tag ``v`` when ``(v - u) mod 256``
lies in 1 to 127. The oldest of the three head tags is found from the
differences to the cluster-half-0 head tag, taken as 8-bit two's complement
numbers: the heads with the smallest difference (0 for half 0 itself) are
dropped. A stream's copy of a frame that arrives after the rest was dropped is
dropped with a word of its own, so a tag can have two dropped words.

A stream that stops must not hold the others for long, nor let its tags alias after a
long outage. A time-out counter runs while frame control is idle and some heads, but
not all, hold a closed frame. It restarts after every frame start or drop. When it
reaches 3072 cycles (16 frame periods), frame control enters the stream-loss state.
In that state each ring keeps only its newest closed frame. Older closed frames at
the heads are dropped, oldest tag first, and every head with that tag, even a ring's
only closed frame, goes in one decision word. While half 0 has no closed frame, tags
are compared with the first closed head in the order half 0, half 1, tracks. The
state ends when every head holds a closed frame, and normal comparison resumes, so
tag differences of the heads stay far below 128. A skew of up to 15 frames at the
nominal frame period (2880 cycles) does not reach the time-out. When the time-out and
the last missing head meet in one cycle, either may act first.

Frame control is otherwise idle between frames. While it is idle it applies a
configuration set that has arrived from the fabric side; a frame therefore
starts with the newest complete set, and keeps it to the end.

When a frame starts, its tracks are loaded into the track file. Both arm
SRAMs are read in parallel, one word a cycle each, so the load takes as many
cycles as the larger arm has tracks, plus the read latency. The track slot is
released once loaded.

Per-frame cluster limit
~~~~~~~~~~~~~~~~~~~~~~~

The 32-cluster limit of a frame applies to both halves together, in veto
order: half 0 first, then half 1, each in arrival order. The veto reads at
most 32 clusters. When the two slots hold more, the rest of half 1 (or all of
it and the rest of half 0) is not read, both slots are released, and the
frame's ``input_error`` flag is set. The flag is also set when either cluster
slot or the track slot has its error flag.

Charged veto
~~~~~~~~~~~~

The clusters are read one a cycle in veto order. Each is compared in one pass
against every loaded track of the frame. A track matches the cluster when::

    |x_c - x_t| <= W_x  and  |y_c - y_t| <= W_y  and  |t_c - t_t| <= W_t

with differences taken at full width (12 bits for positions, 9 bits for
times, no wrap). A cluster that no track matches is written to the next entry
of the frame's neutral list. The list has 16 entries. Each further unmatched
cluster is counted in ``OVERFLOW`` and sets the frame's ``overflow`` flag.
The cluster slots are released after the last cluster has been read.

There are two neutral lists. One fills while the other is paired, and the
veto of a frame starts only when its list is free.

Pair generator
~~~~~~~~~~~~~~

When entry ``k`` is written, the pairs ``(k, 0)`` to ``(k, k-1)`` become
eligible. Pairs are issued in the order ``(1,0), (2,0), (2,1), (3,0), ...``,
so ``index_a`` is always greater than ``index_b``. A list with ``n`` entries
gives ``n(n-1)/2`` pairs, 120 for a full list. With one lane one pair is
issued a cycle. The generator moves from one frame's list to the next without
an idle cycle, so a lane gets one pair every cycle while full frames keep
coming. With two lanes the generator issues up to two pairs a cycle, in the
same order, and both pairs of a cycle belong to one frame. A list is free
again once the last pair of its frame has left the lane.

Solver lane
~~~~~~~~~~~

Both photons of a pair are assumed to come from one vertex on the beam axis.
The small-angle pion mass constraint then gives the squared distance from the
vertex to the calorimeter as the squared cluster separation times the product
of the energies, over the squared pion mass. For entries ``a`` and ``b``, with
positions ``x``, ``y`` (signed, 11 bits) and energies ``E`` (unsigned, 14
bits), each lane computes:

====  =======================================  ======  =====  ====================
Name  Definition                               Signed  Width  Range
====  =======================================  ======  =====  ====================
dx    x_a - x_b                                yes     12     -2047 to 2047
dy    y_a - y_b                                yes     12     -2047 to 2047
D     dx^2 + dy^2                              no      23     below 2^23
P     E_a * E_b                                no      28     below 2^28
Q     floor(D * P / 2^21)                      no      30     below 2^30
Sx    E_a * x_a + E_b * x_b                    yes     26     magnitude below 2^25
Sy    E_a * y_a + E_b * y_b                    yes     26     magnitude below 2^25
S     floor(Sx^2 / 2^19) + floor(Sy^2 / 2^19)  no      32     below 2^32
T     floor(K_pt * Q / 2^16)                   no      34     below 2^34
Z2    floor(Q * K_m / 2^16)                    no      30     below 2^30
V     floor(sqrt(Z2))                          no      15     below 2^15
====  =======================================  ======  =====  ====================

Every product is formed exactly and then truncated toward zero by the stated
shift; all shifted quantities are non-negative, so truncation toward zero is
the floor. The pair passes when::

    Q_min <= Q <= Q_max  and  S <= T

``Q`` stands for the squared vertex distance. With positions in units of 2 mm
and energies in units of 4 MeV, the squared distance in mm^2 is
``Q * 64 * 2^21 / m^2`` with the neutral-pion mass m = 134.9768 MeV, that is
about 7367.0 Q. The mass constant is folded into the programmed Q_min and
Q_max, and the transverse-momentum limit and the mass into K_pt:
``S <= T`` holds when the pair's transverse momentum squared is at most about
``K_pt / 2^16 / 2.196e-4`` MeV^2.

The vertex V is a distance in units of 100 mm. The fixed constant K_m is 48280,
which is ``round(7367.016 / 10^4 * 2^16)``. For example, clusters at
x = +100 and -100 (200 mm either side of the axis), y = 0, both with energy
2500 (10 GeV), give D = 40000, P = 6250000, Q = 119209, Z2 = 87820 and
V = 296, that is 29.6 m.

The lane takes one pair a cycle and never stalls. Pair issue to candidate
write takes at most 20 cycles.

Candidate queue
~~~~~~~~~~~~~~~

A passing pair becomes a candidate word (see *Vertex selector interface*).
Candidates are numbered in the order in which they are written. Even entries
go to bank 0 and odd entries to bank 1, two 256x64 SRAMs, so the queue holds
512 candidates and consecutive reads alternate banks.

The merger pops the queue with ``merger_read``. A read in cycle ``n`` is
granted when the oldest candidate has been written into its SRAM bank and that
bank's write buffer is empty, both judged from registered state at the start
of cycle ``n``. A granted read delivers the candidate in cycle ``n + 2`` with
``merger_candidate_valid`` high. A read that is not granted pops nothing, and
``merger_candidate_valid`` is low in cycle ``n + 2``.

A write that meets a granted read of its bank waits one cycle in the bank's
one-entry write buffer, and is written in the next cycle while the buffer
blocks reads of that bank. A write to a bank whose buffer is full writes the
buffered word and takes its place. With one lane no read is refused while a
written candidate waits. With two lanes reads are refused during a burst of
passing pairs, and the queue absorbs it. When the queue holds 512 candidates,
a new candidate is dropped, counted in ``LOST`` and flagged in its frame's
decision word.

Decision word
~~~~~~~~~~~~~

When a frame's last pair has left the lane and its candidates are in the
SRAMs, the frame's decision word is sent on ``merger_decision`` with a
one-cycle ``merger_decision_valid``. A dropped frame's word is sent as soon as
every earlier frame's word has been sent. Decision words leave in the order in
which frames were started or dropped, at most one a cycle. A frame whose list
holds fewer than two entries has no pairs; its word is sent once its veto has
finished and the earlier words have left.

Configuration transfer
----------------------

Software writes the configuration registers and then ``CONTROL.apply``. An
apply that is accepted clears ``applied``, sets ``busy``, and loads the whole
set into a holding register, which then crosses to the core under a
four-phase request and acknowledge handshake through two-stage synchronizers.
The holding register is loaded only while no request is outstanding (request
and synchronized acknowledge both low), and it is not cleared by
``fabric_rst_n``, so no reset can change it while the core captures it.

The core captures the set on the rising edge of its synchronized request and
applies it when frame control is next idle (see *Frame start*). It raises the
acknowledge when the set is applied. The fabric side then withdraws the
request, and ``busy`` falls and ``applied`` rises once the acknowledge has
fallen again, so the next accepted apply finds the handshake idle and loads
its set at once. An apply
written while ``busy`` is 1 is ignored and sets ``apply_error``, so a set is
never mixed with later register writes.

The fabric side also sends a set without any software action:

- after a fabric reset it loads the reset values into the holding register and
  sends them, even when software writes a register before the load, and
  ``busy`` reads 1 until that set is applied;
- while the synchronized ``core_waiting`` level is 1 and no request is
  outstanding, it sends the holding register again, without reloading it, so
  the core gets back the last set that was sent.

A core that captured a set keeps it even if the request falls before the
acknowledge, and applies it; its acknowledge is only given while the request
is high.

Counters
--------

``FRAMES``, ``DROPPED``, ``PAIRS``, ``CANDIDATES``, ``LOST``, ``OVERFLOW`` and
``ERRORS`` count in the core domain. A snapshot of all seven is copied to the
fabric domain by the same kind of handshake, repeated continuously, so an AHB
read never waits. The core's snapshot register is loaded only while no request
is outstanding and is not cleared by ``core_rst_n``.

Latency and throughput
----------------------

The decision word of a frame that starts leaves at most 200 cycles after the frame's last input word (the latest ``last`` of its three streams) when at most 8 stale frames wait ahead of it and consecutive frames close at least 120 cycles apart.
A stale frame is a frame of one ring whose tag the other streams never send. Each takes three cycles to drop, so in the worst veto order a frame with k stale frames ahead gets its word 175 + 3k cycles after its last input word (199 for k = 8, 202 for 9 and 220 for 15).
Stale frames in two rings add up, to at most 30 drops. A frame dropped by the stream-loss time-out gets its word 3079 cycles after the last word of the streams that sent it, so dropped frames are outside the 200 cycles.
When two streams send frames at the frame period and the third, late stream sends the same frames at once after the others' last frame, the last decision word leaves up to 279, 383 and 470 cycles after the last input word in the worst veto order, for 2, 3 and 4 frames closing together (262, 366 and 453 when the track stream is the late one). A lane needs 120 cycles for a full frame, so frames closing closer than that for long enough
can exceed the 200 cycles. The 192-cycle frame period gives 72 cycles of slack
for a stream that runs late.

====================================================  ==========
Step (one frame, block idle, worst veto order)        Cycles
====================================================  ==========
Last input word to frame closed in the ring           2
Track file load (16 tracks from one arm)              18
First neutral entry (16 matched clusters read first)  20
120 pairs issued, one a cycle                         121
Pair generator output registers                       2
Lane, pair issue to candidate write (at most 20)      9
Decision word at the port                             2
Total (at most 200)                                   174
====================================================  ==========

A pair is issued in the cycle in which the pair generator presents it to the
lane, so the lane's figure counts from there to the write into the candidate
queue.

With full frames offered back to back, one lane evaluates 1000 pairs in every
1000 cycles over whole frames after the first two.

Units
-----

======================  ======================================================================
Module                  Function
======================  ======================================================================
``vertex_selector``     Top level
``vs_front_end``        Ingest, frame control, track file, veto, neutral lists, pair generator
``vs_cluster_ingest``   One cluster stream, its SRAM ring and skid buffer
``vs_track_ingest``     The track stream and both arm SRAM rings
``vs_frame_control``    Tag comparison, drops, time-out, frame start and configuration apply
``vs_track_file``       The 16 tracks of the frame in flops
``vs_veto``             Cluster reads and the one-pass compare
``vs_neutral_list``     The two neutral lists and their configuration copies
``vs_pair_generator``   Pair order and issue
``vs_solver_lane``      One solver lane
``vs_candidate_queue``  Two banks, write buffers, read grant and output register
``vs_decision``         Frame records and decision words
``vs_counters``         Event counters and their snapshot handshake
``vs_config_core``      Core side of the configuration transfer
``vs_ahb_regs``         AHB-Lite slave, register bank and fabric side of both transfers
``vs_sram_512x64``      Wrapper of the cluster SRAM
``vs_sram_512x32``      Wrapper of the track SRAM
``vs_sram_256x64``      Wrapper of the queue SRAM
``vs_clock_gate``       Wrapper of the clock-gate cell
``vs_sync``             Two-stage synchronizer
``vs_reset_sync``       Core reset synchronizer
======================  ======================================================================

RTL freeze
----------

The RTL was frozen at commit 3e55854, with ``LANES`` at 1 and the outline at
53% starting utilization (core 1980.96 um by 1239.84 um). From then on an RTL
change needs a reason from a report, a review or a failing test, and each one
is recorded in ``runs/``.
