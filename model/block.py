import numpy as np

from .demapper import STREAMS, walk
from .table import ENTRIES, GRID_WORDS, Allocation, list_order

ID_VALUE = 0x5A52_0100
IDCODE = 0x1A7E_5001
MACROS = 96
COUNTER_MAX = 255
SEQUENCE_LENGTH = 280

# REGISTER MAP
ID = 0x000
CTRL = 0x004
STATUS = 0x008
NID0 = 0x00C
NID1 = 0x010
CARRIER = 0x014
DMRS = 0x018
MBIST_RESULT = 0x040
ERR = 0x080
TABLE = 0x100

COMMIT = 1 << 0
MBIST_START = 1 << 1

PENDING = 1 << 0
MISMATCH = 1 << 1
MBIST_BUSY = 1 << 2
MBIST_DONE = 1 << 3
MBIST_FAIL = 1 << 4
BANK = 1 << 5

FIELD_MASKS = {NID0: 0xFFFF, NID1: 0xFFFF, CARRIER: 0x1FF, DMRS: 0x3FFF}
TABLE_MASKS = (0x801F_FFFF, 0x3FFF)

# A read of core state whose address handshake completes at one of the first two ctl_clk edges
# after rst_n falls still returns the register. From the third edge on it returns zero.
CORE_READ_EDGES = 2


def make_tuser(slot, symbol):
    return (slot << 4) | symbol


def sequence_number(tuser):
    return 14 * (tuser >> 4) + (tuser & 0xF)


def older(first, second):
    # Half a frame apart, the smaller sequence number is older, so no pair of symbols is left
    # undecided.
    distance = (second - first) % SEQUENCE_LENGTH
    half = SEQUENCE_LENGTH // 2
    return 1 <= distance < half or (distance == half and first < second)


def macro(partition, bank):
    return 12 * partition + bank


class Stream:
    def __init__(self):
        self.short = 0
        self.long = 0
        self.dropped = 0
        self.clear()

    def clear(self):
        self.count = 0
        self.tuser = None
        self.rows = []
        self.discarding = False
        self.held = []          # complete symbols: (tuser, rows)

    def error_word(self):
        return self.short | (self.long << 8) | (self.dropped << 16)

    def receive(self, tuser, tlast, row):
        if self.discarding:
            self.discarding = not tlast
            return

        if self.count == 0:
            self.tuser = tuser
            self.rows = []
        self.rows.append(row)
        self.count += 1

        if tlast and self.count < GRID_WORDS:
            self.short = min(self.short + 1, COUNTER_MAX)
            self.count = 0
        elif tlast:
            self.held.append((self.tuser, self.rows))
            self.count = 0
        elif self.count == GRID_WORDS:
            self.long = min(self.long + 1, COUNTER_MAX)
            self.count = 0
            self.discarding = True

    def symbols_in_progress(self):
        tags = [tuser for tuser, _ in self.held]
        if self.count:
            tags.append(self.tuser)
        return tags


class Walk:
    def __init__(self, tuser, order, dmrs, nids, carrier, first_line, beats):
        self.tuser = tuser
        self.order = order
        self.dmrs = dmrs
        self.nids = nids
        self.carrier = carrier
        self.first_line = first_line
        self.beats = beats


class Redm:
    def __init__(self):
        self.banks = [[(0, 0)] * ENTRIES for _ in range(2)]
        self.active_bank = 0
        self.registers = dict.fromkeys(FIELD_MASKS, 0)
        self.pending = False
        self.committed = dict.fromkeys(FIELD_MASKS, 0)
        self.mbist_done = False
        self.mbist_fails = 0
        self.stuck_macros = set()
        self.streams = [Stream() for _ in range(STREAMS)]
        self.egress = []
        self.walks = []
        self.walked_since_reset = False
        self.last_slot = None

    # TABLE AND COMMIT
    def active_order(self):
        entries = [Allocation.from_words(index, *words) for index, words in enumerate(self.banks[self.active_bank])]
        return list_order(entries)

    def take_effect(self):
        self.active_bank ^= 1
        self.committed = dict(self.registers)
        self.pending = False

    def commit_due(self):
        # Egress emptiness is a matter of timing, so the caller settles it.
        if not self.pending:
            return False
        if not self.walked_since_reset:
            return True
        return any(tag >> 4 != self.last_slot for stream in self.streams for tag in stream.symbols_in_progress())

    # CONTROL PORT
    def csr_write(self, address, data):
        if address == CTRL:
            if data & COMMIT:
                self.pending = True
                if not self.walked_since_reset:
                    self.take_effect()
            if data & MBIST_START:
                self.run_mbist()
        elif address in FIELD_MASKS:
            if not self.pending:
                self.registers[address] = data & FIELD_MASKS[address]
        elif TABLE <= address < TABLE + 8 * ENTRIES:
            if not self.pending:
                entry, word = divmod(address - TABLE, 8)
                bank = self.banks[self.active_bank ^ 1]
                words = list(bank[entry])
                words[word // 4] = data & TABLE_MASKS[word // 4]
                bank[entry] = tuple(words)

    def status(self):
        value = BANK if self.active_bank else 0
        if self.pending:
            value |= PENDING
        if self.mbist_done:
            value |= MBIST_DONE
        if self.mbist_fails:
            value |= MBIST_FAIL
        return value

    @staticmethod
    def is_core_state(address):
        return (address in (ID, STATUS) or MBIST_RESULT <= address <= MBIST_RESULT + 8
                or ERR <= address < ERR + 4 * STREAMS)

    def csr_read(self, address):
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            return self.status()
        if address in FIELD_MASKS:
            return self.registers[address]
        if MBIST_RESULT <= address <= MBIST_RESULT + 8 and address % 4 == 0:
            return (self.mbist_fails >> (8 * (address - MBIST_RESULT))) & 0xFFFF_FFFF
        if ERR <= address < ERR + 4 * STREAMS and address % 4 == 0:
            return self.streams[(address - ERR) // 4].error_word()
        if TABLE <= address < TABLE + 8 * ENTRIES and address % 4 == 0:
            entry, word = divmod(address - TABLE, 8)
            return self.banks[self.active_bank ^ 1][entry][word // 4]
        return 0

    # MBIST
    def run_mbist(self):
        self.mbist_done = True
        self.mbist_fails = sum(1 << number for number in self.stuck_macros)

    def mbist_result_register(self):
        return int(self.mbist_done) | (self.mbist_fails << 2)

    # RESETS
    # The core state is cleared at the first clk edge after rst_n falls, which is also the first
    # ctl_clk edge when rst_n falls just before one. A pending commit takes effect after the release.
    def core_reset(self, read_address=None, read_edge=0):
        value = self.csr_read(read_address) if read_edge == 1 else None

        for stream in self.streams:
            stream.clear()
            stream.short = stream.long = stream.dropped = 0
        self.mbist_done = False
        self.mbist_fails = 0
        self.walked_since_reset = False
        self.last_slot = None

        if read_edge > 1:
            hidden = read_edge > CORE_READ_EDGES and self.is_core_state(read_address)
            value = 0 if hidden else self.csr_read(read_address)

        if self.pending:
            self.take_effect()
        return value

    def control_reset(self):
        self.registers = dict.fromkeys(FIELD_MASKS, 0)
        self.pending = False

    # INGRESS AND MATCHING
    def ingress(self, stream, tuser, tlast, row):
        self.streams[stream].receive(tuser, tlast, row)
        if tlast:
            self.match()

    def match(self):
        while all(stream.held for stream in self.streams):
            tags = [stream.held[0][0] for stream in self.streams]
            if len(set(tags)) == 1:
                grid = np.stack([np.asarray(stream.held.pop(0)[1]) for stream in self.streams])
                self.walk(tags[0], grid)
                continue

            numbers = [sequence_number(tag) for tag in tags]
            drop = [any(older(number, other) for other in numbers) for number in numbers]
            if not any(drop):
                raise ValueError(f"no stream holds an older symbol: {numbers}")
            for stream, dropped in zip(self.streams, drop):
                if dropped:
                    stream.held.pop(0)
                    stream.dropped = min(stream.dropped + 1, COUNTER_MAX)

    def walk(self, tuser, grid):
        slot, symbol = tuser >> 4, tuser & 0xF
        if self.pending and (not self.walked_since_reset or slot != self.last_slot):
            self.take_effect()

        order = self.active_order()
        dmrs = bool((self.committed[DMRS] >> symbol) & 1)
        nids = (self.committed[NID0], self.committed[NID1])
        carrier = self.committed[CARRIER]
        beats = walk(order, slot, symbol, dmrs, grid, nids, carrier)

        self.walks.append(Walk(tuser, order, dmrs, nids, carrier, len(self.egress), beats))
        self.egress.extend(beats)
        self.walked_since_reset = True
        self.last_slot = slot
