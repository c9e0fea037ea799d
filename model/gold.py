import numpy as np

SKIP = 1600
C_INIT_MODULUS = 1 << 31


def c_init(slot, symbol, nid, scid):
    return ((1 << 17) * (14 * slot + symbol + 1) * (2 * nid + 1) + 2 * nid + scid) % C_INIT_MODULUS


def gold_sequence(init, length):
    # x(n + 31) needs only x(n) to x(n + 3), so up to 28 new bits are known at once and each
    # step forms a block of them.
    total = SKIP + length
    x1 = np.zeros(total + 31, dtype=np.uint8)
    x2 = np.zeros(total + 31, dtype=np.uint8)
    x1[0] = 1
    x2[:31] = [(init >> bit) & 1 for bit in range(31)]

    n = 0
    while n < total:
        step = min(28, total - n)
        span = slice(n, n + step)
        x1[n + 31:n + 31 + step] = x1[n + 3:n + 3 + step] ^ x1[span]
        x2[n + 31:n + 31 + step] = (x2[n + 3:n + 3 + step] ^ x2[n + 2:n + 2 + step]
                                    ^ x2[n + 1:n + 1 + step] ^ x2[span])
        n += step

    return x1[SKIP:total] ^ x2[SKIP:total]


_cache = {}


def gold(init, length):
    cached = _cache.get(init)
    if cached is None or len(cached) < length:
        cached = gold_sequence(init, max(length, 10000))
        _cache[init] = cached
    return cached[:length]
