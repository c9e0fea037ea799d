import numpy as np
import pytest

from model.demapper import make_tag, pilots, walk
from model.gold import c_init
from model.table import Allocation, GRID_WORDS, list_order
from reference import beat_value, serial_gold

EVERY_SYMBOL = 0x3FFF
SLOT, SYMBOL = 7, 2
NIDS = (501, 77)
CARRIER = 3


def tags(beats):
    return [(beat.tuser & 0xFFF, (beat.tuser >> 15) & 0xF, beat.tuser >> 23) for beat in beats]


def random_grid(seed):
    rng = np.random.default_rng(seed)
    return rng.integers(-32767, 32768, size=(8, GRID_WORDS, 4, 2))


def flat_grid(port, channel, scid, first, last):
    # Received REs for one port written out lane by lane from the serial Gold sequence.
    grid = np.zeros((8, GRID_WORDS, 4, 2), dtype=np.int64)
    bits = serial_gold(c_init(SLOT, SYMBOL, NIDS[scid], scid), 4 * (3 * CARRIER + GRID_WORDS))
    group = port // 2
    for word in range(first, last):
        n = 3 * CARRIER + word
        for lane, offset, weight in ((group, 0, 1), (group + 2, 2, 1 if port % 2 == 0 else -1)):
            a = 1 - 2 * bits[4 * n + offset]
            b = 1 - 2 * bits[4 * n + offset + 1]
            for stream in range(8):
                real, imag = channel[stream]
                grid[stream, word, lane] = (weight * (a * real - b * imag), weight * (a * imag + b * real))
    return grid


@pytest.mark.parametrize("port", [0, 1, 2, 3])
def test_flat_channel_per_port(port):
    rng = np.random.default_rng(port)
    channel = rng.integers(-16000, 16001, size=(8, 2))
    grid = flat_grid(port, channel, 1, 30, 60)
    values = pilots(grid, SLOT, SYMBOL, NIDS, CARRIER)[1]

    other = port ^ 1
    for stream in range(8):
        assert (values[port][stream, 30:60] == channel[stream]).all()
        assert (values[other][stream, 30:60] == 0).all()

    user = Allocation(index=6, start=10, count=10, port=port, scid=1, symbols=EVERY_SYMBOL, enable=True)
    beats = walk([user], SLOT, SYMBOL, True, grid, NIDS, CARRIER)
    assert len(beats) == 15
    for beat in beats:
        for stream in range(8):
            assert beat_value(beat.tdata, stream, 0) == tuple(channel[stream])
            assert beat_value(beat.tdata, stream, 1) == tuple(channel[stream])


def test_full_band_beat_counts():
    grid = random_grid(1)
    one = [Allocation(index=0, start=0, count=273, symbols=EVERY_SYMBOL, enable=True)]
    two = one + [Allocation(index=1, start=0, count=273, port=1, symbols=EVERY_SYMBOL, enable=True)]

    assert len(walk(list_order(one), SLOT, 3, False, grid)) == 1638
    assert len(walk(list_order(two), SLOT, 3, False, grid)) == 3276

    # Each user's 819 words give 409 pairs and the unpaired word 818.
    pilot_beats = walk(list_order(two), SLOT, SYMBOL, True, grid, NIDS, CARRIER)
    assert len(pilot_beats) == 820
    assert sum(beat.tuser >> 23 for beat in pilot_beats) == 2
    assert [beat.tlast for beat in pilot_beats].count(1) == 1 and pilot_beats[-1].tlast == 1


def test_three_user_word_order():
    users = [Allocation(index=5, start=0, count=2, port=2, symbols=EVERY_SYMBOL, enable=True),
             Allocation(index=9, start=1, count=1, port=3, symbols=EVERY_SYMBOL, enable=True),
             Allocation(index=2, start=0, count=2, port=1, symbols=EVERY_SYMBOL, enable=True)]
    grid = random_grid(2)
    beats = walk(list_order(users), SLOT, 4, False, grid)

    expected = []
    for word in range(6):
        order = [2, 5] if word < 3 else [2, 5, 9]
        for index in order:
            expected += [(4 * word, index, 0), (4 * word + 2, index, 0)]
    assert tags(beats) == expected

    port = {5: 2, 9: 3, 2: 1}
    for beat in beats:
        subcarrier, index = beat.tuser & 0xFFF, (beat.tuser >> 15) & 0xF
        assert beat.tuser == make_tag(subcarrier, port[index], False, index, 4)
        word, lane = divmod(subcarrier, 4)
        for stream in range(8):
            assert beat_value(beat.tdata, stream, 0) == tuple(grid[stream, word, lane])
            assert beat_value(beat.tdata, stream, 1) == tuple(grid[stream, word, lane + 1])


def test_only_four_users_served():
    users = [Allocation(index=index, start=0, count=1, symbols=EVERY_SYMBOL, enable=True) for index in range(5)]
    beats = walk(list_order(users), SLOT, 4, False, random_grid(3))
    assert {index for _, index, _ in tags(beats)} == {0, 1, 2, 3}
    assert len(beats) == 3 * 4 * 2


def test_odd_length_pilot_allocation():
    short = Allocation(index=4, start=0, count=1, port=0, symbols=EVERY_SYMBOL, enable=True)
    long = Allocation(index=1, start=0, count=2, port=0, scid=1, symbols=EVERY_SYMBOL, enable=True)
    grid = random_grid(4)
    beats = walk(list_order([short, long]), SLOT, SYMBOL, True, grid, NIDS, CARRIER)

    assert tags(beats) == [(0, 1, 0), (0, 4, 0), (8, 4, 1), (8, 1, 0), (16, 1, 0)]
    assert [beat.tlast for beat in beats] == [0, 0, 0, 0, 1]

    values = pilots(grid, SLOT, SYMBOL, NIDS, CARRIER)
    single = beats[2]
    for stream in range(8):
        assert beat_value(single.tdata, stream, 0) == tuple(values[0][0][stream, 2])
        assert beat_value(single.tdata, stream, 1) == (0, 0)
        assert beat_value(beats[3].tdata, stream, 0) == tuple(values[1][0][stream, 2])
        assert beat_value(beats[3].tdata, stream, 1) == tuple(values[1][0][stream, 3])


def test_fifth_allocation_served_from_odd_offset():
    # Four users end at PRB 9, and the fifth, from PRB 2, is served from word 27, its offset 21.
    ahead = [Allocation(index=index, start=0, count=9, port=index, symbols=EVERY_SYMBOL, enable=True)
             for index in range(4)]
    fifth = Allocation(index=7, start=2, count=10, port=1, scid=1, symbols=EVERY_SYMBOL, enable=True)
    grid = random_grid(7)
    beats = walk(list_order(ahead + [fifth]), SLOT, SYMBOL, True, grid, NIDS, CARRIER)

    assert tags(beats)[-9:] == [(4 * 26, index, 1) for index in range(4)] + [(4 * 27, 7, 1)] + [
        (4 * word, 7, 0) for word in (28, 30, 32, 34)]
    values = pilots(grid, SLOT, SYMBOL, NIDS, CARRIER)[1][1]
    single = beats[-5]
    assert single.tuser == make_tag(4 * 27, 1, True, 7, SYMBOL, single=True)
    for stream in range(8):
        assert beat_value(single.tdata, stream, 0) == tuple(values[stream, 27])
        assert beat_value(single.tdata, stream, 1) == (0, 0)
        assert beat_value(beats[-4].tdata, stream, 0) == tuple(values[stream, 28])
        assert beat_value(beats[-4].tdata, stream, 1) == tuple(values[stream, 29])


def test_allocation_past_band_edge():
    edge = Allocation(index=3, start=270, count=10, port=2, symbols=EVERY_SYMBOL, enable=True)
    beats = walk([edge], SLOT, SYMBOL, True, random_grid(6), NIDS, CARRIER)
    assert tags(beats) == [(4 * 810, 3, 0), (4 * 812, 3, 0), (4 * 814, 3, 0), (4 * 816, 3, 0), (4 * 818, 3, 1)]
    assert len(walk([edge], SLOT, 5, False, random_grid(6))) == 18
