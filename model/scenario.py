from pathlib import Path

import numpy as np

from .block import (BANK, CARRIER, COMMIT, CTRL, DMRS, ERR, MBIST_DONE, NID0, NID1, STATUS, TABLE, Redm,
                    make_tuser)
from .demapper import STREAMS
from .table import ENTRIES, GRID_WORDS, disabled

# STEP OPCODES
END = 0x00
WRITE = 0x01
READ = 0x02
WAIT_EGRESS = 0x03
GATE = 0x04
WAIT_CYCLES = 0x05
CORE_RESET = 0x06
CONTROL_RESET = 0x07
TAP_RESET = 0x08
RESTART = 0x09
WAIT_SENT = 0x0A
READY = 0x0B
MEASURE = 0x0C
TAP = 0x0D
TAP_EXPECT = 0x0E
POLL = 0x0F
TEST_PINS = 0x10
WRITE_CORE_RESET = 0x11
WATCH_COMMIT = 0x12
READ_CORE_RESET = 0x13

ALL_STREAMS = 0xFFF
MEASURE_SU = 1
MEASURE_MU2 = 2
READY_HIGH = 0
READY_LOW_ONCE = 1
READY_RANDOM = 2

TAP_LOGIC_RESET = 0x000
TAP_IR = 0x100
TAP_DR = 0x200
TAP_DR_UNTIL_DONE = 0x300
TAP_DR_AND_STAY = 0x400

TEST_MODE = 1 << 0

ZERO_RUN = 0x2                      # tlast field of an ingress line that stands for a run of zero beats
ZERO_ROW = np.zeros((4, 2), dtype=np.int64)

TCK_IN_CLK = 45                     # 40 ns of tck in 904.2 ps cycles, rounded up
MBIST_CYCLES = 7680 + 320
CONTROL_ADDRESSES = {NID0, NID1, CARRIER, DMRS}


def is_table(address):
    return TABLE <= address < TABLE + 8 * ENTRIES


class Run:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.model = Redm()
        self.beats = [[] for _ in range(STREAMS)]
        self.gates = [0] * STREAMS
        self.waited = [0] * STREAMS
        self.steps = []
        self.effect_unsettled = False
        self.released = False
        self.estimate = 0

    def step(self, opcode, address=0, data=0, count=0):
        self.steps.append((opcode, address, data, count))

    # DETERMINISM
    # A commit takes effect in the RTL at a time set by the traffic. The model applies it at a
    # point of the step list, so these checks refuse any step whose result could depend on when.
    def pending_is_stable(self):
        if not self.model.pending or not self.model.walked_since_reset:
            return True
        return all(tag >> 4 == self.model.last_slot
                   for stream in self.model.streams for tag in stream.symbols_in_progress())

    def require_stable(self, what):
        if self.effect_unsettled or not self.pending_is_stable():
            raise RuntimeError(f"{self.name}: {what} depends on when a commit takes effect")

    # CONTROL PORT
    def write(self, address, data):
        if address == CTRL or address in CONTROL_ADDRESSES or is_table(address):
            self.require_stable(f"write of 0x{address:03x}")
        self.step(WRITE, address, data)
        self.model.csr_write(address, data)

    def read(self, address):
        if address == STATUS or address in CONTROL_ADDRESSES or is_table(address):
            self.require_stable(f"read of 0x{address:03x}")
        self.step(READ, address, self.model.csr_read(address))

    def poll(self, address, mask):
        if self.model.csr_read(address) & mask != mask:
            raise RuntimeError(f"{self.name}: poll of 0x{address:03x} for {mask:x} would never end")
        self.step(POLL, address, mask)
        if address == STATUS and mask & MBIST_DONE:
            self.estimate += MBIST_CYCLES

    def write_table(self, allocations, order=range(ENTRIES)):
        entries = {allocation.index: allocation for allocation in allocations}
        if sorted(order) != list(range(ENTRIES)):
            raise ValueError(f"{self.name}: table write order {list(order)}")
        for index in order:
            word0, word1 = entries.get(index, disabled(index)).words()
            self.write(TABLE + 8 * index, word0)
            self.write(TABLE + 8 * index + 4, word1)

    def configure(self, allocations, nids, carrier, dmrs, order=range(ENTRIES)):
        self.write_table(allocations, order)
        self.write(NID0, nids[0])
        self.write(NID1, nids[1])
        self.write(CARRIER, carrier)
        self.write(DMRS, dmrs)

    def commit(self):
        bank = self.model.active_bank
        self.write(CTRL, COMMIT)
        if self.model.active_bank != bank:
            self.settle_commit()

    def commit_into_core_reset(self, cycles=8):
        # rst_n falls between the clk edge that completes the handshake and the next one, at which
        # the commit would take effect.
        bank = self.model.active_bank
        self.require_stable("write of 0x004")
        self.step(WRITE_CORE_RESET, CTRL, COMMIT, cycles)
        self.model.csr_write(CTRL, COMMIT)
        self.model.core_reset()
        self.restart(bank)
        if self.model.active_bank != bank:
            self.settle_commit()

    def watch_commit(self, phase):
        # egr_tready rises, while STATUS is read back to back, to let a commit held behind the
        # egress take effect. The phase moves the rise against the reads.
        if not self.model.commit_due():
            raise RuntimeError(f"{self.name}: no commit can take effect when the egress drains")
        before = self.model.status()
        self.model.take_effect()
        self.step(WATCH_COMMIT, STATUS, before | (self.model.status() << 16), phase)
        self.effect_unsettled = False
        self.estimate += 600

    def settle_commit(self):
        # Without a walk since the core reset the commit takes effect at once, after the sort and
        # the list broadcast. A set BANK bit can be polled, a cleared one only waited for.
        if self.model.active_bank:
            self.poll(STATUS, BANK)
        else:
            self.wait_cycles(200)
        self.effect_unsettled = False

    def setup(self, allocations, nids, carrier, dmrs):
        self.configure(allocations, nids, carrier, dmrs)
        self.commit()

    def read_errors(self, streams=range(STREAMS)):
        self.settle()
        self.wait_cycles(64)
        for stream in streams:
            self.read(ERR + 4 * stream)

    # INGRESS
    def add_symbol(self, slot, symbol, grid, streams=range(STREAMS)):
        tuser = make_tuser(slot, symbol)
        for stream in streams:
            for word in range(GRID_WORDS):
                self.beats[stream].append((tuser, int(word == GRID_WORDS - 1), grid[stream, word]))

    def add_zero_symbol(self, stream, slot, symbol):
        tuser = make_tuser(slot, symbol)
        for word in range(GRID_WORDS):
            self.beats[stream].append((tuser, int(word == GRID_WORDS - 1), None))

    def add_beats(self, stream, tuser, rows, tlast_at=None):
        for number, row in enumerate(rows):
            tlast = int(tlast_at is not None and number == tlast_at)
            self.beats[stream].append((tuser, tlast, row))

    def queued(self, stream):
        return len(self.beats[stream])

    def gate(self, stream, total):
        if total < self.gates[stream] or total > len(self.beats[stream]):
            raise ValueError(f"{self.name}: gate {total} for stream {stream}")
        bank = self.model.active_bank
        for tuser, tlast, row in self.beats[stream][self.gates[stream]:total]:
            self.model.ingress(stream, tuser, tlast, ZERO_ROW if row is None else row)
        self.gates[stream] = total
        if self.model.active_bank != bank:
            self.effect_unsettled = True

    def new_slot_race(self, totals):
        # With a commit pending, a beat of a new slot may let the commit take effect before a
        # symbol of the old slot that some stream is still sending has started its walk.
        if not (self.model.pending and self.model.walked_since_reset and self.released):
            return False
        return any(tuser >> 4 != self.model.last_slot
                   for stream, total in enumerate(totals)
                   for tuser, _, _ in self.beats[stream][self.gates[stream]:total])

    def open_gates(self, totals=None):
        totals = [self.queued(stream) for stream in range(STREAMS)] if totals is None else totals
        if self.new_slot_race(totals):
            raise RuntimeError(f"{self.name}: new slot released before the old slot has been walked")
        self.released = True
        if len(set(totals)) == 1 and all(gate <= totals[0] for gate in self.gates):
            self.step(GATE, ALL_STREAMS, totals[0])
            for stream in range(STREAMS):
                self.gate(stream, totals[0])
            return
        for stream, total in enumerate(totals):
            if total != self.gates[stream]:
                self.step(GATE, stream, total)
                self.gate(stream, total)

    def wait_sent(self, stream, total):
        self.step(WAIT_SENT, stream, total)
        self.waited[stream] = max(self.waited[stream], total)

    def settle(self):
        for stream in range(STREAMS):
            if self.waited[stream] < self.gates[stream]:
                self.wait_sent(stream, self.gates[stream])

    # EGRESS
    def wait_egress(self, line=None):
        self.step(WAIT_EGRESS, 0, len(self.model.egress) if line is None else line)

    def sync(self):
        self.settle()
        self.wait_egress()
        self.wait_cycles(64)
        self.effect_unsettled = False
        self.released = False

    def wait_walk_start(self):
        self.settle()
        self.wait_cycles(100)
        self.released = False

    def ready(self, pattern, data=0):
        self.step(READY, pattern, data)
        if pattern == READY_LOW_ONCE:
            self.estimate += data

    def measure(self, kind):
        self.step(MEASURE, kind, 0)

    def wait_cycles(self, cycles):
        self.step(WAIT_CYCLES, 0, cycles)
        self.estimate += cycles

    # RESETS
    def core_reset(self, cycles=8, reading=False):
        self.step(CORE_RESET, int(reading), cycles)
        bank = self.model.active_bank
        self.model.core_reset()
        self.restart(bank)

    def core_reset_read(self, address, edge):
        if address == STATUS:
            self.require_stable("read of 0x008")
        bank = self.model.active_bank
        self.step(READ_CORE_RESET, address, self.model.core_reset(address, edge), edge)
        self.restart(bank)
        self.estimate += 20

    def restart(self, bank):
        self.step(RESTART, 0, len(self.model.egress))
        self.effect_unsettled = self.model.active_bank != bank

    def control_reset(self, cycles=4):
        self.step(CONTROL_RESET, 0, cycles)
        self.model.control_reset()

    def tap_reset(self, width_ns=100):
        self.step(TAP_RESET, 0, width_ns)

    # TEST PINS
    def test_pins(self, test_mode=False):
        self.step(TEST_PINS, 0, TEST_MODE if test_mode else 0)

    # TAP
    def tap_instruction(self, code):
        self.step(TAP, TAP_IR | code, 0)
        self.estimate += 12 * TCK_IN_CLK

    def tap_data(self, length, tdi=0, expected=None, until_done=False):
        self.step(TAP, (TAP_DR_UNTIL_DONE if until_done else TAP_DR) | length, tdi)
        if expected is not None:
            for word in range((length + 31) // 32):
                self.step(TAP_EXPECT, word, (expected >> (32 * word)) & 0xFFFF_FFFF)
        self.estimate += (length + 6) * TCK_IN_CLK

    def tap_enter_shift(self, length, tdi=0):
        self.step(TAP, TAP_DR_AND_STAY | length, tdi)
        self.estimate += (length + 4) * TCK_IN_CLK

    def end(self):
        self.step(END)

    # FILES
    def cycle_estimate(self):
        # Ingress at one beat a cycle, egress at one beat a cycle, and the fixed waits, added up as
        # if nothing overlapped, so this is an upper bound for gated runs.
        return max(len(beats) for beats in self.beats) + len(self.model.egress) + self.estimate

    def write_files(self, root):
        folder = Path(root) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.glob("*.hex"):
            old.unlink()

        for stream, beats in enumerate(self.beats):
            if beats:
                (folder / f"ing{stream}.hex").write_text("\n".join(ingress_lines(beats)) + "\n")

        if self.model.egress:
            lines = [f"{beat.tuser:06x}{beat.tlast:x}{beat.tdata:0128x}" for beat in self.model.egress]
            (folder / "egr.hex").write_text("\n".join(lines) + "\n")

        lines = [f"{opcode:02x}{address:03x}{count:03x}{data:08x}" for opcode, address, data, count in self.steps]
        (folder / "ctl.hex").write_text("\n".join(lines) + "\n")


def ingress_lines(beats):
    rows = np.array([row for _, _, row in beats if row is not None], dtype=np.int64).reshape(-1, 4, 2)
    words = ((rows[..., 0] & 0xFFFF) | ((rows[..., 1] & 0xFFFF) << 16)).astype("<u4")
    data = (int.from_bytes(word.tobytes(), "little") for word in words)

    # A run of zero beats of one tuser is written as one line, which ends at a tlast.
    lines = []
    length = 0
    for number, (tuser, tlast, row) in enumerate(beats):
        if row is not None:
            lines.append(f"{tuser:03x}{tlast:x}{next(data):032x}")
            continue
        length += 1
        following = beats[number + 1] if number + 1 < len(beats) else None
        if tlast or following is None or following[2] is not None or following[0] != tuser:
            lines.append(f"{tuser:03x}{ZERO_RUN | tlast:x}{length:032x}")
            length = 0
    return lines
