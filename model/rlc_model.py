# ----------------------------------------------------------------------------
# rlc_model.py
# Reference model of range compensation and requests
# ----------------------------------------------------------------------------

from dataclasses import dataclass

# Range geometry
CHANNELS = 8
READS = 7
NEIGHBOR_READS = 3
GROUPS = 4
WORDS = 256
BEATS_PER_WORD = 4
BEATS_PER_READ = WORDS * BEATS_PER_WORD
BEAT_BITS = 32
WORD_BITS = 128
LLR_BITS = 4
OFFSETS_PER_SET = 6
SET_BITS = 48

# Command packet fields
OPCODE_START = 1
OPCODE_CONFIG = 2
CHANNEL_ALL = 15

# Configuration register indices
REG_REMAP = 7
REG_LLR = 8


@dataclass(frozen=True)
class Tables:
    offset_sets: tuple[int, ...]
    remap: int
    llr: int

    def __post_init__(self):
        if len(self.offset_sets) != READS:
            raise ValueError("a table set holds seven offset sets")
        for value in self.offset_sets:
            if not 0 <= value < 1 << SET_BITS:
                raise ValueError("offset set out of range")
        if not 0 <= self.remap < 1 << 16:
            raise ValueError("remap table out of range")
        if not 0 <= self.llr < 1 << 32:
            raise ValueError("LLR table out of range")

    # Packed form {llr, remap, set 6 .. set 0}
    def pack(self) -> int:
        value = (self.llr << 352) | (self.remap << 336)
        for index, offsets in enumerate(self.offset_sets):
            value |= offsets << (SET_BITS * index)
        return value

    @classmethod
    def unpack(cls, value: int) -> "Tables":
        mask = (1 << SET_BITS) - 1
        sets = tuple((value >> (SET_BITS * index)) & mask for index in range(READS))
        return cls(sets, (value >> 336) & 0xFFFF, (value >> 352) & 0xFFFFFFFF)

    # Register view
    def register(self, index: int) -> int:
        if index < READS:
            return self.offset_sets[index]
        if index == REG_REMAP:
            return self.remap
        if index == REG_LLR:
            return self.llr
        raise ValueError(f"no configuration register at index {index}")

    def offset(self, read: int, position: int) -> int:
        byte = (self.offset_sets[read] >> (8 * position)) & 0xFF
        return byte - 256 if byte & 0x80 else byte

    def group(self, pattern: int) -> int:
        return (self.remap >> (2 * pattern)) & 3

    def llr_value(self, hard: int, group: int) -> int:
        return (self.llr >> (LLR_BITS * ((hard << 2) | group))) & 0xF


def pack_offsets(offsets) -> int:
    if len(offsets) != OFFSETS_PER_SET:
        raise ValueError("an offset set holds six offsets")
    value = 0
    for position, offset in enumerate(offsets):
        if not -128 <= offset <= 127:
            raise ValueError("offset is a signed 8-bit value")
        value |= (offset & 0xFF) << (8 * position)
    return value


# Read data to words
def read_word(read, word: int) -> int:
    value = 0
    for beat in range(BEATS_PER_WORD):
        value |= read[BEATS_PER_WORD * word + beat] << (BEAT_BITS * beat)
    return value


def check_reads(reads) -> None:
    if len(reads) != READS:
        raise ValueError("a range has seven reads")
    for read in reads:
        if len(read) != BEATS_PER_READ:
            raise ValueError("a read has 1,024 beats")
        for beat in read:
            if not 0 <= beat < 1 << BEAT_BITS:
                raise ValueError("a beat is 32 bits")


# Per-bitline function
def bitline_llr(tables: Tables, bits) -> int:
    pattern = (bits[2] << 2) | (bits[1] << 1) | bits[0]
    group = tables.group(pattern)
    hard = bits[NEIGHBOR_READS + group]
    return tables.llr_value(hard, group)


def compensate_word(tables: Tables, read_words) -> int:
    value = 0
    for bitline in range(WORD_BITS):
        bits = [(word >> bitline) & 1 for word in read_words]
        value |= bitline_llr(tables, bits) << (LLR_BITS * bitline)
    return value


def compute_page(tables: Tables, reads) -> list[int]:
    check_reads(reads)
    page = []
    for word in range(WORDS):
        read_words = [read_word(read, word) for read in reads]
        page.append(compensate_word(tables, read_words))
    return page


def erasure_page() -> list[int]:
    return [0] * WORDS


# Buffer contents after each step
def group_field(tables: Tables, read_words, reads_done: int) -> int:
    value = 0
    for bitline in range(WORD_BITS):
        bits = [(word >> bitline) & 1 for word in read_words]
        if reads_done == 1:
            field = bits[0]
        elif reads_done == 2:
            field = (bits[1] << 1) | bits[0]
        elif reads_done == 3:
            field = tables.group((bits[2] << 2) | (bits[1] << 1) | bits[0])
        else:
            raise ValueError("the group field is final after read 2")
        value |= field << (2 * bitline)
    return value


# Request words
def request_word(tables: Tables, channel: int, tag: int, read: int) -> int:
    if not 0 <= channel < CHANNELS or not 0 <= tag < 256 or not 0 <= read < READS:
        raise ValueError("channel, tag or read index out of range")
    return (channel << 61) | (read << 58) | (tag << 48) | tables.offset_sets[read]


def request_words(tables: Tables, channel: int, tag: int) -> list[int]:
    return [request_word(tables, channel, tag, read) for read in range(READS)]


# Command packets
def start_packet(channel: int, tag: int) -> int:
    return (OPCODE_START << 60) | (channel << 56) | (tag << 48)


def config_packet(channel: int, index: int, value: int) -> int:
    return (OPCODE_CONFIG << 60) | (channel << 56) | (index << 48) | value


def config_packets(tables: Tables, channel: int) -> list[int]:
    return [config_packet(channel, index, tables.register(index)) for index in range(REG_LLR + 1)]


def partition_command(packet: int) -> int:
    start = 1 if (packet >> 60) == OPCODE_START else 0
    return (start << 56) | (packet & ((1 << 56) - 1))


# LLR stream sideband
def llr_tuser(tag: int, error: bool) -> int:
    return (int(error) << 8) | tag
