# Frame processing

from make_cases import Streams
from vertex_selector_model import (
    Cluster,
    ClusterWord,
    Config,
    Track,
    TrackWord,
    decision_word,
    decode_decision,
    run,
)

CONFIG = Config(window_x=8, window_y=8, window_t=3)


def simulate(streams, config=CONFIG):
    return run(streams.cluster[0], streams.cluster[1], streams.track, config)


def photon(x, y=0, energy=2500, time=50):
    return Cluster(x, y, energy, time)


def far_photons(count, x_start=-900):
    return [photon(x_start + 60 * number, 500, 1000 + number) for number in range(count)]


def test_decision_word_layout():
    assert decision_word(120, 0xFF, overflow=True) == 0x78 | 0x1F << 7 | 1 << 12
    assert decision_word(0, 0x25, dropped=True) == 0x4000 | 5 << 7
    assert decision_word(3, 0, lost=True, input_error=True) == 0xA003
    assert decode_decision(0xA003) == {
        "count": 3, "tag": 0, "overflow": 0, "lost": 1, "dropped": 0, "input_error": 1,
    }


def test_cluster_and_track_words_round_trip():
    cluster = Cluster(-1024, 1023, 16383, 255, 0xA5)
    assert Cluster.from_word(cluster.word()) == cluster
    assert cluster.word() >> 52 == 0
    track = Track(1023, -1024, 200, 1)
    assert Track.from_word(track.word()) == track
    assert Track.empty_word().word() == 1 << 31


def test_veto_neutral_order_and_pairs():
    streams = Streams(0x2A)
    track = Track(40, 40, 50)
    half0 = [photon(100), photon(45, 35, time=52), photon(-100)]
    half1 = [photon(0, 120, 2000)]
    streams.frame(0x2A, half0, half1, [track])
    result = simulate(streams)

    frame = result.frames[0]
    assert frame.neutrals == [half0[0].with_tag(0x2A), half0[2].with_tag(0x2A), half1[0].with_tag(0x2A)]
    assert [(pair.index_a, pair.index_b) for pair in frame.pairs] == [(1, 0), (2, 0), (2, 1)]
    assert result.candidates[0] == 0x0001_D1A9_2A10_0128
    assert result.decisions == [decision_word(3, 0x2A)]
    assert result.counters.values() == [1, 0, 3, 3, 0, 0, 0]


def test_veto_window_edges_and_full_width_differences():
    track = Track(-1024, 0, 0)
    edge = Track(200, 200, 100)
    inside = [Cluster(208, 192, 10, 103), Cluster(192, 208, 10, 97)]
    outside = [
        Cluster(209, 200, 10, 100),
        Cluster(200, 191, 10, 100),
        Cluster(200, 200, 10, 104),
        Cluster(1023, 0, 10, 0),
        Cluster(-1024, 0, 10, 255),
    ]
    streams = Streams(3)
    streams.frame(3, inside + outside[:2], outside[2:], [track, edge])
    frame = simulate(streams).frames[0]
    assert [(cluster.x, cluster.y, cluster.time) for cluster in frame.neutrals] == [
        (cluster.x, cluster.y, cluster.time) for cluster in outside
    ]


def test_neutral_overflow():
    streams = Streams(7)
    streams.frame(7, far_photons(9), far_photons(9, -870), [])
    result = simulate(streams)
    frame = result.frames[0]
    assert len(frame.neutrals) == 16
    assert frame.overflow_count == 2
    assert len(frame.pairs) == 120
    assert decode_decision(result.decisions[0])["overflow"] == 1
    assert result.counters.overflow == 2
    assert result.counters.errors == 0


def test_frame_limit_cuts_half_one():
    streams = Streams(9)
    streams.frame(9, far_photons(20), far_photons(20, -870), [])
    frame = simulate(streams).frames[0]
    assert frame.input_error
    assert len(frame.neutrals) == 16
    assert frame.overflow_count == 16


def test_slot_limit_discards_late_words():
    tracks = [Track(-900 + 60 * number, 500, 50) for number in range(16)]
    matched = [photon(-900 + 60 * number, 500, time=50) for number in range(16)]
    late = [photon(700, -700), photon(-700, -700)]
    streams = Streams(11)
    streams.frame(11, matched + matched + late, [photon(0, 0)], tracks)
    result = simulate(streams)
    frame = result.frames[0]
    assert frame.input_error
    assert frame.neutrals == []
    assert result.decisions == [decision_word(0, 11, input_error=True)]
    assert result.counters.errors == 1


def test_exact_limits_are_no_error():
    tracks = [Track(-900 + 60 * number, -500, 10, number % 2) for number in range(16)]
    streams = Streams(12)
    streams.frame(12, far_photons(16), far_photons(16, -870), tracks)
    streams.frame(13, far_photons(32), [], tracks)
    result = simulate(streams)
    assert [frame.input_error for frame in result.frames] == [False, False]


def test_track_limit_ignores_late_tracks():
    tracks = [Track(-900 + 60 * number, -500, 10, number % 2) for number in range(16)]
    late = Track(0, 0, 50, 1)
    streams = Streams(14)
    streams.frame(14, [photon(0, 0), photon(300, 300)], [], tracks + [late])
    result = simulate(streams)
    frame = result.frames[0]
    assert frame.input_error
    assert len(frame.neutrals) == 2
    assert result.decisions == [decision_word(len(frame.candidates), 14, input_error=True)]


def test_empty_frames():
    streams = Streams(0xFE)
    streams.frame(0xFE, [], [], [])
    streams.frame(0xFF, [photon(10)], [], [])
    result = simulate(streams)
    assert result.decisions == [decision_word(0, 0xFE), decision_word(0, 0xFF)]
    assert result.counters.values() == [2, 0, 0, 0, 0, 0, 0]


def test_first_frame_after_reset_is_discarded():
    def clusters(tag, *positions):
        words = [Cluster(x, 0, 2500, 0, tag) for x in positions] or [Cluster.empty_word(tag)]
        return [ClusterWord(word.word(), number == len(words) - 1) for number, word in enumerate(words)]

    cluster0 = clusters(4, 300, -300) + clusters(5, 100, -100)
    cluster1 = clusters(4) + clusters(5)
    track = [TrackWord(tag, Track.empty_word().word(), True) for tag in (4, 5)]

    result = run(cluster0, cluster1, track, CONFIG)
    assert [frame.tag for frame in result.frames] == [5]
    assert len(result.candidates) == 1

    kept = run(cluster0, cluster1, track, CONFIG, discard_first=False)
    assert [frame.tag for frame in kept.frames] == [4, 5]
    assert len(kept.candidates) == 2
