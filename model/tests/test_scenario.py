import numpy as np
import pytest

from model.block import NID0
from model.scenario import Run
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
