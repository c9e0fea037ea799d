import numpy as np

from model.block import (BANK, CTRL, ERR, ID, ID_VALUE, MBIST_DONE, MBIST_FAIL, MBIST_RESULT, NID0, PENDING, STATUS,
                         TABLE, Redm, make_tuser, older, sequence_number)
from model.table import GRID_WORDS, Allocation

ROW = np.zeros((4, 2), dtype=np.int64)
USER = Allocation(index=2, start=0, count=1, symbols=0x3FFF, enable=True)


def send(block, stream, slot, symbol, beats=GRID_WORDS, tlast_at=GRID_WORDS - 1):
    for number in range(beats):
        block.ingress(stream, make_tuser(slot, symbol), int(number == tlast_at), ROW)


def send_all(block, slot, symbol):
    for stream in range(8):
        send(block, stream, slot, symbol)


def configure(block, allocation):
    for word, value in enumerate(allocation.words()):
        block.csr_write(TABLE + 8 * allocation.index + 4 * word, value)
    block.csr_write(CTRL, 1)


def test_short_and_long_symbols():
    block = Redm()
    configure(block, USER)
    send(block, 3, 0, 1, beats=5, tlast_at=4)
    send(block, 3, 0, 1, beats=1, tlast_at=0)
    send(block, 4, 0, 1, beats=900, tlast_at=899)
    assert block.csr_read(ERR + 12) == 2
    assert block.csr_read(ERR + 16) == 1 << 8

    send_all(block, 0, 2)
    assert [walk.tuser for walk in block.walks] == [make_tuser(0, 2)]


def test_counters_saturate_at_255():
    block = Redm()
    configure(block, USER)
    for stream in (0, 1, 2, 4, 5, 6, 7):
        send(block, stream, 0, 2)
    for _ in range(260):
        send(block, 1, 0, 1, beats=1, tlast_at=0)
        send(block, 2, 0, 1, beats=GRID_WORDS, tlast_at=None)
        send(block, 2, 0, 1, beats=1, tlast_at=0)
        send(block, 3, 0, 1)
    assert [block.csr_read(ERR + 4 * stream) for stream in range(8)] == [0, 255, 255 << 8, 255 << 16, 0, 0, 0, 0]
    assert block.walks == []

    send(block, 3, 0, 2)
    assert block.csr_read(ERR + 12) == 255 << 16
    assert [walk.tuser for walk in block.walks] == [make_tuser(0, 2)]


def test_long_symbol_discards_to_next_tlast():
    block = Redm()
    configure(block, USER)
    send(block, 0, 0, 1, beats=GRID_WORDS, tlast_at=None)
    send(block, 0, 0, 2)
    for stream in range(1, 8):
        send(block, stream, 0, 2)
    assert block.walks == []
    send_all(block, 0, 3)
    assert [walk.tuser for walk in block.walks] == [make_tuser(0, 3)]


def test_matching_drops_older_symbols_across_frame_wrap():
    assert older(sequence_number(make_tuser(19, 13)), sequence_number(make_tuser(0, 0)))
    assert not older(sequence_number(make_tuser(0, 0)), sequence_number(make_tuser(19, 13)))

    block = Redm()
    configure(block, USER)
    send(block, 5, 19, 13)
    send_all(block, 0, 0)
    assert block.csr_read(ERR + 20) == 1 << 16
    assert [walk.tuser for walk in block.walks] == [make_tuser(0, 0)]


def test_half_frame_apart_drops_smaller_number():
    assert older(5, 145) and not older(145, 5)
    assert older(60, 200) and not older(200, 60)
    for first in range(280):
        for second in range(280):
            if first != second:
                assert older(first, second) != older(second, first), (first, second)

    block = Redm()
    configure(block, USER)
    for stream in range(8):
        slot = 14 if stream < 4 else 4
        send(block, stream, slot, 4)
    assert [block.csr_read(ERR + 4 * stream) for stream in range(8)] == [0] * 4 + [1 << 16] * 4
    assert block.walks == []
    for stream in range(4, 8):
        send(block, stream, 14, 4)
    assert [walk.tuser for walk in block.walks] == [make_tuser(14, 4)]


def test_commit_waits_for_next_slot():
    block = Redm()
    configure(block, USER)
    send_all(block, 4, 12)
    moved = Allocation(index=7, start=10, count=1, port=3, symbols=0x3FFF, enable=True)
    configure(block, moved)
    assert block.csr_read(STATUS) == BANK | PENDING

    send_all(block, 4, 13)
    send_all(block, 5, 0)
    assert block.csr_read(STATUS) == 0
    users = [[user.index for user in walk.order if user.enable] for walk in block.walks]
    assert users == [[2], [2], [7]]


def test_core_reset_keeps_table_and_applies_pending_commit():
    block = Redm()
    configure(block, USER)
    send_all(block, 1, 0)
    configure(block, Allocation(index=9, start=5, count=1, symbols=0x3FFF, enable=True))
    send(block, 0, 1, 1, beats=100, tlast_at=None)
    block.core_reset()
    assert block.csr_read(STATUS) == 0
    send(block, 0, 1, 1, beats=719, tlast_at=718)
    assert block.csr_read(ERR) == 1
    send_all(block, 1, 2)
    assert [user.index for user in block.walks[-1].order if user.enable] == [9]


def test_nine_allocations_on_one_word_serve_the_first_four():
    block = Redm()
    for index in range(9):
        allocation = Allocation(index=index, start=10, count=1, port=index % 4, symbols=0x3FFF, enable=True)
        for word, value in enumerate(allocation.words()):
            block.csr_write(TABLE + 8 * index + 4 * word, value)
    block.csr_write(CTRL, 1)
    send_all(block, 0, 1)

    beats = block.egress
    assert len(beats) == 3 * 8
    assert beats[0].tuser == 0x080078
    for word in (30, 31, 32):
        served = beats[8 * (word - 30):8 * (word - 29)]
        assert [(beat.tuser >> 15) & 0xF for beat in served] == [0, 0, 1, 1, 2, 2, 3, 3]
        assert [(beat.tuser >> 12) & 0x3 for beat in served] == [0, 0, 1, 1, 2, 2, 3, 3]
        assert [beat.tuser & 0xFFF for beat in served] == [4 * word, 4 * word + 2] * 4


def test_commit_just_before_core_reset_takes_effect():
    block = Redm()
    configure(block, USER)
    send_all(block, 1, 0)
    block.core_reset()
    moved = Allocation(index=9, start=5, count=1, symbols=0x3FFF, enable=True)
    for word, value in enumerate(moved.words()):
        block.csr_write(TABLE + 8 * moved.index + 4 * word, value)
    block.csr_write(CTRL, 1)
    block.core_reset()
    assert block.csr_read(STATUS) == 0
    send_all(block, 1, 1)
    assert [user.index for user in block.walks[-1].order if user.enable] == [9]


def test_reads_across_core_reset():
    block = Redm()
    block.stuck_macros = {25}
    configure(block, USER)
    block.run_mbist()
    send(block, 0, 0, 1, beats=10, tlast_at=9)
    assert block.csr_read(STATUS) == BANK | MBIST_DONE | MBIST_FAIL

    assert block.core_reset(MBIST_RESULT, 1) == 1 << 25
    assert block.csr_read(MBIST_RESULT) == 0
    send(block, 0, 0, 1, beats=10, tlast_at=9)
    assert block.core_reset(ERR, 1) == 1
    assert block.core_reset(STATUS, 2) == BANK
    assert [block.core_reset(ID, edge) for edge in (1, 2, 3, 4)] == [ID_VALUE, ID_VALUE, 0, 0]
    assert block.core_reset(STATUS, 3) == 0
    block.csr_write(NID0, 77)
    assert block.core_reset(NID0, 3) == 77
