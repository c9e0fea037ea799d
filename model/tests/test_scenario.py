import numpy as np
import pytest

from model.block import BANK, COMMIT, CTRL, NID0, PENDING, STATUS, TABLE
from model.scenario import WATCH_COMMIT, WRITE, WRITE_CORE_RESET, Run
from model.table import GRID_WORDS, Allocation

USER = Allocation(index=1, start=0, count=2, symbols=0x3FFF, enable=True)


def grid():
    return np.zeros((8, GRID_WORDS, 4, 2), dtype=np.int64)


def started_run():
    run = Run("check", 0)
    run.setup([USER], (1, 2), 0, 0)
    run.add_symbol(4, 12, grid())
    run.open_gates()
    run.sync()
    run.configure([USER], (3, 4), 0, 0)
    run.commit()
    return run


def test_new_slot_released_behind_old_slot_is_refused():
    run = started_run()
    run.add_symbol(4, 13, grid())
    run.open_gates()
    run.add_symbol(5, 0, grid())
    with pytest.raises(RuntimeError):
        run.open_gates()


def test_new_slot_after_walk_start_is_accepted():
    run = started_run()
    run.add_symbol(4, 13, grid())
    run.open_gates()
    run.wait_walk_start()
    run.add_symbol(5, 0, grid())
    run.open_gates()
    assert [walk.nids for walk in run.model.walks] == [(1, 2), (1, 2), (3, 4)]


def test_write_while_commit_may_take_effect_is_refused():
    run = started_run()
    run.add_symbol(5, 0, grid())
    run.open_gates()
    with pytest.raises(RuntimeError):
        run.write(NID0, 9)


def test_tied_starts_take_index_order_whatever_the_write_order():
    later = Allocation(index=9, start=5, count=2, port=1, symbols=0x3FFF, enable=True)
    earlier = Allocation(index=4, start=5, count=3, port=2, scid=1, symbols=0x3FFF, enable=True)
    run = Run("check", 0)
    run.configure([later, earlier], (1, 2), 0, 0, order=range(15, -1, -1))
    run.commit()
    run.add_symbol(4, 3, grid())
    run.open_gates()
    written = [address for opcode, address, *_ in run.steps if opcode == WRITE and address >= TABLE]
    assert written[:2] == [TABLE + 8 * 15, TABLE + 8 * 15 + 4]
    assert [allocation.index for allocation in run.model.walks[0].order if allocation.enable] == [4, 9]
    tags = [beat.tuser for beat in run.model.egress[:4]]
    assert [(tag >> 15) & 0xF for tag in tags] == [4, 4, 9, 9]


def test_table_order_must_name_every_entry_once():
    run = Run("check", 0)
    with pytest.raises(ValueError):
        run.write_table([USER], order=range(15))


def test_commit_into_core_reset_is_kept():
    run = started_run()
    run.add_symbol(5, 0, grid())
    run.open_gates()
    run.sync()
    run.core_reset()
    run.configure([USER], (5, 6), 0, 0)
    run.commit_into_core_reset()
    assert (WRITE_CORE_RESET, CTRL, COMMIT, 8) in run.steps
    assert run.model.csr_read(STATUS) == BANK
    run.add_symbol(5, 1, grid())
    run.open_gates()
    assert run.model.walks[-1].nids == (5, 6)


def test_watch_gives_pending_then_committed_status():
    run = started_run()
    run.add_symbol(5, 0, grid())
    with pytest.raises(RuntimeError):
        run.watch_commit(0)

    totals = list(run.gates)
    totals[0] += 1
    run.open_gates(totals)
    run.watch_commit(3)
    assert run.steps[-1] == (WATCH_COMMIT, STATUS, BANK | PENDING, 3)
    run.open_gates()
    assert [walk.nids for walk in run.model.walks] == [(1, 2), (3, 4)]
