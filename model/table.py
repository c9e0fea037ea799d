from dataclasses import dataclass

PRBS = 273
GRID_WORDS = 819
ENTRIES = 16


@dataclass(frozen=True)
class Allocation:
    index: int
    start: int = 0
    count: int = 0
    port: int = 0
    scid: int = 0
    symbols: int = 0
    enable: bool = False

    @classmethod
    def from_words(cls, index, word0, word1):
        return cls(index=index,
                   start=word0 & 0x1FF,
                   count=(word0 >> 9) & 0x1FF,
                   port=(word0 >> 18) & 0x3,
                   scid=(word0 >> 20) & 0x1,
                   symbols=word1 & 0x3FFF,
                   enable=bool((word0 >> 31) & 1))

    def words(self):
        word0 = (self.start | (self.count << 9) | (self.port << 18) | (self.scid << 20)
                 | (int(self.enable) << 31))
        return word0, self.symbols

    @property
    def first_word(self):
        return 3 * self.start

    @property
    def end_word(self):
        return min(3 * (self.start + self.count), GRID_WORDS)

    def has_symbol(self, symbol):
        return self.enable and bool((self.symbols >> symbol) & 1)

    def covers(self, word, symbol):
        return self.has_symbol(symbol) and self.first_word <= word < self.end_word


def list_order(entries):
    return sorted(entries, key=lambda entry: (entry.start, entry.index))


def disabled(index):
    return Allocation(index=index)
