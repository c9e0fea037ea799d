import numpy as np

from model.gold import c_init, gold_sequence
from reference import serial_gold

F1 = (1 << 31) | (1 << 3) | 1
F2 = (1 << 31) | (1 << 3) | (1 << 2) | (1 << 1) | 1


def power_mod(exponent, modulus):
    # x^exponent mod modulus over GF(2), polynomials held as bit masks
    def multiply(a, b):
        product = 0
        while b:
            if b & 1:
                product ^= a
            b >>= 1
            a <<= 1
            if a >> 31:
                a ^= modulus
        return product

    result, base = 1, 2
    while exponent:
        if exponent & 1:
            result = multiply(result, base)
        base = multiply(base, base)
        exponent >>= 1
    return result


def polynomial_gold(init, length):
    # x(k) is the linear form of x^k mod f applied to the initial state x(0) to x(30)
    bits = []
    for k in range(1600, 1600 + length):
        first = power_mod(k, F1) & 1
        second = bin(power_mod(k, F2) & init).count("1") & 1
        bits.append(first ^ second)
    return bits


def test_c_init_by_hand():
    # 2^17 x 45 x 1001 = 5,904,138,240, less 2 x 2^31, plus 1,001
    assert c_init(slot=3, symbol=2, nid=500, scid=1) == 1_609_171_945
    # 2^17 x 280 x 2015 = 73,950,822,400, less 34 x 2^31, plus 2,014
    assert c_init(slot=19, symbol=13, nid=1007, scid=0) == 936_380_382
    assert c_init(slot=0, symbol=0, nid=0, scid=0) == 1 << 17


def test_first_bits_against_polynomial():
    init = 1_609_171_945
    expected = polynomial_gold(init, 64)
    assert list(gold_sequence(init, 64)) == expected
    assert list(gold_sequence(0, 32)) == polynomial_gold(0, 32)


def test_against_serial_recursion():
    rng = np.random.default_rng(5)
    inits = [0, 1, (1 << 31) - 1, 1 << 17, 1_609_171_945] + [int(value) for value in rng.integers(0, 1 << 31, 5)]
    for init in inits:
        assert list(gold_sequence(init, 9000)) == serial_gold(init, 9000), init
