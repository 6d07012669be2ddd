"""Vertex selector reference model

Frame control's stream-loss time-out depends on cycle timing and is not in
this model. A stimulus must therefore close every frame on all three streams
and keep them moving, so that no frame waits at a ring head for the time-out.
The merger is assumed to drain the candidate queue, so no candidate is lost.
"""

from collections import deque
from dataclasses import dataclass, field
from math import isqrt

K_M = 48280

CLUSTERS_PER_SLOT = 32
TRACKS_PER_FRAME = 16
CLUSTERS_PER_FRAME = 32
NEUTRAL_ENTRIES = 16

POSITION_WIDTH = 11
ENERGY_WIDTH = 14
TIME_WIDTH = 8
TAG_WIDTH = 8
Q_WIDTH = 30
K_PT_WIDTH = 20
COUNTER_WIDTH = 32

POSITION_MIN = -(1 << (POSITION_WIDTH - 1))
POSITION_MAX = (1 << (POSITION_WIDTH - 1)) - 1

COUNTER_NAMES = ("frames", "dropped", "pairs", "candidates", "lost", "overflow", "errors")


def bits(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def signed(value, width):
    if value >= 1 << (width - 1):
        return value - (1 << width)
    return value


def check_range(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} is outside {low} to {high}")


@dataclass(frozen=True)
class Config:
    window_x: int = 8
    window_y: int = 8
    window_t: int = 3
    q_min: int = 0
    q_max: int = (1 << Q_WIDTH) - 1
    k_pt: int = 0x4_0000

    def __post_init__(self):
        check_range("window_x", self.window_x, 0, (1 << POSITION_WIDTH) - 1)
        check_range("window_y", self.window_y, 0, (1 << POSITION_WIDTH) - 1)
        check_range("window_t", self.window_t, 0, (1 << TIME_WIDTH) - 1)
        check_range("q_min", self.q_min, 0, (1 << Q_WIDTH) - 1)
        check_range("q_max", self.q_max, 0, (1 << Q_WIDTH) - 1)
        check_range("k_pt", self.k_pt, 0, (1 << K_PT_WIDTH) - 1)

    @classmethod
    def from_registers(cls, window_xy, window_t, q_min, q_max, k_pt):
        return cls(
            window_x=bits(window_xy, 0, POSITION_WIDTH),
            window_y=bits(window_xy, 16, POSITION_WIDTH),
            window_t=bits(window_t, 0, TIME_WIDTH),
            q_min=bits(q_min, 0, Q_WIDTH),
            q_max=bits(q_max, 0, Q_WIDTH),
            k_pt=bits(k_pt, 0, K_PT_WIDTH),
        )

    def registers(self):
        """WINDOW_XY, WINDOW_T, Q_MIN, Q_MAX and K_PT"""
        return [
            self.window_y << 16 | self.window_x,
            self.window_t,
            self.q_min,
            self.q_max,
            self.k_pt,
        ]


@dataclass(frozen=True)
class Cluster:
    x: int
    y: int
    energy: int
    time: int
    tag: int = 0
    empty: bool = False

    def __post_init__(self):
        check_range("cluster x", self.x, POSITION_MIN, POSITION_MAX)
        check_range("cluster y", self.y, POSITION_MIN, POSITION_MAX)
        check_range("cluster energy", self.energy, 0, (1 << ENERGY_WIDTH) - 1)
        check_range("cluster time", self.time, 0, (1 << TIME_WIDTH) - 1)
        check_range("cluster tag", self.tag, 0, (1 << TAG_WIDTH) - 1)

    @classmethod
    def empty_word(cls, tag):
        return cls(0, 0, 0, 0, tag, True)

    @classmethod
    def from_word(cls, word):
        return cls(
            x=signed(bits(word, 0, 11), 11),
            y=signed(bits(word, 11, 11), 11),
            energy=bits(word, 22, 14),
            time=bits(word, 36, 8),
            tag=bits(word, 44, 8),
            empty=bool(bits(word, 52, 1)),
        )

    def word(self):
        return (
            (self.x & 0x7FF)
            | (self.y & 0x7FF) << 11
            | self.energy << 22
            | self.time << 36
            | self.tag << 44
            | int(self.empty) << 52
        )

    def with_tag(self, tag):
        return Cluster(self.x, self.y, self.energy, self.time, tag, self.empty)


@dataclass(frozen=True)
class Track:
    x: int
    y: int
    time: int
    arm: int = 0
    empty: bool = False

    def __post_init__(self):
        check_range("track x", self.x, POSITION_MIN, POSITION_MAX)
        check_range("track y", self.y, POSITION_MIN, POSITION_MAX)
        check_range("track time", self.time, 0, (1 << TIME_WIDTH) - 1)
        check_range("track arm", self.arm, 0, 1)

    @classmethod
    def empty_word(cls):
        return cls(0, 0, 0, 0, True)

    @classmethod
    def from_word(cls, word):
        return cls(
            x=signed(bits(word, 0, 11), 11),
            y=signed(bits(word, 11, 11), 11),
            time=bits(word, 22, 8),
            arm=bits(word, 30, 1),
            empty=bool(bits(word, 31, 1)),
        )

    def word(self):
        return (
            (self.x & 0x7FF)
            | (self.y & 0x7FF) << 11
            | self.time << 22
            | self.arm << 30
            | int(self.empty) << 31
        )


@dataclass(frozen=True)
class ClusterWord:
    data: int
    last: bool


@dataclass(frozen=True)
class TrackWord:
    tag: int
    data: int
    last: bool


@dataclass
class Slot:
    tag: int
    entries: list = field(default_factory=list)
    error: bool = False


@dataclass(frozen=True)
class LaneResult:
    dx: int
    dy: int
    d: int
    p: int
    q: int
    sx: int
    sy: int
    s: int
    t: int
    z2: int
    v: int
    passed: bool


@dataclass
class Counters:
    frames: int = 0
    dropped: int = 0
    pairs: int = 0
    candidates: int = 0
    lost: int = 0
    overflow: int = 0
    errors: int = 0

    def values(self):
        mask = (1 << COUNTER_WIDTH) - 1
        return [getattr(self, name) & mask for name in COUNTER_NAMES]


@dataclass
class Pair:
    index_a: int
    index_b: int
    lane: LaneResult


@dataclass
class Frame:
    tag: int
    dropped: bool = False
    input_error: bool = False
    neutrals: list = field(default_factory=list)
    overflow_count: int = 0
    pairs: list = field(default_factory=list)
    candidates: list = field(default_factory=list)

    @property
    def decision(self):
        if self.dropped:
            return decision_word(0, self.tag, dropped=True)
        return decision_word(
            len(self.candidates),
            self.tag,
            overflow=self.overflow_count > 0,
            input_error=self.input_error,
        )


@dataclass
class Result:
    frames: list
    counters: Counters
    waiting: list
    open_slots: list

    @property
    def candidates(self):
        return [word for frame in self.frames for word in frame.candidates]

    @property
    def decisions(self):
        return [frame.decision for frame in self.frames]


def candidate_word(vertex, index_a, index_b, tag, q):
    return vertex | index_b << 16 | index_a << 20 | tag << 24 | q << 32


def decode_candidate(word):
    return {
        "vertex": bits(word, 0, 15),
        "index_b": bits(word, 16, 4),
        "index_a": bits(word, 20, 4),
        "tag": bits(word, 24, 8),
        "q": bits(word, 32, 30),
    }


def decision_word(count, tag, overflow=False, lost=False, dropped=False, input_error=False):
    return (
        count
        | (tag & 0x1F) << 7
        | int(overflow) << 12
        | int(lost) << 13
        | int(dropped) << 14
        | int(input_error) << 15
    )


def decode_decision(word):
    return {
        "count": bits(word, 0, 7),
        "tag": bits(word, 7, 5),
        "overflow": bits(word, 12, 1),
        "lost": bits(word, 13, 1),
        "dropped": bits(word, 14, 1),
        "input_error": bits(word, 15, 1),
    }


def tag_difference(tag, reference):
    return signed((tag - reference) & 0xFF, TAG_WIDTH)


def solve(a, b, config, k_m=K_M):
    dx = a.x - b.x
    dy = a.y - b.y
    d = dx * dx + dy * dy
    p = a.energy * b.energy
    q = (d * p) >> 21
    sx = a.energy * a.x + b.energy * b.x
    sy = a.energy * a.y + b.energy * b.y
    s = ((sx * sx) >> 19) + ((sy * sy) >> 19)
    t = (config.k_pt * q) >> 16
    z2 = (q * k_m) >> 16
    v = isqrt(z2)
    passed = config.q_min <= q <= config.q_max and s <= t
    return LaneResult(dx, dy, d, p, q, sx, sy, s, t, z2, v, passed)


def matches(cluster, track, config):
    return (
        abs(cluster.x - track.x) <= config.window_x
        and abs(cluster.y - track.y) <= config.window_y
        and abs(cluster.time - track.time) <= config.window_t
    )


def skip_first_frame(words):
    for position, word in enumerate(words):
        if word.last:
            return words[position + 1:]
    return []


def cluster_slots(words, discard_first=True):
    """Closed slots of one cluster stream and the slot left open at its end"""
    if discard_first:
        words = skip_first_frame(words)
    slots = []
    current = None
    for word in words:
        cluster = Cluster.from_word(word.data)
        if current is None:
            current = Slot(cluster.tag)

        # Store or discard
        if not cluster.empty:
            if len(current.entries) < CLUSTERS_PER_SLOT:
                current.entries.append(cluster)
            else:
                current.error = True

        if word.last:
            slots.append(current)
            current = None
    return slots, current


def track_slots(words, discard_first=True):
    """Closed track frames (both arms) and the frame left open at the end"""
    if discard_first:
        words = skip_first_frame(words)
    slots = []
    current = None
    for word in words:
        track = Track.from_word(word.data)
        if current is None:
            current = Slot(word.tag)

        # Store or discard, both arms together
        if not track.empty:
            if len(current.entries) < TRACKS_PER_FRAME:
                current.entries.append(track)
            else:
                current.error = True

        if word.last:
            slots.append(current)
            current = None
    return slots, current


def veto_and_pair(frame, half0, half1, tracks, config, k_m):
    # Apply the frame limit in veto order
    clusters = half0.entries + half1.entries
    if len(clusters) > CLUSTERS_PER_FRAME:
        frame.input_error = True
    clusters = clusters[:CLUSTERS_PER_FRAME]
    if half0.error or half1.error or tracks.error:
        frame.input_error = True

    # Veto clusters that a track explains
    for cluster in clusters:
        if any(matches(cluster, track, config) for track in tracks.entries):
            continue
        if len(frame.neutrals) < NEUTRAL_ENTRIES:
            frame.neutrals.append(cluster)
        else:
            frame.overflow_count += 1

    # Issue pairs in generator order
    for index_a in range(1, len(frame.neutrals)):
        for index_b in range(index_a):
            lane = solve(frame.neutrals[index_a], frame.neutrals[index_b], config, k_m)
            frame.pairs.append(Pair(index_a, index_b, lane))
            if lane.passed:
                frame.candidates.append(candidate_word(lane.v, index_a, index_b, frame.tag, lane.q))


def run(cluster0, cluster1, track, config, k_m=K_M, discard_first=True):
    """Run whole streams of ClusterWord and TrackWord through the block"""
    rings = []
    open_slots = []
    for slots, current in (
        cluster_slots(cluster0, discard_first),
        cluster_slots(cluster1, discard_first),
        track_slots(track, discard_first),
    ):
        rings.append(deque(slots))
        open_slots.append(current)

    frames = []
    counters = Counters()
    while all(rings):
        heads = [ring[0] for ring in rings]
        tags = [head.tag for head in heads]

        # Start a frame on equal tags
        if tags[0] == tags[1] == tags[2]:
            frame = Frame(tags[0])
            veto_and_pair(frame, heads[0], heads[1], heads[2], config, k_m)
            for ring in rings:
                ring.popleft()
            frames.append(frame)
            counters.frames += 1
            counters.pairs += len(frame.pairs)
            counters.candidates += len(frame.candidates)
            counters.overflow += frame.overflow_count
            counters.errors += int(frame.input_error)
            continue

        # Drop the oldest tag, judged against the half-0 head
        differences = [tag_difference(tag, tags[0]) for tag in tags]
        oldest = min(differences)
        for ring, difference in zip(rings, differences):
            if difference == oldest:
                ring.popleft()
        frames.append(Frame(tags[differences.index(oldest)], dropped=True))
        counters.dropped += 1

    waiting = [len(ring) for ring in rings]
    return Result(frames, counters, waiting, open_slots)
