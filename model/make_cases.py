#!/usr/bin/env python3
"""Testbench case generator"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from case_files import Case, write_case  # noqa: E402
from vertex_selector_model import (  # noqa: E402
    COUNTER_NAMES,
    POSITION_MAX,
    POSITION_MIN,
    Cluster,
    ClusterWord,
    Config,
    Track,
    TrackWord,
    matches,
)

ROOT = Path(__file__).resolve().parents[1]
INPUT_WORD_BUDGET = 20000


class Streams:
    def __init__(self, first_tag):
        self.cluster = ([], [])
        self.track = []

        # The block throws away the first frame of every stream after reset,
        # so each case opens with an empty frame that carries no result.
        self.frame((first_tag - 1) & 0xFF, [], [], [])

    def clusters(self, half, tag, clusters):
        words = [cluster.with_tag(tag) for cluster in clusters] or [Cluster.empty_word(tag)]
        for position, cluster in enumerate(words):
            self.cluster[half].append(ClusterWord(cluster.word(), position == len(words) - 1))

    def tracks(self, tag, tracks):
        words = list(tracks) or [Track.empty_word()]
        for position, track in enumerate(words):
            self.track.append(TrackWord(tag, track.word(), position == len(words) - 1))

    def frame(self, tag, half0, half1, tracks):
        self.clusters(0, tag, half0)
        self.clusters(1, tag, half1)
        self.tracks(tag, tracks)

    def case(self, name, config):
        return Case(name, config, list(self.cluster[0]), list(self.cluster[1]), list(self.track))


def clamp(value, low, high):
    return max(low, min(high, value))


def photon(x, y, energy, time=40):
    return Cluster(x, y, energy, time)


def random_track(rng):
    return Track(rng.randint(-900, 900), rng.randint(-900, 900), rng.randint(8, 247), rng.randint(0, 1))


def near(rng, track, spread_xy, spread_t):
    return Cluster(
        clamp(track.x + rng.randint(-spread_xy, spread_xy), POSITION_MIN, POSITION_MAX),
        clamp(track.y + rng.randint(-spread_xy, spread_xy), POSITION_MIN, POSITION_MAX),
        rng.randint(100, 6000),
        clamp(track.time + rng.randint(-spread_t, spread_t), 0, 255),
    )


def random_photon(rng):
    return Cluster(rng.randint(-600, 600), rng.randint(-600, 600), rng.randint(200, 8000), rng.randint(0, 255))


def unmatched_photon(rng, tracks, config):
    while True:
        cluster = random_photon(rng)
        if not any(matches(cluster, track, config) for track in tracks):
            return cluster


def geometry():
    config = Config(q_min=13504, q_max=868000, k_pt=0x4_0000)
    frames = [
        # Reference pair, 29.6 m
        [photon(100, 0, 2500)], [photon(-100, 0, 2500)],

        # Symmetric pairs at several distances
        [photon(50, 0, 2500)], [photon(-50, 0, 2500)],
        [photon(200, 0, 2500)], [photon(-200, 0, 2500)],
        [photon(0, 150, 4000)], [photon(0, -150, 4000)],
        [photon(70, 70, 3000), photon(-70, -70, 3000)], [],

        # Asymmetric energies, balanced and slightly off axis
        [photon(-50, 0, 5000)], [photon(200, 0, 1250)],
        [photon(-45, 0, 5000)], [photon(205, 0, 1250)],
        [], [photon(-120, 40, 1800), photon(60, -20, 3600)],

        # Q at both limits and one step outside
        [photon(35, 0, 2312)], [photon(-35, 0, 2500)],
        [photon(40, 0, 1815)], [photon(-39, 0, 2500)],
        [photon(252, 16, 2867)], [photon(-251, -15, 2500)],
        [photon(252, 14, 2869)], [photon(-251, -14, 2500)],

        # Transverse momentum at the limit and one step over
        [photon(90, 3, 2611)], [photon(-1, 0, 2500)],
        [photon(91, 15, 2607)], [photon(-1, 0, 2500)],

        # Q below Q_min, Q above Q_max, S above T
        [photon(20, 0, 2500)], [photon(-20, 0, 2500)],
        [photon(400, 0, 2500)], [photon(-400, 0, 2500)],
        [photon(300, 0, 2500)], [photon(100, 0, 2500)],

        # Three photons for the pair order
        [photon(100, 0, 2500), photon(-100, 0, 2500)], [photon(0, 120, 2000)],
    ]
    streams = Streams(0x10)
    for number in range(len(frames) // 2):
        streams.frame(0x10 + number, frames[2 * number], frames[2 * number + 1], [])
    return streams.case("geometry", config)


RANDOM_CONFIG = Config(window_x=8, window_y=8, window_t=3, q_min=400_000, q_max=6_000_000, k_pt=0x8_0000)


def random_frames():
    rng = random.Random(20_241)
    config = RANDOM_CONFIG
    streams = Streams(0x40)
    for number in range(60):
        tag = (0x40 + number) & 0xFF
        if rng.random() < 0.1:
            streams.frame(tag, [], [], [])
            continue

        # Tracks split over the arms
        tracks = [random_track(rng) for _ in range(rng.randint(0, 16))]

        # Clusters, some of them close to a track
        clusters = []
        for _ in range(rng.randint(0, 32)):
            if tracks and rng.random() < 0.55:
                clusters.append(near(rng, rng.choice(tracks), 10, 4))
            else:
                clusters.append(random_photon(rng))
        split = rng.randint(0, len(clusters))
        streams.frame(tag, clusters[:split], clusters[split:], tracks)
    return streams.case("random", config)


def limits():
    rng = random.Random(7)
    config = Config(window_x=16, window_y=16, window_t=4, q_min=0, q_max=(1 << 30) - 1, k_pt=(1 << 20) - 1)
    streams = Streams(0x80)
    tag = iter(range(0x80, 0x100))
    pair_tracks = [Track(-500, 300, 100, 0), Track(500, -300, 120, 1)]

    def matched(count):
        return [near(rng, pair_tracks[number % 2], 10, 3) for number in range(count)]

    def free(count, tracks=pair_tracks):
        return [unmatched_photon(rng, tracks, config) for _ in range(count)]

    # 35 clusters on half 0, the last three discarded, half 1 not read
    streams.frame(next(tag), matched(30) + free(5), free(3), pair_tracks)

    # 33 clusters on half 1 only
    streams.frame(next(tag), [], matched(30) + free(3), pair_tracks)

    # Exactly 32 clusters on half 0 is no error
    streams.frame(next(tag), matched(28) + free(4), [], pair_tracks)

    # 20 on each half, the frame limit cuts half 1 after 12
    half0 = matched(16) + free(4)
    half1 = []
    for number in range(20):
        half1 += free(1) if number % 2 == 0 or number >= 12 else matched(1)
    streams.frame(next(tag), half0, half1, pair_tracks)

    # 18 tracks, the last two discarded with the clusters only they match
    far_tracks = [Track(-900 + 40 * number, 900, 30, number % 2) for number in range(16)]
    late_tracks = [Track(300, 300, 60, 0), Track(-300, -300, 60, 1)]
    half0 = [near(rng, far_tracks[number], 5, 1) for number in range(4)]
    half1 = [near(rng, late_tracks[0], 5, 1), near(rng, late_tracks[1], 5, 1)] + free(1, far_tracks + late_tracks)
    streams.frame(next(tag), half0, half1, far_tracks + late_tracks)

    # Exactly 16 tracks is no error, the sixteenth still vetoes
    half1 = free(3, far_tracks) + [near(rng, far_tracks[15], 5, 1)]
    streams.frame(next(tag), [], half1, far_tracks)

    # Neutral list overflow
    streams.frame(next(tag), free(10, []), free(10, []), [])

    # Extreme positions, energies and times
    extremes = [
        Cluster(-1024, -1024, 16383, 0),
        Cluster(1023, 1023, 16383, 255),
        Cluster(-1024, 1023, 16383, 255),
        Cluster(1023, -1024, 0, 0),
        Cluster(-1024, -1024, 16383, 255),
    ]
    streams.frame(next(tag), extremes[:2], extremes[2:], [])

    # Differences at full width and at the window edges
    edge_tracks = [Track(-1024, 0, 0, 0), Track(200, 200, 100, 1)]
    half0 = [
        Cluster(1023, 0, 3000, 0),
        Cluster(-1024, 0, 3000, 255),
        Cluster(216, 216, 3000, 104),
        Cluster(217, 200, 3000, 100),
    ]
    half1 = [
        Cluster(200, 183, 3000, 100),
        Cluster(200, 200, 3000, 95),
        Cluster(184, 184, 3000, 96),
        Cluster(-1024, 1023, 3000, 0),
    ]
    streams.frame(next(tag), half0, half1, edge_tracks)
    return streams.case("limits", config)


def mismatch():
    rng = random.Random(99)
    config = Config(window_x=8, window_y=8, window_t=3, q_min=0, q_max=(1 << 30) - 1, k_pt=0x8_0000)
    streams = Streams(250)

    def content():
        track = random_track(rng)
        return [random_photon(rng), near(rng, track, 4, 1)], [random_photon(rng), random_photon(rng)], [track]

    def send(tag, on=("cluster0", "cluster1", "track")):
        half0, half1, tracks = content()
        if "cluster0" in on:
            streams.clusters(0, tag, half0)
        if "cluster1" in on:
            streams.clusters(1, tag, half1)
        if "track" in on:
            streams.tracks(tag, tracks)

    send(250)
    send(251)

    # Half 1 skips a tag
    send(252, ("cluster0", "track"))
    send(253)

    # Tags wrap, then the track stream repeats a frame
    send(254)
    send(255)
    send(0)
    send(0, ("track",))
    send(1)

    # Half 0 skips two tags
    send(2, ("cluster1", "track"))
    send(3, ("cluster1", "track"))
    send(4)

    # Three different head tags
    send(5, ("cluster0",))
    send(6, ("cluster0", "cluster1"))
    send(7)
    send(8)

    # Stray older tag on half 1
    send(200, ("cluster1",))
    send(9)

    # Half 0 repeats a frame
    send(9, ("cluster0",))
    send(10)

    # Stray tag exactly 128 away from the half-0 head
    send(11 + 128, ("track",))
    send(11)
    send(12)
    return streams.case("mismatch", config)


def sustained():
    rng = random.Random(12)
    config = RANDOM_CONFIG
    streams = Streams(0xC0)
    for number in range(12):
        tracks = [random_track(rng) for _ in range(16)]
        half0 = [near(rng, track, 6, 2) for track in tracks]
        half1 = [unmatched_photon(rng, tracks, config) for _ in range(16)]
        streams.frame(0xC0 + number, half0, half1, tracks)
    return streams.case("sustained", config)


CASES = {
    "geometry": geometry,
    "random": random_frames,
    "limits": limits,
    "mismatch": mismatch,
    "sustained": sustained,
}


def generate(output, names):
    total = 0
    for name in names:
        case = CASES[name]()
        result = case.expected()

        # Refuse a case that would need the stream-loss time-out
        if any(result.waiting) or any(slot is not None for slot in result.open_slots):
            raise SystemExit(f"{name}: frames left in the rings {result.waiting}, open slots {result.open_slots}")

        write_case(output / name, case, result)
        total += case.input_words()
        counters = " ".join(f"{name} {value}" for name, value in zip(COUNTER_NAMES, result.counters.values()))
        print(
            f"{name:10s} words {len(case.cluster0):5d} {len(case.cluster1):5d} {len(case.track):5d}"
            f"  candidates {len(result.candidates):5d}  decisions {len(result.decisions):4d}  ({counters})",
            flush=True,
        )
    if total > INPUT_WORD_BUDGET:
        raise SystemExit(f"{total} input words, more than {INPUT_WORD_BUDGET}")
    print(f"{len(names)} cases, {total} input words, written to {output}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--output", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("cases", nargs="*", metavar="case", help=", ".join(CASES))
    arguments = parser.parse_args()
    unknown = [name for name in arguments.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    generate(arguments.output, arguments.cases or list(CASES))


if __name__ == "__main__":
    main()
