#!/usr/bin/env python3
import sys
from collections import namedtuple
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.block import (CARRIER, COUNTER_MAX, CTRL, DMRS, ERR, ID, IDCODE, MBIST_DONE, MBIST_RESULT, MBIST_START, NID0,
                         NID1, SEQUENCE_LENGTH, STATUS, TABLE, macro, make_tuser, sequence_number)
from model.demapper import STREAMS
from model.scenario import MEASURE_MU2, MEASURE_SU, READY_LOW_ONCE, READY_RANDOM, Run
from model.stimulus import flat_channel_grid, random_channels, random_grid
from model.table import ENTRIES, GRID_WORDS, Allocation

CASES = ROOT / "tests" / "cases"
EVERY_SYMBOL = 0x3FFF
FULL_BAND = 273
SATURATING_SYMBOLS = 262

IR_IDCODE = 0b0010
IR_MBIST_START = 0b1000
IR_MBIST_RESULT = 0b1001
IR_BYPASS = 0b1111

Config = namedtuple("Config", "allocations nids carrier dmrs")


def user(index, start, count, port=0, scid=0, symbols=EVERY_SYMBOL):
    return Allocation(index=index, start=start, count=count, port=port, scid=scid, symbols=symbols, enable=True)


def mask(*symbols):
    return sum(1 << symbol for symbol in symbols)


def channel_limit(users):
    load = {}
    for allocation in users:
        for word in range(allocation.first_word, allocation.end_word):
            key = (allocation.port // 2, word)
            load[key] = load.get(key, 0) + 1
    return 16383 // max(load.values())


def symbol_grid(run, config, slot, symbol, flat_users=None):
    if not (config.dmrs >> symbol) & 1:
        return random_grid(run.rng)
    if flat_users is None:
        flat_users = [allocation for allocation in config.allocations if allocation.has_symbol(symbol)]
    channels = random_channels(run.rng, flat_users, channel_limit(flat_users)) if flat_users else {}
    return flat_channel_grid(run.rng, flat_users, channels, slot, symbol, config.nids, config.carrier)


def setup(run, config):
    run.setup(config.allocations, config.nids, config.carrier, config.dmrs)


def send_symbol(run, config, slot, symbol, flat_users=None):
    run.add_symbol(slot, symbol, symbol_grid(run, config, slot, symbol, flat_users))
    run.open_gates()


def fragment(run, stream, slot, symbol, beats, tlast=True):
    rows = run.rng.integers(-32768, 32768, size=(beats, 4, 2))
    run.add_beats(stream, (slot << 4) | symbol, rows, beats - 1 if tlast else None)


# RUNS
def workload():
    run = Run("workload", 1)
    config = Config([user(0, 0, FULL_BAND, port=0), user(1, 0, FULL_BAND, port=1)], (311, 312), 0, mask(2, 11))
    setup(run, config)

    for symbol in (2, 3, 4, 5):
        run.wait_egress()
        if symbol != 2:
            run.measure(MEASURE_MU2)
        send_symbol(run, config, 4, symbol)

    run.wait_egress()
    run.end()
    return run


def table_change():
    run = Run("table_change", 2)
    first = Config([user(3, 0, FULL_BAND, port=0)], (40, 41), 0, mask(2, 11))
    second = Config([user(0, 0, FULL_BAND, port=1), user(5, 0, FULL_BAND, port=2, scid=1, symbols=mask(1))],
                    (60, 61), 0, mask(2, 11))
    third = Config([user(9, 0, FULL_BAND, port=3, scid=1), user(12, 0, 1, port=2)], (80, 81), 0, mask(2, 11))
    setup(run, first)

    # slot 4: the second table is committed and stays pending
    run.measure(MEASURE_SU)
    send_symbol(run, first, 4, 12)
    run.wait_egress()
    run.configure(*second)
    run.commit()
    run.read(STATUS)
    run.write(NID0, 0x3FF)
    run.write(TABLE + 8 * 5, 0)
    run.read(NID0)
    run.read(TABLE + 8 * 5)

    run.measure(MEASURE_SU)
    send_symbol(run, first, 4, 13)
    run.sync()
    run.read(STATUS)

    # slot 5: the broadcast falls in the ingress of the first symbol
    run.measure(MEASURE_SU)
    send_symbol(run, second, 5, 0)
    run.sync()
    run.read(STATUS)
    run.read(TABLE + 8 * 3)
    run.read(NID0)

    # The two-user symbol fills the queue behind a held egress, while slot 6 arrives.
    run.configure(*third)
    run.commit()
    run.ready(READY_LOW_ONCE, 3000)
    send_symbol(run, second, 5, 1)
    run.wait_walk_start()
    send_symbol(run, third, 6, 0)
    run.sync()
    run.read(STATUS)

    # Slots 7 to 15: each commit is held behind the last symbol of a slot, with egr_tready low and
    # the first beat of the next slot on stream 0. The walk steps through all 819 words, so the
    # wait lets it end and leaves the egress as the last condition. egr_tready then rises at each
    # of eight phases against STATUS reads back to back.
    narrow = Config([user(2, 100, 1, port=0)], (80, 81), 0, mask(2, 11))
    wider = Config([user(7, 200, 2, port=1, scid=1)], (80, 81), 0, mask(2, 11))
    run.configure(*narrow)
    run.commit()
    send_symbol(run, narrow, 7, 0)
    run.sync()

    run.configure(*wider)
    tables = (narrow, wider)
    for phase in range(8):
        slot = 7 + phase
        run.commit()
        run.ready(READY_LOW_ONCE, 3000)
        send_symbol(run, tables[phase % 2], slot, 1)
        run.wait_walk_start()
        run.wait_cycles(1100)

        run.add_symbol(slot + 1, 0, symbol_grid(run, tables[1 - phase % 2], slot + 1, 0))
        totals = list(run.gates)
        totals[0] += 1
        run.open_gates(totals)
        run.wait_sent(0, totals[0])
        run.watch_commit(phase)
        run.open_gates()
        run.sync()
    run.read(STATUS)
    run.end()
    return run


def overlap():
    run = Run("overlap", 3)
    three = [user(0, 20, 10, port=0), user(1, 20, 10, port=2), user(2, 20, 10, port=1, symbols=mask(2, 3, 4))]
    four = [user(3, 60, 12, port=0), user(4, 60, 12, port=1), user(5, 60, 12, port=2, scid=1),
            user(6, 60, 12, port=3, scid=1)]
    five = [user(7, 100, 10, port=1), user(8, 100, 10, port=3), user(9, 100, 10, port=0, scid=1),
            user(10, 100, 10, port=2), user(11, 104, 10, port=0)]
    same_port = [user(12, 150, 7, port=0, scid=0), user(13, 150, 7, port=0, scid=1)]
    edges = [user(14, 0, 3, port=2), user(15, 268, 9, port=1, scid=1)]
    config = Config(three + four + five + same_port + edges, (17, 1006), 3, mask(2, 11))
    setup(run, config)

    flat = three + four + same_port + edges
    for symbol in (2, 3, 11):
        run.add_symbol(9, symbol, symbol_grid(run, config, 9, symbol, flat))
    run.open_gates()
    run.sync()

    # Nine allocations on PRB 10. The ninth must not take a slot, and the tags of words 30 to 32
    # name allocations 0 to 3.
    nine = Config([user(index, 10, 1, port=index % 4) for index in range(9)], (17, 1006), 3, 0)
    run.configure(*nine)
    run.commit()
    send_symbol(run, nine, 0, 1)
    run.wait_egress()
    run.end()
    return run


def backpressure():
    run = Run("backpressure", 4)
    wide = [user(1, 50, 100, port=0), user(2, 50, 100, port=2, scid=1)]

    # DMRS symbol 2: the full-band user is first in list order and the user at PRB 231 last, in
    # the fourth slot until the two users before it end at PRB 232. It then moves to the second
    # slot in mid-pair.
    first = [user(0, 0, FULL_BAND, port=1, symbols=mask(2)), user(3, 228, 4, port=3, symbols=mask(2)),
             user(4, 229, 3, port=2, scid=1, symbols=mask(2)), user(15, 231, 6, port=0, scid=1, symbols=mask(2))]

    # DMRS symbol 11: in each group the first user ends after an even-offset word of the second,
    # which moves from the second slot to the first in mid-pair while the third, now in the
    # second slot, stores its even word. The queue is full, so the walk stalls between words.
    groups = []
    for group, start in enumerate((150, 175, 200)):
        index = 5 + 3 * group
        groups += [user(index, start, 12, port=group, symbols=mask(11)),
                   user(index + 1, start + 1, 20, port=(group + 1) % 4, scid=1, symbols=mask(11)),
                   user(index + 2, start + 2, 20, port=(group + 2) % 4, symbols=mask(11))]
    empty = Allocation(index=14, start=100, count=0, port=0, scid=0, symbols=EVERY_SYMBOL, enable=True)

    config = Config(wide + first + groups + [empty], (222, 333), 0, mask(2, 11))
    setup(run, config)

    for symbol in (2, 3, 4, 11):
        run.add_symbol(2, symbol, symbol_grid(run, config, 2, symbol))
    run.open_gates()

    for line, pattern, value in ((100, READY_LOW_ONCE, 1), (200, READY_LOW_ONCE, 2), (300, READY_LOW_ONCE, 5),
                                 (500, READY_LOW_ONCE, 100), (1800, READY_LOW_ONCE, 2500),
                                 (2300, READY_RANDOM, 50), (2300, READY_LOW_ONCE, 600)):
        run.wait_egress(line)
        run.ready(pattern, value)

    run.wait_egress()
    run.end()
    return run


def reset_core():
    run = Run("reset_core", 5)
    config = Config([user(1, 0, 40, port=0), user(6, 200, 25, port=3, scid=1)], (700, 701), 0, mask(2, 6))
    setup(run, config)

    # CASE 1
    # Streams cut at different beats of symbol 5: a cut stream sends the rest of the symbol after
    # the reset, which is dropped as short, and every stream then sends symbol 6.
    fragment(run, 2, 7, 1, 10)
    send_symbol(run, config, 7, 2)
    send_symbol(run, config, 7, 4)
    run.read_errors([2])

    cuts = [819, 800, 0, 819, 1, 410, 818, 205]
    cut_symbol = symbol_grid(run, config, 7, 5)
    for stream, cut in enumerate(cuts):
        run.add_beats(stream, (7 << 4) | 5, cut_symbol[stream, :cut], GRID_WORDS - 1 if cut == GRID_WORDS else None)
    run.open_gates()
    run.settle()
    run.wait_egress()
    run.wait_cycles(50)
    run.core_reset()

    for stream, cut in enumerate(cuts):
        if 0 < cut < GRID_WORDS:
            run.add_beats(stream, (7 << 4) | 5, cut_symbol[stream, cut:], GRID_WORDS - cut - 1)
    run.add_symbol(7, 6, symbol_grid(run, config, 7, 6))
    run.open_gates()
    run.read_errors()
    run.sync()
    run.read(STATUS)

    # CASE 3
    # A new table is pending when stream 0 sends the first beat of slot 8, 9 or 10, and the core
    # reset falls a few cycles later, before, in or after the list broadcast.
    tables = [Config([user(2, 10, 30, port=1), user(11, 100, 50, port=2, scid=1)], (702, 703), 0, mask(0, 2)),
              Config([user(0, 0, 60, port=0), user(15, 250, 23, port=3)], (704, 705), 0, mask(2)),
              Config([user(4, 30, 100, port=1, scid=1), user(8, 30, 100, port=0)], (706, 707), 0, mask(2))]
    for slot, table, delay in zip((8, 9, 10), tables, (4, 16, 32)):
        run.configure(*table)
        run.commit()
        grid = symbol_grid(run, table, slot, 0)
        run.add_symbol(slot, 0, grid, streams=[0])
        totals = list(run.gates)
        totals[0] += 1
        run.open_gates(totals)
        run.wait_sent(0, totals[0])
        run.wait_cycles(delay)
        run.core_reset()
        run.add_symbol(slot, 0, grid)
        run.open_gates()
        run.read_errors([0, 1])
        run.sync()
        run.read(STATUS)

    # A core reset while a symbol is leaving the egress: the model's lines of the symbol stay in
    # the file and the bench restarts after them.
    send_symbol(run, tables[2], 10, 1)
    run.settle()
    run.wait_egress(len(run.model.egress) - 700)
    run.core_reset()
    send_symbol(run, tables[2], 10, 2)
    run.sync()

    # COMMIT INTO A CORE RESET
    # A commit with nothing walked since the last core reset, and rst_n falling in the cycle after
    # the CTRL write's handshake. The commit takes effect after the release.
    run.core_reset()
    kept = Config([user(3, 40, 20, port=2, scid=1), user(9, 120, 30, port=1)], (708, 709), 0, mask(2, 4))
    run.configure(*kept)
    run.commit_into_core_reset()
    run.read(STATUS)
    send_symbol(run, kept, 11, 4)
    run.sync()
    run.read(STATUS)
    run.end()
    return run


def reset_ctl():
    run = Run("reset_ctl", 6)
    config = Config([user(0, 0, 50, port=0, scid=0), user(1, 0, 50, port=1, scid=1), user(2, 100, 30, port=2)],
                    (500, 501), 0, mask(2, 11))
    withdrawn = Config([user(7, 5, 5, port=3)], (900, 901), 5, mask(3))
    setup(run, config)

    send_symbol(run, config, 3, 2)
    send_symbol(run, config, 3, 5)
    run.sync()

    # The commit is still pending, because no slot-4 beat has arrived, when the control reset
    # withdraws it during the ingress of symbol 11.
    run.configure(*withdrawn)
    run.commit()
    run.read(STATUS)
    send_symbol(run, config, 3, 11)
    run.wait_sent(0, run.gates[0] - 400)
    run.control_reset()
    for address in (NID0, NID1, CARRIER, DMRS, STATUS, TABLE + 8 * 7):
        run.read(address)

    # In test mode the reset pins drive their domains directly, without the synchronizers. A
    # control reset still clears the registers, and the last symbol passes every partition.
    run.test_pins(test_mode=True)
    for address, value in ((NID0, 0x0BAD), (NID1, 0x0CAB), (CARRIER, 0x0123), (DMRS, 0x2A55)):
        run.write(address, value)
    run.control_reset()
    for address in (NID0, NID1, CARRIER, DMRS, STATUS):
        run.read(address)

    send_symbol(run, config, 4, 2)
    run.sync()
    run.read(STATUS)
    run.test_pins()
    run.end()
    return run


def reset_tap():
    run = Run("reset_tap", 7)
    config = Config([user(0, 0, 60, port=2), user(3, 150, 60, port=0)], (5, 6), 0, mask(2, 11))
    setup(run, config)
    for symbol in (1, 2, 3):
        run.add_symbol(1, symbol, symbol_grid(run, config, 1, symbol))
    run.open_gates()

    run.tap_instruction(IR_IDCODE)
    run.tap_data(32, expected=IDCODE)
    run.tap_instruction(IR_BYPASS)
    run.tap_data(8, tdi=0xA5, expected=(0xA5 << 1) & 0xFF)

    # The reset alone must select IDCODE again, so the first scan after it is a DR scan.
    run.tap_reset(100)
    run.tap_data(32, expected=IDCODE)

    # Second reset with tck stopped in Shift-DR, and the IR loaded from the first edge after it.
    run.tap_instruction(IR_MBIST_RESULT)
    run.tap_enter_shift(10)
    run.tap_reset(100)
    run.tap_instruction(IR_IDCODE)
    run.tap_data(32, expected=IDCODE)

    run.wait_egress()
    run.end()
    return run


def mbist_csr():
    run = Run("mbist_csr", 8)
    run.model.stuck_macros = {macro(2, 1)}
    run.read(ID)
    run.read(STATUS)

    # ID reads zero from the third ctl_clk edge after rst_n falls, and its value once the core has
    # been out of reset for a few ctl_clk cycles. Six lengths put a read on every clk phase.
    for cycles in range(8, 14):
        run.core_reset(cycles, reading=True)
    run.read(STATUS)

    # MBIST started in the first ctl_clk cycle after a core reset. The reset follows a CSR step and
    # has an even length, so rst_n rises in the clk cycle before a ctl_clk edge.
    run.core_reset(8)
    run.write(CTRL, MBIST_START)
    run.poll(STATUS, MBIST_DONE)
    run.read(STATUS)
    for register in range(3):
        run.read(MBIST_RESULT + 4 * register)

    # READS ACROSS A CORE RESET
    # Each read's address handshake completes at the given ctl_clk edge after rst_n falls, and
    # the register is read again once the core is out of reset. The first reset clears the MBIST
    # results, so an empty commit sets BANK to keep STATUS from reading zero.
    run.commit()
    run.core_reset_read(MBIST_RESULT, 1)
    run.wait_cycles(16)
    run.read(MBIST_RESULT)

    fragment(run, 0, 0, 5, 10)
    run.open_gates()
    run.read_errors([0])
    for address, edges in ((ERR, [1]), (STATUS, [1, 2, 3]), (ID, [1, 2, 3, 4])):
        for edge in edges:
            run.core_reset_read(address, edge)
            run.wait_cycles(16)
            run.read(address)
    run.end()
    return run


def mbist_tap():
    run = Run("mbist_tap", 9)

    # Four groups of four users share a start PRB, with other counts and ports. The table is written
    # from entry 15 down, so only the allocation index can give the list order within a group.
    groups = ((30, [(14, 5, 0, 0), (11, 9, 2, 1), (15, 3, 1, 0), (13, 8, 3, 1)]),
              (70, [(12, 6, 1, 0), (2, 11, 3, 0), (10, 4, 0, 1), (6, 7, 2, 0)]),
              (120, [(0, 10, 2, 0), (9, 5, 1, 1), (3, 8, 0, 0), (5, 3, 3, 0)]),
              (200, [(8, 9, 3, 0), (1, 4, 2, 1), (7, 12, 0, 0), (4, 6, 1, 0)]))
    ties = [user(index, start, count, port=port, scid=scid)
            for start, members in groups for index, count, port, scid in members]
    config = Config(ties, (44, 45), 0, mask(2, 11))
    run.configure(*config, order=range(ENTRIES - 1, -1, -1))
    run.commit()
    send_symbol(run, config, 0, 0)
    run.sync()

    run.tap_instruction(IR_MBIST_START)
    run.tap_data(1, tdi=1)
    run.model.run_mbist()
    run.poll(STATUS, MBIST_DONE)
    run.tap_instruction(IR_MBIST_RESULT)
    run.tap_data(98, expected=run.model.mbist_result_register(), until_done=True)
    run.read(STATUS)
    for register in range(3):
        run.read(MBIST_RESULT + 4 * register)

    # The grids and queues hold test patterns, so traffic needs a core reset first.
    run.core_reset(16)
    run.wait_cycles(32)
    send_symbol(run, config, 0, 1)
    send_symbol(run, config, 0, 2)
    run.sync()
    run.end()
    return run


def malformed():
    run = Run("malformed", 10)
    config = Config([user(0, 0, 30, port=0)], (90, 91), 0, mask(2, 11))
    setup(run, config)

    # Short and long symbols ahead of symbol 10, and a symbol whose later beats carry another tuser.
    fragment(run, 0, 19, 9, 300)
    fragment(run, 1, 19, 9, 900)
    fragment(run, 2, 19, 9, GRID_WORDS, tlast=False)
    fragment(run, 2, 19, 9, 50)
    grid = symbol_grid(run, config, 19, 10)
    run.add_symbol(19, 10, grid, streams=[0, 1, 2, 4, 5, 6, 7])
    run.add_beats(3, (19 << 4) | 10, grid[3, :1])
    run.add_beats(3, (19 << 4) | 12, grid[3, 1:], GRID_WORDS - 2)
    run.open_gates()
    run.sync()

    # Short symbols ending in adjacent cycles on streams 4 and 5, in one cycle on 6 and 7, two
    # one-beat symbols back to back on stream 6, and enough one-beat symbols to saturate stream 7.
    for stream, beats in ((4, 100), (5, 101), (6, 64), (7, 64)):
        fragment(run, stream, 19, 11, beats)
    for _ in range(2):
        fragment(run, 6, 19, 11, 1)
    for _ in range(260):
        fragment(run, 7, 19, 11, 1)
    run.open_gates()
    run.read_errors()

    send_symbol(run, config, 19, 11)
    send_symbol(run, config, 19, 12)

    # Symbol matching across the frame wrap: stream 5's symbol (19, 13) is older than (0, 0).
    old = symbol_grid(run, config, 19, 13)
    run.add_symbol(19, 13, old, streams=[5])
    send_symbol(run, config, 0, 0)
    run.sync()

    # Stream 7 skips symbol 1, so the other seven drop theirs.
    grid = symbol_grid(run, config, 0, 1)
    run.add_symbol(0, 1, grid, streams=range(7))
    send_symbol(run, config, 0, 2)
    run.read_errors()
    run.sync()

    # Every dropped counter runs past 255. Symbol k of stream s has sequence number 3 + 8k + s, so
    # the stream with the newest head keeps it for one round and the other seven drop theirs.
    first = sequence_number(make_tuser(0, 3))
    for stream in range(STREAMS):
        for number in range(SATURATING_SYMBOLS):
            run.add_zero_symbol(stream, *divmod((first + 8 * number + stream) % SEQUENCE_LENGTH, 14))
    run.open_gates()
    run.read_errors()

    held = [len(stream.held) for stream in run.model.streams]
    if min(SATURATING_SYMBOLS - count for count in held) <= COUNTER_MAX:
        raise RuntimeError(f"malformed: {held} symbols still held, some dropped counter stays below saturation")

    # The symbols still held are dropped against one that every stream sends, which is walked.
    last = (first + 8 * SATURATING_SYMBOLS) % SEQUENCE_LENGTH
    send_symbol(run, config, *divmod(last, 14))
    run.read_errors()
    run.sync()
    run.end()
    return run


def half_frame():
    run = Run("half_frame", 11)
    config = Config([user(4, 10, 10, port=1)], (123, 124), 0, mask(2, 11))
    setup(run, config)

    # The two symbols of each case are exactly 140 sequence numbers apart, and the streams that hold
    # the smaller number drop it: streams 0 to 3, then streams 4 to 7, then stream 7 alone.
    cases = (((0, 5), (10, 5), range(4)),
             ((4, 4), (14, 4), range(4, 8)),
             ((9, 13), (19, 13), [7]))
    for low, high, behind in cases:
        grids = {tag: symbol_grid(run, config, *tag) for tag in (low, high)}
        for stream in range(STREAMS):
            first = low if stream in behind else high
            run.add_symbol(*first, grids[first], streams=[stream])
        run.add_symbol(*high, grids[high], streams=behind)
        run.open_gates()
        run.read_errors()
        run.sync()
    run.end()
    return run


def fifth_pilot():
    run = Run("fifth_pilot", 12)

    # In each group a user beyond the first four is served once users ahead of it end, from a PRB
    # at an odd offset in its own allocation, so its first served word has no partner: alone in
    # the first slot at word 327, in the third slot behind two pairs at word 483, and in the
    # fourth slot at word 615 beside a user that moves in at an even offset.
    first = [user(index, 100, 9, port=index % 4, scid=index // 2 % 2) for index in range(4)]
    first.append(user(4, 104, 10, port=1, scid=1))
    second = [user(5, 150, 11, port=0), user(6, 150, 11, port=2), user(7, 150, 30, port=1, scid=1),
              user(8, 150, 30, port=3), user(9, 152, 20, port=2, scid=1)]
    third = [user(10, 200, 5, port=3), user(11, 200, 5, port=1, scid=1), user(12, 200, 20, port=0),
             user(13, 200, 20, port=2, scid=1), user(14, 201, 10, port=1), user(15, 202, 9, port=3, scid=1)]
    config = Config(first + second + third, (211, 212), 0, mask(2, 11))
    setup(run, config)

    send_symbol(run, config, 6, 2)
    send_symbol(run, config, 6, 11)
    run.sync()
    run.end()
    return run


RUNS = [workload, table_change, overlap, backpressure, reset_core, reset_ctl, reset_tap, mbist_csr, mbist_tap,
        malformed, half_frame, fifth_pilot]


def main(names):
    chosen = [build for build in RUNS if not names or build.__name__ in names]
    unknown = set(names) - {build.__name__ for build in RUNS}
    if unknown:
        raise SystemExit(f"unknown run: {', '.join(sorted(unknown))}")

    for build in chosen:
        run = build()
        run.write_files(CASES)
        size = sum(path.stat().st_size for path in (CASES / run.name).glob("*.hex"))
        print(f"{run.name:14s} {len(run.model.egress):6d} beats {len(run.steps):5d} steps "
              f"{run.cycle_estimate():6d} cycles at most {size / 1e6:5.2f} MB")


if __name__ == "__main__":
    main(sys.argv[1:])
