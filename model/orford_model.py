#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass, field

CTU_LOG2 = 7
CTU_SIZE = 1 << CTU_LOG2
UNITS_PER_CTU = CTU_SIZE // 4
HISTORY_SIZE = 5
MAX_MERGE_LEVEL = CTU_LOG2 - 2
LIST_ENTRIES = 15
MV_MIN = -(1 << 17)
MV_MAX = (1 << 17) - 1

SLOT_BYTES = 4096
WORD_BYTES = 16
HEADER_WORDS = 3
QUARTER_WORDS = 41
QUARTER_RECORDS = 64
SLOT_WORDS = HEADER_WORDS + 4 * QUARTER_WORDS
TEMPORAL_BITS = 82

KIND_MERGE = 1
KIND_INTRA = 2
KIND_AMVP_UNI = 3
KIND_AMVP_BI = 4
KIND_CONFIG = 5

OUT_SHORT = 1
OUT_BI = 2

# amvr code to AmvrShift: quarter, integer, four-sample, half-sample
AMVR_SHIFT = (2, 4, 6, 3)
AMVR_HALF = 3


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unsigned(value, width):
    return value & ((1 << width) - 1)


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def sign(value):
    return (value > 0) - (value < 0)


def divide(numerator, denominator):
    # integer division with truncation toward zero, as "/" in H.266
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def zscan_index(x8, y8):
    index = 0
    for bit in range(4):
        index |= ((x8 >> bit) & 1) << (2 * bit)
        index |= ((y8 >> bit) & 1) << (2 * bit + 1)
    return index


def zscan_position(index):
    x8 = 0
    y8 = 0
    for bit in range(4):
        x8 |= ((index >> (2 * bit)) & 1) << bit
        y8 |= ((index >> (2 * bit + 1)) & 1) << bit
    return x8, y8


# motion record

@dataclass(frozen=True)
class Record:
    inter_dir: int = 0
    mv: tuple = ((0, 0), (0, 0))
    ref: tuple = (0, 0)
    bcw: int = 0
    hpel: int = 0
    lt: tuple = (0, 0)

    def uses(self, lst):
        return (self.inter_dir >> lst) & 1

    def pack(self):
        value = 0
        for lst in range(2):
            value |= unsigned(self.mv[lst][0], 18) << (36 * lst)
            value |= unsigned(self.mv[lst][1], 18) << (36 * lst + 18)
        value |= self.ref[0] << 72
        value |= self.ref[1] << 76
        value |= self.inter_dir << 80
        value |= self.bcw << 82
        value |= self.hpel << 85
        value |= self.lt[0] << 86
        value |= self.lt[1] << 87
        return value

    def motion(self):
        return self.pack() & ((1 << TEMPORAL_BITS) - 1)

    def same_motion(self, other):
        return self.motion() == other.motion()


def make_record(inter_dir, mv0=(0, 0), ref0=0, mv1=(0, 0), ref1=0, bcw=0, hpel=0, lt=(0, 0)):
    # fields of a list that inter_dir does not use are zero, so bits [81:0] compare motion exactly
    if not inter_dir & 1:
        mv0, ref0 = (0, 0), 0
    if not inter_dir & 2:
        mv1, ref1 = (0, 0), 0
    lt0 = lt[0] if inter_dir & 1 else 0
    lt1 = lt[1] if inter_dir & 2 else 0
    if inter_dir != 3:
        bcw = 0
    if inter_dir == 0:
        hpel = 0
    return Record(inter_dir, (tuple(mv0), tuple(mv1)), (ref0, ref1), bcw, hpel, (lt0, lt1))


def unpack_record(value):
    mv = tuple((signed(bits(value, 36 * lst + 17, 36 * lst), 18),
                signed(bits(value, 36 * lst + 35, 36 * lst + 18), 18)) for lst in range(2))
    return Record(bits(value, 81, 80), mv, (bits(value, 75, 72), bits(value, 79, 76)),
                  bits(value, 84, 82), bits(value, 85, 85), (bits(value, 86, 86), bits(value, 87, 87)))


INTRA = Record()


# slice configuration as a context holds it after reduction

@dataclass
class SliceConfig:
    poc: int = 0
    first_ctu: int = 0
    width8: int = 16
    height8: int = 16
    new_picture: int = 0
    num_ref: list = field(default_factory=lambda: [0, 0])
    col_from_l0: int = 1
    col_ref_idx: int = 0
    tmvp: int = 0
    max_merge: int = 6
    merge_level: int = 0
    cur_base: int = 0
    col_base: int = 0
    entries: list = field(default_factory=lambda: [[(0, 0)] * LIST_ENTRIES for _ in range(2)])

    def copy(self):
        duplicate = SliceConfig(**{name: getattr(self, name) for name in self.__dataclass_fields__})
        duplicate.num_ref = list(self.num_ref)
        duplicate.entries = [list(part) for part in self.entries]
        return duplicate

    @property
    def pic_width(self):
        return self.width8 * 8

    @property
    def pic_height(self):
        return self.height8 * 8

    @property
    def width_ctus(self):
        return (self.width8 + 15) // 16

    @property
    def height_ctus(self):
        return (self.height8 + 15) // 16

    @property
    def b_slice(self):
        return self.num_ref[1] > 0

    def poc16(self, lst, idx):
        return self.entries[lst][idx][0]

    def long_term(self, lst, idx):
        return self.entries[lst][idx][1]

    def diff8(self, lst, idx):
        # slice_poc - poc is taken modulo 2^16 and read as signed before the clip, because the
        # lists carry the reference POC modulo 2^16
        return clip3(-128, 127, signed(self.poc - self.entries[lst][idx][0], 16))

    def header_table(self):
        table = [(0, 0)] * 32
        for lst in range(2):
            for idx in range(LIST_ENTRIES):
                table[lst * 16 + idx] = (self.long_term(lst, idx), self.diff8(lst, idx))
        return table

    def no_backward_pred(self):
        # H.266 NoBackwardPredFlag: no reference of the slice follows the current picture
        return all(self.diff8(lst, idx) >= 0
                   for lst in range(2) for idx in range(self.num_ref[lst]))


# cu_data items

@dataclass
class CodingUnit:
    context: int
    first: int
    x4: int
    y4: int
    log2w: int
    log2h: int
    kind: int
    merge_idx: int = 0
    pred_list: int = 0
    ref: tuple = (0, 0)
    mvp: tuple = (0, 0)
    amvr: int = 0
    bcw: int = 0
    mvd: tuple = ((0, 0), (0, 0))

    @property
    def width(self):
        return 1 << self.log2w

    @property
    def height(self):
        return 1 << self.log2h


def cu_header(cu):
    return ((cu.kind << 61) | (cu.context << 59) | (cu.first << 58) | (cu.x4 << 53) | (cu.y4 << 48)
            | ((cu.log2w - 2) << 45) | ((cu.log2h - 2) << 42))


def encode_cu(cu):
    """Returns (whole_beat, value): a 64-bit slot or a 128-bit beat."""
    header = cu_header(cu)
    if cu.kind == KIND_MERGE:
        return False, header | (cu.merge_idx << 39)
    if cu.kind == KIND_INTRA:
        return False, header
    if cu.kind == KIND_AMVP_UNI:
        lst = cu.pred_list
        mvd = cu.mvd[lst]
        return False, (header | (lst << 41) | (cu.ref[lst] << 37) | (cu.mvp[lst] << 36) | (cu.amvr << 34)
                       | (unsigned(mvd[0], 16) << 16) | unsigned(mvd[1], 16))
    slot0 = (header | (cu.ref[0] << 38) | (cu.ref[1] << 34) | (cu.mvp[0] << 33) | (cu.mvp[1] << 32)
             | (cu.amvr << 30) | (cu.bcw << 27))
    slot1 = ((unsigned(cu.mvd[0][0], 16) << 48) | (unsigned(cu.mvd[0][1], 16) << 32)
             | (unsigned(cu.mvd[1][0], 16) << 16) | unsigned(cu.mvd[1][1], 16))
    return True, slot0 | (slot1 << 64)


def decode_cu(value):
    slot = value & ((1 << 64) - 1)
    kind = bits(slot, 63, 61)
    cu = CodingUnit(context=bits(slot, 60, 59), first=bits(slot, 58, 58), x4=bits(slot, 57, 53),
                    y4=bits(slot, 52, 48), log2w=bits(slot, 47, 45) + 2, log2h=bits(slot, 44, 42) + 2,
                    kind=kind)
    if kind == KIND_MERGE:
        cu.merge_idx = bits(slot, 41, 39)
    elif kind == KIND_AMVP_UNI:
        lst = bits(slot, 41, 41)
        cu.pred_list = lst
        ref = [0, 0]
        mvp = [0, 0]
        mvd = [(0, 0), (0, 0)]
        ref[lst] = bits(slot, 40, 37)
        mvp[lst] = bits(slot, 36, 36)
        mvd[lst] = (signed(bits(slot, 31, 16), 16), signed(bits(slot, 15, 0), 16))
        cu.ref, cu.mvp, cu.mvd = tuple(ref), tuple(mvp), tuple(mvd)
        cu.amvr = bits(slot, 35, 34)
    elif kind == KIND_AMVP_BI:
        cu.ref = (bits(slot, 41, 38), bits(slot, 37, 34))
        cu.mvp = (bits(slot, 33, 33), bits(slot, 32, 32))
        cu.amvr = bits(slot, 31, 30)
        cu.bcw = bits(slot, 29, 27)
        cu.mvd = ((signed(bits(value, 127, 112), 16), signed(bits(value, 111, 96), 16)),
                  (signed(bits(value, 95, 80), 16), signed(bits(value, 79, 64), 16)))
    return cu


# configuration beats

def config_beats(config, mask):
    beats = []
    head = (KIND_CONFIG << 61) | (mask << 57)

    beat = head | (0 << 53)
    beat |= unsigned(config.poc, 32) << 96
    beat |= config.first_ctu << 85
    beat |= config.width8 << 75
    beat |= config.height8 << 65
    beat |= config.new_picture << 64
    beat |= config.num_ref[0] << 49
    beat |= config.num_ref[1] << 45
    beat |= config.col_from_l0 << 44
    beat |= config.col_ref_idx << 40
    beat |= config.tmvp << 39
    beat |= config.max_merge << 36
    beat |= config.merge_level << 33
    beats.append(beat)

    beat = head | (1 << 53)
    beat |= (config.cur_base >> 12) << 100
    beat |= (config.col_base >> 12) << 72
    beats.append(beat)

    for lst in range(2):
        for part in range(3):
            beat = head | ((2 + 3 * lst + part) << 53)
            for entry in range(6):
                idx = 6 * part + entry
                if idx >= LIST_ENTRIES:
                    break
                poc16, long_term = config.entries[lst][idx]
                value = (long_term << 16) | unsigned(poc16, 16)
                high = 127 - 17 * entry if entry < 3 else 52 - 17 * (entry - 3)
                beat |= value << (high - 16)
            beats.append(beat)
    return beats


def apply_config(config, beat):
    subtype = bits(beat, 56, 53)
    if subtype == 0:
        config.poc = signed(bits(beat, 127, 96), 32)
        config.first_ctu = bits(beat, 95, 85)
        config.width8 = bits(beat, 84, 75)
        config.height8 = bits(beat, 74, 65)
        config.new_picture = bits(beat, 64, 64)
        config.num_ref = [bits(beat, 52, 49), bits(beat, 48, 45)]
        config.col_from_l0 = bits(beat, 44, 44)
        config.col_ref_idx = bits(beat, 43, 40)
        config.tmvp = bits(beat, 39, 39)
        config.max_merge = bits(beat, 38, 36)
        config.merge_level = bits(beat, 35, 33)
    elif subtype == 1:
        config.cur_base = bits(beat, 127, 100) << 12
        config.col_base = bits(beat, 99, 72) << 12
    elif 2 <= subtype <= 7:
        lst = (subtype - 2) // 3
        part = (subtype - 2) % 3
        for entry in range(6):
            idx = 6 * part + entry
            if idx >= LIST_ENTRIES:
                break
            high = 127 - 17 * entry if entry < 3 else 52 - 17 * (entry - 3)
            value = bits(beat, high, high - 16)
            config.entries[lst][idx] = (value & 0xFFFF, value >> 16)
    return subtype


# mo_data items

# mv_l1_y of a bi item sits in slot 0 [29:12], because slot 1 has room for only three 18-bit vectors
BI_MV_L1_Y_LOW = 12


def motion_item(cu, record):
    header = ((cu.context << 60) | (cu.first << 59) | (cu.x4 << 54) | (cu.y4 << 49)
              | ((cu.log2w - 2) << 46) | ((cu.log2h - 2) << 43))
    if record.inter_dir == 0:
        return (OUT_SHORT << 62) | header | (1 << 42)
    if record.inter_dir != 3:
        lst = record.inter_dir - 1
        mv = record.mv[lst]
        return ((OUT_SHORT << 62) | header | (lst << 41) | (record.ref[lst] << 37) | (record.hpel << 36)
                | (unsigned(mv[0], 18) << 18) | unsigned(mv[1], 18))
    slot0 = ((OUT_BI << 62) | header | (record.ref[0] << 38) | (record.ref[1] << 34) | (record.bcw << 31)
             | (record.hpel << 30) | (unsigned(record.mv[1][1], 18) << BI_MV_L1_Y_LOW))
    return (slot0 | (unsigned(record.mv[0][0], 18) << 110) | (unsigned(record.mv[0][1], 18) << 92)
            | (unsigned(record.mv[1][0], 18) << 74))


# temporal field in AXI memory

class Memory:
    def __init__(self):
        self.words = {}

    def read(self, word):
        return self.words.get(word, 0)

    def write(self, word, value):
        self.words[word] = value


def slot_address(base, config, ctu_row, ctu_col):
    return base + (ctu_row * config.width_ctus + ctu_col) * SLOT_BYTES


def pack_slot(table, records):
    header = 0
    for entry, (long_term, diff) in enumerate(table):
        header |= ((long_term << 8) | unsigned(diff, 8)) << (9 * entry)
    words = [bits(header, 128 * b + 127, 128 * b) for b in range(HEADER_WORDS)]
    for quarter in range(4):
        stream = 0
        for i in range(QUARTER_RECORDS):
            stream |= records[QUARTER_RECORDS * quarter + i] << (TEMPORAL_BITS * i)
        words += [bits(stream, 128 * b + 127, 128 * b) for b in range(QUARTER_WORDS)]
    return words


def unpack_slot(words):
    header = 0
    for b in range(HEADER_WORDS):
        header |= words[b] << (128 * b)
    table = [(bits(header, 9 * e + 8, 9 * e + 8), signed(bits(header, 9 * e + 7, 9 * e), 8))
             for e in range(32)]
    records = []
    for quarter in range(4):
        stream = 0
        for b in range(QUARTER_WORDS):
            stream |= words[HEADER_WORDS + QUARTER_WORDS * quarter + b] << (128 * b)
        records += [bits(stream, TEMPORAL_BITS * i + TEMPORAL_BITS - 1, TEMPORAL_BITS * i)
                    for i in range(QUARTER_RECORDS)]
    return table, records


def slot_masks(config, ctu_row, ctu_col):
    """Bits of a slot that the engine must write: used header entries, entry 15 of each list and the
    records of 8x8 units inside the picture."""
    header = 0
    for lst in range(2):
        for idx in list(range(config.num_ref[lst])) + [15]:
            header |= 0x1FF << (9 * (lst * 16 + idx))
    words = [bits(header, 128 * b + 127, 128 * b) for b in range(HEADER_WORDS)]
    for quarter in range(4):
        stream = 0
        for i in range(QUARTER_RECORDS):
            x8, y8 = zscan_position(QUARTER_RECORDS * quarter + i)
            x = ctu_col * CTU_SIZE + 8 * x8
            y = ctu_row * CTU_SIZE + 8 * y8
            if x < config.pic_width and y < config.pic_height:
                stream |= ((1 << TEMPORAL_BITS) - 1) << (TEMPORAL_BITS * i)
        words += [bits(stream, 128 * b + 127, 128 * b) for b in range(QUARTER_WORDS)]
    return words


# decoded motion of one picture, one entry per 4x4 unit; None until decoded

class Picture:
    def __init__(self, config):
        self.config = config
        self.width_units = config.width_ctus * UNITS_PER_CTU
        self.height_units = config.height_ctus * UNITS_PER_CTU
        self.units = [[None] * self.width_units for _ in range(self.height_units)]

    def write(self, x, y, width, height, record):
        for y4 in range(y >> 2, (y + height) >> 2):
            row = self.units[y4]
            for x4 in range(x >> 2, (x + width) >> 2):
                row[x4] = record

    def ctu_records(self, ctu_row, ctu_col):
        """Bits [81:0] of the top-left 4x4 unit of every 8x8 unit, in z-scan order."""
        records = []
        for index in range(256):
            x8, y8 = zscan_position(index)
            record = self.units[ctu_row * UNITS_PER_CTU + 2 * y8][ctu_col * UNITS_PER_CTU + 2 * x8]
            records.append(record.motion() if record is not None else 0)
        return records


# derivation of one CU's motion, ITU-T H.266 clause 8.5.2

class MotionDecoder:
    def __init__(self, memory, merge_regions=False):
        self.memory = memory
        self.merge_regions = merge_regions
        self.history = []
        self.slot_cache = {}

    # CTU start: the history table is emptied at the first CTU of every CTU row and of every
    # slice, as in the slice data syntax of H.266
    def start_ctu(self, picture, config, ctu_addr):
        self.picture = picture
        self.config = config
        if ctu_addr % config.width_ctus == 0 or ctu_addr == config.first_ctu:
            self.history = []

    # every CTU writes its slot, whatever tmvp_enable says
    def finish_ctu(self, ctu_addr):
        config = self.config
        ctu_row, ctu_col = divmod(ctu_addr, config.width_ctus)
        words = pack_slot(config.header_table(), self.picture.ctu_records(ctu_row, ctu_col))
        base = slot_address(config.cur_base, config, ctu_row, ctu_col) // WORD_BYTES
        for offset, word in enumerate(words):
            self.memory.write(base + offset, word)
        self.slot_cache = {}

    # spatial availability: inside the picture, same slice, already decoded, inter. Decoded means
    # earlier in decoding order, which under binary and ternary splits differs from the z-scan
    # order of 4x4 units. The CTU above and to the right counts as decoded, as without entropy
    # coding sync.
    def neighbour(self, x, y):
        config = self.config
        if x < 0 or y < 0 or x >= config.pic_width or y >= config.pic_height:
            return None
        if (y >> CTU_LOG2) * config.width_ctus + (x >> CTU_LOG2) < config.first_ctu:
            return None
        record = self.picture.units[y >> 2][x >> 2]
        if record is None or record.inter_dir == 0:
            return None
        return record

    # the ECO revision honours the parallel merge level: a merge neighbour in the CU's own merge
    # estimation region is unavailable; AMVP neighbours are not affected
    def region_log2(self):
        # the reserved values 6 and 7 act as 5, a region of one CTU
        return min(self.config.merge_level, MAX_MERGE_LEVEL) + 2

    def merge_neighbour(self, x, y, nx, ny):
        level = self.region_log2()
        if self.merge_regions and nx >> level == x >> level and ny >> level == y >> level:
            return None
        return self.neighbour(nx, ny)

    def ends_merge_region(self, x, y, width, height):
        level = self.region_log2()
        return not self.merge_regions or ((x + width) >> level > x >> level
                                          and (y + height) >> level > y >> level)

    def long_term_flags(self, inter_dir, ref):
        return tuple(self.config.long_term(lst, ref[lst]) if (inter_dir >> lst) & 1 else 0
                     for lst in range(2))

    # clause 8.5.2.12, collocated motion vectors
    def collocated(self, x, y, lst, ref_idx):
        config = self.config
        x &= ~7
        y &= ~7
        ctu_row = y >> CTU_LOG2
        ctu_col = x >> CTU_LOG2
        key = (ctu_row, ctu_col)
        if key not in self.slot_cache:
            base = slot_address(config.col_base, config, ctu_row, ctu_col) // WORD_BYTES
            words = [self.memory.read(base + offset) for offset in range(SLOT_WORDS)]
            self.slot_cache[key] = unpack_slot(words)
        table, records = self.slot_cache[key]
        col = unpack_record(records[zscan_index((x & (CTU_SIZE - 1)) >> 3, (y & (CTU_SIZE - 1)) >> 3)])
        if col.inter_dir == 0:
            return None

        # list of colPb: the only one it uses, else LX when no reference follows the current
        # picture, else LN with N = collocated_from_l0
        if col.inter_dir == 1:
            col_list = 0
        elif col.inter_dir == 2:
            col_list = 1
        elif config.no_backward_pred():
            col_list = lst
        else:
            col_list = config.col_from_l0
        col_ref = col.ref[col_list]
        col_mv = compress_mv(col.mv[col_list])

        # the collocated reference comes from the header of colPb's own slot, that is from the
        # slice that wrote it
        col_long_term, col_diff = table[col_list * 16 + col_ref]
        cur_long_term = config.long_term(lst, ref_idx)
        cur_diff = config.diff8(lst, ref_idx)
        if col_long_term != cur_long_term:
            return None
        if cur_long_term or col_diff == cur_diff:
            return tuple(clip3(MV_MIN, MV_MAX, c) for c in col_mv)
        return scale_mv(col_mv, cur_diff, col_diff)

    # clause 8.5.2.11, temporal luma motion vector prediction
    def temporal(self, x, y, width, height, lst, ref_idx):
        config = self.config
        if not config.tmvp or width * height <= 32:
            return None
        x_br = x + width
        y_br = y + height
        if (y >> CTU_LOG2) == (y_br >> CTU_LOG2) and y_br < config.pic_height and x_br < config.pic_width:
            mv = self.collocated(x_br, y_br, lst, ref_idx)
            if mv is not None:
                return mv
        return self.collocated(x + width // 2, y + height // 2, lst, ref_idx)

    # clause 8.5.2.2, merge candidate list; returns the list and where each entry came from
    def merge_list(self, x, y, width, height):
        config = self.config
        max_cand = config.max_merge
        candidates = []
        sources = []

        # clause 8.5.2.3, spatial candidates
        b1 = self.merge_neighbour(x, y, x + width - 1, y - 1)
        a1 = self.merge_neighbour(x, y, x - 1, y + height - 1)
        b0 = self.merge_neighbour(x, y, x + width, y - 1)
        a0 = self.merge_neighbour(x, y, x - 1, y + height)
        b2 = self.merge_neighbour(x, y, x - 1, y - 1)
        flag_b1 = b1 is not None
        flag_a1 = a1 is not None and not (b1 is not None and a1.same_motion(b1))
        flag_b0 = b0 is not None and not (b1 is not None and b0.same_motion(b1))
        flag_a0 = a0 is not None and not (a1 is not None and a0.same_motion(a1))
        flag_b2 = (b2 is not None
                   and not (a1 is not None and b2.same_motion(a1))
                   and not (b1 is not None and b2.same_motion(b1))
                   and flag_a0 + flag_a1 + flag_b0 + flag_b1 != 4)
        for flag, record, name in ((flag_b1, b1, "B1"), (flag_a1, a1, "A1"), (flag_b0, b0, "B0"),
                                   (flag_a0, a0, "A0"), (flag_b2, b2, "B2")):
            if flag:
                candidates.append(record)
                sources.append(name)

        # clause 8.5.2.11, temporal candidate with reference index 0 in each list
        if len(candidates) < max_cand:
            inter_dir = 0
            mv = [(0, 0), (0, 0)]
            for lst in range(2 if config.b_slice else 1):
                col_mv = self.temporal(x, y, width, height, lst, 0)
                if col_mv is not None:
                    inter_dir |= 1 << lst
                    mv[lst] = col_mv
            if inter_dir:
                candidates.append(make_record(inter_dir, mv[0], 0, mv[1], 0,
                                              lt=self.long_term_flags(inter_dir, (0, 0))))
                sources.append("Col")
        if len(candidates) >= max_cand:
            return candidates[:max_cand], sources[:max_cand]

        # clause 8.5.2.6, history candidates, newest first; the first two are pruned against A1 and
        # B1 and the list stops one short of its maximum
        if len(candidates) < max_cand - 1:
            for order, entry in enumerate(reversed(self.history), start=1):
                if order <= 2 and ((a1 is not None and entry.same_motion(a1))
                                   or (b1 is not None and entry.same_motion(b1))):
                    continue
                candidates.append(entry)
                sources.append("H%d" % order)
                if len(candidates) == max_cand - 1:
                    break

        # clause 8.5.2.4, pairwise average of candidates 0 and 1
        if 1 < len(candidates) < max_cand:
            first, second = candidates[0], candidates[1]
            inter_dir = 0
            mv = [(0, 0), (0, 0)]
            ref = [0, 0]
            for lst in range(2 if config.b_slice else 1):
                if first.uses(lst) and second.uses(lst):
                    mv[lst] = average_mv(first.mv[lst], second.mv[lst])
                    ref[lst] = first.ref[lst]
                elif first.uses(lst):
                    mv[lst], ref[lst] = first.mv[lst], first.ref[lst]
                elif second.uses(lst):
                    mv[lst], ref[lst] = second.mv[lst], second.ref[lst]
                else:
                    continue
                inter_dir |= 1 << lst
            # hpel_if is kept only where both candidates agree
            hpel = first.hpel if first.hpel == second.hpel else 0
            candidates.append(make_record(inter_dir, mv[0], ref[0], mv[1], ref[1], hpel=hpel,
                                          lt=self.long_term_flags(inter_dir, ref)))
            sources.append("Avg")

        # clause 8.5.2.5, zero candidates
        num_ref = min(config.num_ref) if config.b_slice else config.num_ref[0]
        zero_idx = 0
        while len(candidates) < max_cand:
            ref = zero_idx if zero_idx < num_ref else 0
            inter_dir = 3 if config.b_slice else 1
            candidates.append(make_record(inter_dir, (0, 0), ref, (0, 0), ref,
                                          lt=self.long_term_flags(inter_dir, (ref, ref))))
            sources.append("Zero%d" % zero_idx)
            zero_idx += 1
        return candidates, sources

    def merge(self, cu, x, y):
        candidates, _ = self.merge_list(x, y, cu.width, cu.height)
        assert cu.merge_idx < len(candidates), "merge_idx beyond MaxNumMergeCand"
        record = candidates[cu.merge_idx]

        # end of clause 8.5.2.2: 8x4 and 4x8 CUs keep only list 0 of a bi candidate
        if record.inter_dir == 3 and cu.width + cu.height == 12:
            record = make_record(1, record.mv[0], record.ref[0], hpel=record.hpel, lt=record.lt)
        return record

    # clause 8.5.2.8 and 8.5.2.9, luma motion vector predictors
    def amvp_list(self, x, y, width, height, lst, ref_idx, shift):
        config = self.config
        target = config.poc16(lst, ref_idx)

        # a neighbour qualifies through list X, then list Y, when it refers to the same picture;
        # VVC scales no spatial predictor
        def predictor(record):
            for source in (lst, 1 - lst):
                if record.uses(source) and config.poc16(source, record.ref[source]) == target:
                    return record.mv[source]
            return None

        def first_of(positions):
            for px, py in positions:
                record = self.neighbour(px, py)
                if record is not None:
                    mv = predictor(record)
                    if mv is not None:
                        return mv
            return None

        mv_a = first_of(((x - 1, y + height), (x - 1, y + height - 1)))
        mv_b = first_of(((x + width, y - 1), (x + width - 1, y - 1), (x - 1, y - 1)))
        if mv_a is not None:
            mv_a = round_mv(mv_a, shift)
        if mv_b is not None:
            mv_b = round_mv(mv_b, shift)
        candidates = []
        sources = []
        if mv_a is not None:
            candidates.append(mv_a)
            sources.append("A")
        if mv_b is not None and mv_b != mv_a:
            candidates.append(mv_b)
            sources.append("B")

        if len(candidates) < 2:
            mv = self.temporal(x, y, width, height, lst, ref_idx)
            if mv is not None:
                candidates.append(round_mv(mv, shift))
                sources.append("Col")

        # history for AMVP runs from the oldest entry over at most four, and one entry can give
        # a predictor from each list
        if len(candidates) < 2:
            for entry in self.history[:4]:
                for source in (lst, 1 - lst):
                    if len(candidates) < 2 and entry.uses(source) \
                            and config.poc16(source, entry.ref[source]) == target:
                        candidates.append(round_mv(entry.mv[source], shift))
                        sources.append("H")

        while len(candidates) < 2:
            candidates.append((0, 0))
            sources.append("Zero")
        return candidates, sources

    def amvp(self, cu, x, y):
        shift = AMVR_SHIFT[cu.amvr]
        lists = (cu.pred_list,) if cu.kind == KIND_AMVP_UNI else (0, 1)
        mv = [(0, 0), (0, 0)]
        inter_dir = 0
        for lst in lists:
            predictors, _ = self.amvp_list(x, y, cu.width, cu.height, lst, cu.ref[lst], shift)
            mvp = predictors[cu.mvp[lst]]
            mv[lst] = tuple(add_mvd(mvp[c], cu.mvd[lst][c], shift) for c in range(2))
            inter_dir |= 1 << lst
        bcw = cu.bcw if inter_dir == 3 else 0
        return make_record(inter_dir, mv[0], cu.ref[0], mv[1], cu.ref[1], bcw=bcw,
                           hpel=int(cu.amvr == AMVR_HALF), lt=self.long_term_flags(inter_dir, cu.ref))

    # clause 8.5.2.16, history table update
    def update_history(self, record):
        for index, entry in enumerate(self.history):
            if entry.same_motion(record):
                del self.history[index]
                break
        else:
            if len(self.history) == HISTORY_SIZE:
                del self.history[0]
        self.history.append(record)

    def describe(self, cu, x, y):
        """The candidate lists that the CU chooses from, for tracing."""
        if cu.kind == KIND_MERGE:
            candidates, sources = self.merge_list(x, y, cu.width, cu.height)
            return " ".join("%s:%s" % (name, format_record(record))
                            for name, record in zip(sources, candidates))
        if cu.kind in (KIND_AMVP_UNI, KIND_AMVP_BI):
            lists = (cu.pred_list,) if cu.kind == KIND_AMVP_UNI else (0, 1)
            parts = []
            for lst in lists:
                predictors, sources = self.amvp_list(x, y, cu.width, cu.height, lst, cu.ref[lst],
                                                     AMVR_SHIFT[cu.amvr])
                parts.append("L%d %s" % (lst, " ".join("%s:%d,%d" % (name, mv[0], mv[1])
                                                       for name, mv in zip(sources, predictors))))
            return " | ".join(parts)
        return ""

    def decode(self, cu, ctu_x, ctu_y):
        x = ctu_x + 4 * cu.x4
        y = ctu_y + 4 * cu.y4
        if cu.kind == KIND_INTRA:
            record = INTRA
        elif cu.kind == KIND_MERGE:
            record = self.merge(cu, x, y)
        else:
            record = self.amvp(cu, x, y)
        if record.inter_dir and self.ends_merge_region(x, y, cu.width, cu.height):
            self.update_history(record)
        self.picture.write(x, y, cu.width, cu.height, record)
        return record


def format_record(record):
    if record.inter_dir == 0:
        return "intra"
    parts = ["L%d(%d,%d)r%d" % (lst, record.mv[lst][0], record.mv[lst][1], record.ref[lst])
             for lst in range(2) if record.uses(lst)]
    if record.bcw:
        parts.append("bcw%d" % record.bcw)
    if record.hpel:
        parts.append("hpel")
    return "/".join(parts)


def round_mv(mv, shift):
    # clause 8.5.2.14 with rightShift = leftShift = AmvrShift
    offset = 1 << (shift - 1)
    return tuple(((c + offset - (c >= 0)) >> shift) << shift for c in mv)


def average_mv(first, second):
    # clause 8.5.2.14 with rightShift 1, leftShift 0: halves round toward zero
    return tuple((a + b + 1 - ((a + b) >= 0)) >> 1 for a, b in zip(first, second))


def add_mvd(mvp, mvd, shift):
    total = (mvp + (mvd << shift)) & ((1 << 18) - 1)
    return signed(total, 18)


def compress_mv(mv):
    # clause 8.5.2.15: a collocated vector keeps six significant bits, rounded; the result can
    # reach 2^17, which the clip or the scaling that follows absorbs
    out = []
    for c in mv:
        magnitude = c ^ (c >> 17)
        shift = (magnitude | 31).bit_length() - 5
        out.append((c + ((1 << shift) >> 2)) & (-(1 << shift) >> 1))
    return tuple(out)


def scale_mv(mv, tb, td):
    # clause 8.5.2.12: reciprocal of td, scale factor, then rounding and clipping
    tx = divide(16384 + (abs(td) >> 1), td)
    factor = clip3(-4096, 4095, (tb * tx + 32) >> 6)
    return tuple(clip3(MV_MIN, MV_MAX, sign(factor * c) * ((abs(factor * c) + 127) >> 8)) for c in mv)


# the stream as the engine sees it

@dataclass
class Job:
    cu: CodingUnit
    config: SliceConfig
    picture_key: tuple
    ctu_addr: int
    output_index: int


def split_beats(beats):
    """Items of the stream in arrival order: ('config', beat) or ('cu', value, context)."""
    items = []
    for beat in beats:
        slot0 = beat & ((1 << 64) - 1)
        kind0 = bits(slot0, 63, 61)
        if kind0 == KIND_CONFIG:
            items.append(("config", beat))
            continue
        if kind0 == KIND_AMVP_BI:
            items.append(("cu", beat, bits(slot0, 60, 59)))
            continue
        for slot in (slot0, beat >> 64):
            kind = bits(slot, 63, 61)
            if kind in (KIND_MERGE, KIND_INTRA, KIND_AMVP_UNI):
                items.append(("cu", slot, bits(slot, 60, 59)))
    return items


class ContextState:
    def __init__(self, index, contexts):
        self.index = index
        self.contexts = contexts
        self.pending = SliceConfig()
        self.config = None
        self.changed = False
        self.new_picture = False
        self.picture_key = None
        self.row = None
        self.col = None
        self.outputs = 0

    # new_picture is held until the context's next CU, which starts row k of the picture
    def next_ctu(self, first):
        config = self.config
        if self.new_picture:
            assert first, "a new picture must start with the first CU of a CTU"
            self.new_picture = False
            self.picture_key = (config.poc, config.cur_base)
            self.row, self.col = self.index, 0
        elif first:
            self.col += 1
            if self.col == config.width_ctus:
                self.col = 0
                self.row += self.contexts
        return self.row * config.width_ctus + self.col


def schedule_jobs(beats, contexts):
    """Assigns every CU to its picture and CTU, from the context and the first-CU flags."""
    states = [ContextState(k, contexts) for k in range(contexts)]
    jobs = []
    picture_order = []
    for item in split_beats(beats):
        if item[0] == "config":
            beat = item[1]
            mask = bits(beat, 60, 57)
            for k in range(contexts):
                if (mask >> k) & 1:
                    state = states[k]
                    if apply_config(state.pending, beat) == 0 and state.pending.new_picture:
                        state.new_picture = True
                    state.changed = True
            continue
        _, value, context = item
        state = states[context]
        if state.changed:
            state.config = state.pending.copy()
            state.changed = False
        cu = decode_cu(value)
        ctu_addr = state.next_ctu(cu.first)
        if state.picture_key not in picture_order:
            picture_order.append(state.picture_key)
        jobs.append(Job(cu, state.config, state.picture_key, ctu_addr, state.outputs))
        state.outputs += 1
    return jobs, picture_order, [state.outputs for state in states]


def decode_stream(beats, memory, contexts=4, merge_regions=False, trace=None):
    """Decodes pictures in order and CTUs in raster order. Returns each context's records and
    mo_data items, in CU order. A trace list receives one line a CU."""
    jobs, picture_order, counts = schedule_jobs(beats, contexts)
    records = [[None] * count for count in counts]
    items = [[None] * count for count in counts]
    ctus = {}
    for job in jobs:
        ctus.setdefault((job.picture_key, job.ctu_addr), []).append(job)
    decoder = MotionDecoder(memory, merge_regions)
    for key in picture_order:
        addresses = sorted(addr for (picture_key, addr) in ctus if picture_key == key)
        picture = Picture(ctus[(key, addresses[0])][0].config)
        for addr in addresses:
            ctu_jobs = ctus[(key, addr)]
            config = ctu_jobs[0].config
            decoder.start_ctu(picture, config, addr)
            ctu_y, ctu_x = divmod(addr, config.width_ctus)
            for job in ctu_jobs:
                cu = job.cu
                if trace is not None:
                    lists = decoder.describe(cu, ctu_x * CTU_SIZE + 4 * cu.x4, ctu_y * CTU_SIZE + 4 * cu.y4)
                record = decoder.decode(cu, ctu_x * CTU_SIZE, ctu_y * CTU_SIZE)
                if trace is not None:
                    trace.append("context %d item %d poc %d ctu %d at (%d,%d) %dx%d kind %d: %s <- %s" % (
                        cu.context, job.output_index, key[0], addr, 4 * cu.x4, 4 * cu.y4, cu.width,
                        cu.height, cu.kind, format_record(record), lists))
                context = cu.context
                records[context][job.output_index] = record
                items[context][job.output_index] = motion_item(job.cu, record)
            decoder.finish_ctu(addr)
    return records, items


# hex files: one 128-bit word per line, $readmemh style, with @address lines in memory images

def read_hex(path):
    words = {}
    address = 0
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            if line.startswith("@"):
                address = int(line[1:], 16)
                continue
            words[address] = int(line, 16)
            address += 1
    return words


def main():
    parser = argparse.ArgumentParser(description="Decode a cu_data stream into mo_data items.")
    parser.add_argument("stream", help="cu.hex")
    parser.add_argument("--memory", help="initial memory image (mem_init.hex)")
    parser.add_argument("--contexts", type=int, default=4)
    parser.add_argument("--merge-regions", action="store_true",
                        help="honour the parallel merge level, as the ECO revision does")
    parser.add_argument("--out", help="folder for out<k>.hex; printed when omitted")
    parser.add_argument("--trace", help="file for one line a CU with its candidate lists")
    args = parser.parse_args()

    stream = read_hex(args.stream)
    beats = [stream[address] for address in sorted(stream)]
    memory = Memory()
    if args.memory:
        memory.words = read_hex(args.memory)
    trace = [] if args.trace else None
    _, items = decode_stream(beats, memory, args.contexts, args.merge_regions, trace)
    if args.trace:
        with open(args.trace, "w") as handle:
            handle.write("".join(line + "\n" for line in trace))
    for context, context_items in enumerate(items):
        lines = ["%032x" % item for item in context_items]
        if args.out:
            os.makedirs(args.out, exist_ok=True)
            with open(os.path.join(args.out, "out%d.hex" % context), "w") as handle:
                handle.write("".join(line + "\n" for line in lines))
        else:
            for line in lines:
                print(context, line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
