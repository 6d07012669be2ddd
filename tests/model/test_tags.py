# Frame alignment by tag

from make_cases import Streams
from vertex_selector_model import Cluster, Config, decision_word, run, tag_difference

STREAM_NAMES = ("cluster0", "cluster1", "track")


def send(streams, tag, on=STREAM_NAMES, clusters=()):
    if "cluster0" in on:
        streams.clusters(0, tag, list(clusters))
    if "cluster1" in on:
        streams.clusters(1, tag, [])
    if "track" in on:
        streams.tracks(tag, [])


def simulate(streams):
    return run(streams.cluster[0], streams.cluster[1], streams.track, Config())


def outcome(result):
    return [(frame.tag, frame.dropped) for frame in result.frames]


def test_tag_difference_is_eight_bit_twos_complement():
    assert tag_difference(5, 5) == 0
    assert tag_difference(6, 5) == 1
    assert tag_difference(255, 0) == -1
    assert tag_difference(0, 255) == 1
    assert tag_difference(133, 5) == -128
    assert tag_difference(132, 5) == 127


def test_equal_tags_start():
    streams = Streams(1)
    send(streams, 1)
    send(streams, 2)
    assert outcome(simulate(streams)) == [(1, False), (2, False)]


def test_skipped_tag_drops_the_others():
    streams = Streams(5)
    send(streams, 5, ("cluster0", "track"))
    send(streams, 6)
    result = simulate(streams)
    assert outcome(result) == [(5, True), (6, False)]
    assert result.decisions[0] == decision_word(0, 5, dropped=True) == 0x4280
    assert result.counters.dropped == 1
    assert result.counters.frames == 1
    assert result.waiting == [0, 0, 0]


def test_drops_across_the_wrap():
    streams = Streams(254)
    send(streams, 254)
    send(streams, 255, ("cluster1",))
    send(streams, 0)
    assert outcome(simulate(streams)) == [(254, False), (255, True), (0, False)]


def test_three_different_heads_drop_one_tag_at_a_time():
    streams = Streams(5)
    send(streams, 5, ("cluster0",))
    send(streams, 6, ("cluster0", "cluster1"))
    send(streams, 7)
    result = simulate(streams)
    assert outcome(result) == [(5, True), (6, True), (7, False)]
    assert result.counters.dropped == 2


def test_oldest_is_judged_against_half_zero():
    # Half 1 sits 128 tags away, which reads as -128 and so as the oldest
    streams = Streams(10)
    send(streams, 138, ("cluster1",))
    send(streams, 10)
    assert outcome(simulate(streams)) == [(138, True), (10, False)]

    # 127 tags ahead reads as newer, so half 0 and the tracks are dropped
    streams = Streams(10)
    send(streams, 137, ("cluster1",))
    send(streams, 10, ("cluster0", "track"))
    send(streams, 137, ("cluster0", "track"))
    assert outcome(simulate(streams)) == [(10, True), (137, False)]


def test_dropped_frame_hides_its_errors():
    streams = Streams(20)
    overlong = [Cluster(number, 0, 100, 0) for number in range(40)]
    send(streams, 20, ("cluster0",), overlong)
    send(streams, 21)
    result = simulate(streams)
    assert result.decisions[0] == decision_word(0, 20, dropped=True)
    assert result.counters.errors == 0


def test_repeated_frame_is_dropped():
    streams = Streams(30)
    send(streams, 30)
    send(streams, 30, ("track",))
    send(streams, 31)
    assert outcome(simulate(streams)) == [(30, False), (30, True), (31, False)]


def test_unmatched_frames_wait_at_the_end():
    streams = Streams(40)
    send(streams, 40)
    send(streams, 41, ("cluster0", "cluster1"))
    result = simulate(streams)
    assert outcome(result) == [(40, False)]
    assert result.waiting == [1, 1, 0]
