import numpy as np

from .demapper import STREAMS, gold_bits
from .table import GRID_WORDS

FULL_SCALE = 32767


def random_grid(rng, pilot_safe=False):
    # Pilot REs avoid -32768, because the stripped value of I = Q = -32768 needs an 18th bit.
    low = -FULL_SCALE if pilot_safe else -FULL_SCALE - 1
    return rng.integers(low, FULL_SCALE + 1, size=(STREAMS, GRID_WORDS, 4, 2), dtype=np.int64)


def random_channels(rng, users, limit):
    return {user.index: rng.integers(-limit, limit + 1, size=(STREAMS, 2)) for user in users}


def flat_channel_grid(rng, users, channels, slot, symbol, nids, carrier=0):
    # Each listed user sends its DMRS through a flat channel H per stream: lane g and lane g + 2 of
    # its CDM group g carry H (a + jb), the second lane with the cover sign of the port. Lanes of a
    # group that no listed user covers keep random values.
    grid = random_grid(rng, pilot_safe=True)
    groups = {(user.port // 2, word) for user in users for word in range(user.first_word, user.end_word)}
    for group, word in groups:
        grid[:, word, group] = 0
        grid[:, word, group + 2] = 0

    for user in users:
        bits = gold_bits(slot, symbol, nids[user.scid], user.scid, carrier)
        sign = 1 - 2 * bits.astype(np.int64)
        words = slice(user.first_word, user.end_word)
        group = user.port // 2
        cover = 1 if user.port % 2 == 0 else -1
        real = channels[user.index][:, None, 0]
        imag = channels[user.index][:, None, 1]
        for lane, pair, weight in ((group, 0, 1), (group + 2, 2, cover)):
            a = sign[words, pair][None, :]
            b = sign[words, pair + 1][None, :]
            grid[:, words, lane, 0] += weight * (a * real - b * imag)
            grid[:, words, lane, 1] += weight * (a * imag + b * real)

    if np.abs(grid).max() > FULL_SCALE:
        raise ValueError("flat-channel pilots exceed 16 bits")
    return grid
