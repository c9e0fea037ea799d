from collections import namedtuple

import numpy as np

from .gold import c_init, gold
from .table import GRID_WORDS

MAX_USERS = 4
STREAMS = 8

Beat = namedtuple("Beat", "tuser tlast tdata")


def make_tag(subcarrier, port, pilot, allocation, symbol, single=False):
    return (subcarrier | (port << 12) | (int(pilot) << 14) | (allocation << 15) | (symbol << 19)
            | (int(single) << 23))


def covering(order, symbol):
    users = [[] for _ in range(GRID_WORDS)]
    for allocation in order:
        if not allocation.has_symbol(symbol):
            continue
        for word in range(allocation.first_word, allocation.end_word):
            users[word].append(allocation)
    return [word_users[:MAX_USERS] for word_users in users]


def pack_streams(values):
    # values: (..., 8, 2) signed I and Q; returns one int per leading index with stream s in bits
    # [32s+31:32s], I low and Q high
    words = (values[..., 0].astype(np.int64) & 0xFFFF) | ((values[..., 1].astype(np.int64) & 0xFFFF) << 16)
    words = words.astype("<u4")
    flat = words.reshape(-1, STREAMS)
    packed = [int.from_bytes(row.tobytes(), "little") for row in flat]
    return np.array(packed, dtype=object).reshape(words.shape[:-1])


def strip_and_cover(grid, bits):
    # grid: (8, 819, 4, 2); bits: (819, 4) Gold bits c(4n) to c(4n+3)
    sign = 1 - 2 * bits.astype(np.int64)
    a = np.stack([sign[:, 0], sign[:, 0], sign[:, 2], sign[:, 2]], axis=1)
    b = np.stack([sign[:, 1], sign[:, 1], sign[:, 3], sign[:, 3]], axis=1)
    real = grid[..., 0].astype(np.int64)
    imag = grid[..., 1].astype(np.int64)
    stripped = np.stack([a * real + b * imag, a * imag - b * real], axis=-1)

    covered = [stripped[:, :, 0] + stripped[:, :, 2],
               stripped[:, :, 0] - stripped[:, :, 2],
               stripped[:, :, 1] + stripped[:, :, 3],
               stripped[:, :, 1] - stripped[:, :, 3]]
    return [np.clip(value >> 2, -32768, 32767) for value in covered]


def gold_bits(slot, symbol, nid, scid, carrier):
    first = 3 * carrier
    sequence = gold(c_init(slot, symbol, nid, scid), 4 * (first + GRID_WORDS))
    return sequence[4 * first:].reshape(GRID_WORDS, 4)


def pilots(grid, slot, symbol, nids, carrier):
    # returns pilots[scid][port], each (8, 819, 2)
    return [strip_and_cover(grid, gold_bits(slot, symbol, nids[scid], scid, carrier)) for scid in (0, 1)]


def walk(order, slot, symbol, dmrs, grid, nids=(0, 0), carrier=0):
    users = covering(order, symbol)
    beats = []

    # DATA SYMBOL
    if not dmrs:
        lanes = pack_streams(np.transpose(grid, (1, 2, 0, 3)))
        for word in range(GRID_WORDS):
            for user in users[word]:
                for pair in (0, 2):
                    tdata = lanes[word, pair] | (lanes[word, pair + 1] << 256)
                    beats.append((make_tag(4 * word + pair, user.port, False, user.index, symbol), tdata))

    # DMRS SYMBOL
    # A value whose partner word in the pair is not served goes out alone at its own word. Besides
    # an unpaired last word, this is the first served word of an allocation that moves into the first
    # four at an odd offset.
    else:
        values = pilots(grid, slot, symbol, nids, carrier)
        packed = {}
        for word in range(GRID_WORDS):
            for user in users[word]:
                key = (user.scid, user.port)
                if key not in packed:
                    packed[key] = pack_streams(np.transpose(values[user.scid][user.port], (1, 0, 2)))
                words = packed[key]
                odd = (word - user.first_word) % 2 == 1
                partner = word - 1 if odd else word + 1
                if partner >= user.end_word or user not in users[partner]:
                    tag = make_tag(4 * word, user.port, True, user.index, symbol, single=True)
                    beats.append((tag, words[word]))
                elif odd:
                    tdata = words[word - 1] | (words[word] << 256)
                    beats.append((make_tag(4 * (word - 1), user.port, True, user.index, symbol), tdata))

    last = len(beats) - 1
    return [Beat(tuser, int(number == last), tdata) for number, (tuser, tdata) in enumerate(beats)]
