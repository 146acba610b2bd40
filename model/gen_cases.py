#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from orford_model import (  # noqa: E402
    AMVR_SHIFT, CTU_SIZE, KIND_AMVP_BI, KIND_AMVP_UNI, KIND_INTRA, KIND_MERGE, LIST_ENTRIES,
    SLOT_BYTES, SLOT_WORDS, WORD_BYTES, CodingUnit, Memory, MotionDecoder, Picture, SliceConfig, clip3,
    config_beats, decode_stream, encode_cu, make_record, pack_slot, signed, slot_address, slot_masks,
    split_beats, unsigned, zscan_position)

WINDOW_WORDS = 1 << 16
STAMP = "// made by model/gen_cases.py"


def make_slice(poc, width, height, lists, first_ctu=0, tmvp=1, max_merge=6, col=(0, 0), filler=None,
               merge_level=0):
    """lists: two lists of (poc, long_term); col: (list, index) of the collocated picture;
    filler: POC of the unused entries, the slice POC by default."""
    config = SliceConfig()
    config.poc = poc
    config.first_ctu = first_ctu
    config.width8 = width // 8
    config.height8 = height // 8
    config.num_ref = [len(lists[0]), len(lists[1])]
    config.col_from_l0 = 1 - col[0]
    config.col_ref_idx = col[1]
    config.tmvp = tmvp
    config.max_merge = max_merge
    config.merge_level = merge_level
    for lst in range(2):
        # unused entries repeat the slice POC, which reduces them to zero
        entries = [(unsigned(ref_poc, 16), long_term) for ref_poc, long_term in lists[lst]]
        unused = poc if filler is None else filler
        entries += [(unsigned(unused, 16), 0)] * (LIST_ENTRIES - len(entries))
        config.entries[lst] = entries
    return config


class FieldAllocator:
    def __init__(self):
        self.next = 0

    def take(self, config):
        base = self.next
        self.next += config.width_ctus * config.height_ctus * SLOT_BYTES
        assert self.next <= WINDOW_WORDS * WORD_BYTES, "fields overflow the memory window"
        return base


def random_record(rng, config, inter_share=0.8):
    if rng.random() > inter_share:
        return make_record(0)
    inter_dir = rng.choice((1, 2, 3)) if config.b_slice else 1
    mv = [(rng.randint(-900, 900), rng.randint(-600, 600)) for _ in range(2)]
    if rng.random() < 0.05:
        # vectors near the 18-bit limits, where compression rounds up to 2^17 and scaling clips
        edge = rng.choice((-131072 + rng.randint(0, 60), 131071 - rng.randint(0, 60)))
        mv[0] = (edge, mv[0][1])
    ref = [rng.randrange(max(config.num_ref[lst], 1)) for lst in range(2)]
    return make_record(inter_dir, mv[0], ref[0], mv[1], ref[1])


def synthetic_field(memory, slices, base, rng, inter_share=0.8):
    """Writes the temporal field of a picture decoded before the case: every slot with the header
    of its slice and random motion."""
    config = slices[0]
    for row in range(config.height_ctus):
        for col in range(config.width_ctus):
            addr = row * config.width_ctus + col
            owner = [s for s in slices if s.first_ctu <= addr][-1]
            records = [random_record(rng, owner, inter_share).motion() for _ in range(256)]
            words = pack_slot(owner.header_table(), records)
            start = slot_address(base, config, row, col) // WORD_BYTES
            for offset, word in enumerate(words):
                memory.write(start + offset, word)


# partitions, ITU-T H.266 clause 7.3.11.4 in outline: quadtree first, then binary and ternary splits

def partition(rng, x, y, width, height, pic_width, pic_height, quad, weights, out, depth=0):
    if x >= pic_width or y >= pic_height:
        return
    crosses_x = x + width > pic_width
    crosses_y = y + height > pic_height
    if crosses_x or crosses_y:
        if quad:
            split = "quad"
        else:
            split = "bt_v" if crosses_x else "bt_h"
    else:
        split = choose_split(rng, width, height, quad, weights, depth)
    if split == "leaf":
        out.append((x, y, width, height))
        return
    if split == "quad":
        half = width // 2
        for dy in (0, half):
            for dx in (0, half):
                partition(rng, x + dx, y + dy, half, half, pic_width, pic_height, True, weights, out)
        return
    depth += 1
    if split == "bt_h":
        for dy in (0, height // 2):
            partition(rng, x, y + dy, width, height // 2, pic_width, pic_height, False, weights, out,
                      depth)
    elif split == "bt_v":
        for dx in (0, width // 2):
            partition(rng, x + dx, y, width // 2, height, pic_width, pic_height, False, weights, out,
                      depth)
    elif split == "tt_h":
        quarter = height // 4
        for dy, part in ((0, quarter), (quarter, 2 * quarter), (3 * quarter, quarter)):
            partition(rng, x, y + dy, width, part, pic_width, pic_height, False, weights, out, depth)
    else:
        quarter = width // 4
        for dx, part in ((0, quarter), (quarter, 2 * quarter), (3 * quarter, quarter)):
            partition(rng, x + dx, y, part, height, pic_width, pic_height, False, weights, out, depth)


MAX_MTT_DEPTH = 3


def choose_split(rng, width, height, quad, weights, depth):
    area = width * height
    options = []
    leaf = weights.get(max(width, height), 1.0)
    if area >= 32:
        options.append(("leaf", leaf))
    if quad and width == height and width >= 16:
        options.append(("quad", 1.0))
    if depth >= MAX_MTT_DEPTH:
        return "leaf" if not options[1:] else rng.choices([n for n, _ in options],
                                                          [w for _, w in options])[0]
    # 128-sample blocks keep to the 64x64 pipeline units: no ternary split and no binary split
    # across a 64-sample boundary in the wrong direction
    if height >= 8 and area // 2 >= 32 and not (height == 128 and width <= 64):
        options.append(("bt_h", 0.7))
    if width >= 8 and area // 2 >= 32 and not (width == 128 and height <= 64):
        options.append(("bt_v", 0.7))
    if height >= 16 and area // 4 >= 32 and width <= 64 and height <= 64:
        options.append(("tt_h", 0.4))
    if width >= 16 and area // 4 >= 32 and width <= 64 and height <= 64:
        options.append(("tt_v", 0.4))
    names = [name for name, _ in options]
    return rng.choices(names, [w for _, w in options])[0]


def small_cu_partition(rng, x0, y0, pic_width, pic_height):
    """A CTU tiled with 8x4 and 4x8 CUs, two to every 8x8 in z-scan order."""
    out = []
    for index in range(256):
        x8, y8 = zscan_position(index)
        x = x0 + 8 * x8
        y = y0 + 8 * y8
        if x >= pic_width or y >= pic_height:
            continue
        if rng.random() < 0.5:
            out += [(x, y, 8, 4), (x, y + 4, 8, 4)]
        else:
            out += [(x, y, 4, 8), (x + 4, y, 4, 8)]
    return out


# choices of CU syntax

def log2(value):
    return value.bit_length() - 1


def random_mvd(rng):
    if rng.random() < 0.05:
        return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
    return (rng.randint(-40, 40), rng.randint(-40, 40))


def random_syntax(rng, config, width, height, mix):
    kinds = [KIND_MERGE, KIND_INTRA, KIND_AMVP_UNI]
    shares = [mix["merge"], mix["intra"], mix["uni"]]
    if config.b_slice and width + height > 12:
        kinds.append(KIND_AMVP_BI)
        shares.append(mix["bi"])
    kind = rng.choices(kinds, shares)[0]
    syntax = {"kind": kind}
    if kind == KIND_MERGE:
        limit = config.max_merge
        syntax["merge_idx"] = min(int(rng.expovariate(0.6)), limit - 1)
    elif kind == KIND_AMVP_UNI:
        lst = rng.randrange(2) if config.b_slice else 0
        ref = [0, 0]
        mvp = [0, 0]
        mvd = [(0, 0), (0, 0)]
        ref[lst] = rng.randrange(config.num_ref[lst])
        mvp[lst] = rng.randrange(2)
        mvd[lst] = random_mvd(rng)
        syntax.update(pred_list=lst, ref=tuple(ref), mvp=tuple(mvp), mvd=tuple(mvd),
                      amvr=rng.randrange(4))
    elif kind == KIND_AMVP_BI:
        syntax.update(ref=(rng.randrange(config.num_ref[0]), rng.randrange(config.num_ref[1])),
                      mvp=(rng.randrange(2), rng.randrange(2)),
                      mvd=(random_mvd(rng), random_mvd(rng)), amvr=rng.randrange(4),
                      bcw=rng.randrange(5))
    return syntax


def merge_from(source, fallback=None):
    def choose(builder, x, y, width, height, config, rng):
        _, sources = builder.decoder.merge_list(x, y, width, height)
        matches = [i for i, name in enumerate(sources) if name.startswith(source)]
        if matches:
            return {"kind": KIND_MERGE, "merge_idx": matches[0]}
        builder.misses.append((source, x, y, width, height))
        if fallback:
            return fallback(builder, x, y, width, height, config, rng)
        return random_syntax(rng, config, width, height, builder.mix)
    return choose


def amvp_to(target, ref=(0, 0), bcw=0, amvr=0):
    """AMVP syntax that lands exactly on target: one (x, y) per list, None for an unused list."""
    def choose(builder, x, y, width, height, config, rng):
        shift = AMVR_SHIFT[amvr]
        mvd = [(0, 0), (0, 0)]
        mvp = [0, 0]
        used = [lst for lst in range(2) if target[lst] is not None]
        for lst in used:
            predictors, _ = builder.decoder.amvp_list(x, y, width, height, lst, ref[lst], shift)
            mvp[lst] = rng.randrange(2)
            base = predictors[mvp[lst]]
            mvd[lst] = tuple((target[lst][c] - base[c]) >> shift for c in range(2))
            assert all((target[lst][c] - base[c]) % (1 << shift) == 0 for c in range(2))
        if len(used) == 2:
            return {"kind": KIND_AMVP_BI, "ref": tuple(ref), "mvp": tuple(mvp), "mvd": tuple(mvd),
                    "amvr": amvr, "bcw": bcw}
        return {"kind": KIND_AMVP_UNI, "pred_list": used[0], "ref": tuple(ref), "mvp": tuple(mvp),
                "mvd": tuple(mvd), "amvr": amvr}
    return choose


def amvp_temporal(builder, x, y, width, height, config, rng):
    options = [(lst, ref_idx, amvr) for lst in range(2 if config.b_slice else 1)
               for ref_idx in range(config.num_ref[lst]) for amvr in range(4)]
    rng.shuffle(options)
    for lst, ref_idx, amvr in options:
        _, sources = builder.decoder.amvp_list(x, y, width, height, lst, ref_idx, AMVR_SHIFT[amvr])
        if "Col" in sources:
            break
    else:
        builder.misses.append(("AMVP Col", x, y, width, height))
    ref = [0, 0]
    mvp = [0, 0]
    mvd = [(0, 0), (0, 0)]
    ref[lst] = ref_idx
    mvp[lst] = sources.index("Col") if "Col" in sources else 0
    mvd[lst] = random_mvd(rng)
    return {"kind": KIND_AMVP_UNI, "pred_list": lst, "ref": tuple(ref), "mvp": tuple(mvp),
            "mvd": tuple(mvd), "amvr": amvr}


def merge_at(index, source):
    def choose(builder, x, y, width, height, config, rng):
        _, sources = builder.decoder.merge_list(x, y, width, height)
        if sources[index] != source:
            builder.misses.append(("%s at %d" % (source, index), x, y, width, height))
        return {"kind": KIND_MERGE, "merge_idx": index}
    return choose


def fixed(syntax):
    def choose(builder, x, y, width, height, config, rng):
        return dict(syntax)
    return choose


# a stream of pictures, built CU by CU in decoding order

class StreamBuilder:
    def __init__(self, contexts, memory, rng, mix, merge_regions=False):
        self.contexts = contexts
        self.memory = memory
        self.rng = rng
        self.mix = mix
        self.decoder = MotionDecoder(memory, merge_regions)
        self.chunks = []
        self.sent = [None] * contexts
        self.pictures = []
        self.records = [[] for _ in range(contexts)]
        self.ctus = []
        self.misses = []

    def broadcast(self, config):
        first = config.copy()
        first.new_picture = 1
        beats = config_beats(first, (1 << self.contexts) - 1)
        self.chunks.append({"context": None, "key": ("start", len(self.pictures)), "after": None,
                            "items": [("config", beat) for beat in beats]})
        for k in range(self.contexts):
            self.sent[k] = ("start", id(config))

    def picture(self, slices, plan):
        """slices: SliceConfig of each slice, first one at CTU 0; plan(builder, row, col, config)
        gives the CTU's CUs as (x, y, width, height, chooser)."""
        index = len(self.pictures)
        config = slices[0]
        width = config.width_ctus
        height = config.height_ctus
        previous = self.pictures[-1] if self.pictures else None
        self.pictures.append(config)
        started = [False] * self.contexts
        picture = Picture(config)
        for addr in range(width * height):
            row, col = divmod(addr, width)
            context = row % self.contexts
            owner = [s for s in slices if s.first_ctu <= addr][-1]
            items = []
            if self.sent[context] != ("slice", id(owner)):
                # the opening broadcast already carries the first slice of the first picture
                if self.sent[context] != ("start", id(owner)) or started[context]:
                    sent = owner.copy()
                    sent.new_picture = int(not started[context])
                    items += [("config", beat) for beat in config_beats(sent, 1 << context)]
                self.sent[context] = ("slice", id(owner))
            started[context] = True

            self.decoder.start_ctu(picture, owner, addr)
            cus = plan(self, row, col, owner)
            for number, (x, y, cu_width, cu_height, chooser) in enumerate(cus):
                syntax = chooser(self, x, y, cu_width, cu_height, owner, self.rng)
                cu = CodingUnit(context=context, first=int(number == 0),
                                x4=(x - col * CTU_SIZE) >> 2, y4=(y - row * CTU_SIZE) >> 2,
                                log2w=log2(cu_width), log2h=log2(cu_height), **syntax)
                record = self.decoder.decode(cu, col * CTU_SIZE, row * CTU_SIZE)
                self.records[context].append(record)
                items.append(("cu", cu))
            self.decoder.finish_ctu(addr)
            self.ctus.append((owner, row, col))

            if row > 0:
                after = (index, row - 1, min(col + 1, width - 1))
            elif previous is not None:
                after = (index - 1, previous.height_ctus - 1, min(col + 1, previous.width_ctus - 1))
            else:
                after = None
            self.chunks.append({"context": context, "key": (index, row, col), "after": after,
                                "items": items})

    def schedule(self, held=None, held_items=0):
        """Item order obeying the parser rule, round-robin over the contexts that may send. The
        last held_items items of the chunk keyed held wait until every other item is sent."""
        queues = [[] for _ in range(self.contexts)]
        order = []
        for chunk in self.chunks:
            if chunk["context"] is None:
                order += chunk["items"]
            else:
                queues[chunk["context"]].append(chunk)
        done = set()
        position = [0] * self.contexts
        last = self.contexts - 1
        while any(queues):
            for offset in range(1, self.contexts + 1):
                k = (last + offset) % self.contexts
                if not queues[k]:
                    continue
                chunk = queues[k][0]
                if chunk["key"] == held and position[k] >= len(chunk["items"]) - held_items and \
                        any(queues[j] for j in range(self.contexts) if j != k):
                    continue
                if position[k] > 0 or chunk["after"] is None or chunk["after"] in done:
                    break
            else:
                raise RuntimeError("parser rule leaves no context able to send")
            order.append(chunk["items"][position[k]])
            position[k] += 1
            if position[k] == len(chunk["items"]):
                done.add(chunk["key"])
                queues[k].pop(0)
                position[k] = 0
            last = k
        return order


def pack_beats(order, rng, gaps=0.0, single=False):
    """Two short items to a beat where they follow each other; whole items alone. With gaps, some
    beats carry one item and an empty or reserved slot. With single, every item has a beat of its
    own, a short item in slot 0."""
    beats = []
    slots = []
    for item in order:
        if item[0] == "config":
            slots.append((True, item[1]))
        else:
            slots.append(encode_cu(item[1]))
    index = 0
    while index < len(slots):
        whole, value = slots[index]
        if whole or single:
            beats.append(value)
            index += 1
            continue
        if gaps and rng.random() < gaps:
            filler = 0 if rng.random() < 0.5 else (rng.choice((6, 7)) << 61) | rng.getrandbits(61)
            beats.append(value | (filler << 64) if rng.random() < 0.5 else filler | (value << 64))
            index += 1
            continue
        if index + 1 < len(slots) and not slots[index + 1][0]:
            beats.append(value | (slots[index + 1][1] << 64))
            index += 2
        else:
            beats.append(value)
            index += 1
    return beats


# cases

def plan_random(weights):
    def plan(builder, row, col, config):
        cus = []
        partition(builder.rng, col * CTU_SIZE, row * CTU_SIZE, CTU_SIZE, CTU_SIZE, config.pic_width,
                  config.pic_height, True, weights, cus)
        return [(x, y, w, h, random_chooser) for x, y, w, h in cus]
    return plan


def random_chooser(builder, x, y, width, height, config, rng):
    return random_syntax(rng, config, width, height, builder.mix)


def plan_small(builder, row, col, config):
    cus = small_cu_partition(builder.rng, col * CTU_SIZE, row * CTU_SIZE, config.pic_width,
                             config.pic_height)
    return [(x, y, w, h, random_chooser) for x, y, w, h in cus]


MIXED_WEIGHTS = {128: 0.3, 64: 0.5, 32: 1.0, 16: 1.5, 8: 3.0}


class Case:
    def __init__(self, name, contexts, seed, merge_regions=False):
        self.name = name
        self.merge_regions = merge_regions
        self.contexts = contexts
        self.rng = random.Random(seed)
        self.init = Memory()
        self.fields = FieldAllocator()
        self.phases = []
        self.continuous_split = None
        self.checked_bases = None
        self.repeat_items = None

    def run_phase(self, builder, gaps=0.0, single=False, held=None, held_items=0):
        beats = pack_beats(builder.schedule(held, held_items), self.rng, gaps, single)
        self.phases.append((builder, beats))


def case_workload(contexts, seed):
    case = Case("workload", contexts, seed)
    rng = case.rng
    lists = ([(4, 0), (0, 0)], [(16, 0), (12, 0)])
    config = make_slice(8, 1280, 1024, lists, col=(1, 0))
    col_slice = make_slice(16, 1280, 1024, ([(8, 0), (0, 0)], [(24, 0), (32, 0)]))
    config.col_base = case.fields.take(config)
    config.cur_base = case.fields.take(config)
    synthetic_field(case.init, [col_slice], config.col_base, rng)
    mix = {"merge": 5, "intra": 2, "uni": 3, "bi": 0}
    builder = StreamBuilder(contexts, copy_memory(case.init), rng, mix)
    builder.broadcast(config)
    builder.picture([config], plan_small)
    case.run_phase(builder)
    return case


def case_mixed(contexts, seed):
    case = Case("mixed", contexts, seed)
    rng = case.rng
    width, height = 600, 480

    # collocated picture of the first picture: two slices with swapped lists and a long-term
    # reference, decoded before the case
    lists_a = ([(8, 0), (0, 1)], [(24, 0), (32, 0)])
    lists_b = ([(0, 1), (8, 0)], [(32, 0), (24, 0)])
    prior = [make_slice(16, width, height, lists_a), make_slice(16, width, height, lists_b, 9)]
    prior_base = case.fields.take(prior[0])
    synthetic_field(case.init, prior, prior_base, rng)

    mix = {"merge": 5, "intra": 2, "uni": 3, "bi": 2}
    builder = StreamBuilder(contexts, copy_memory(case.init), rng, mix)

    # picture 1, POC 20: three slices, one starting mid-row and one at a row start
    lists_1a = ([(16, 0), (8, 0)], [(24, 0), (0, 1)])
    lists_1b = ([(8, 0), (16, 0)], [(0, 1), (24, 0)])
    lists_1c = ([(16, 0), (0, 1)], [(24, 0)])
    base_1 = case.fields.take(prior[0])
    picture_1 = [make_slice(20, width, height, lists_1a, 0, col=(0, 0), max_merge=6),
                 make_slice(20, width, height, lists_1b, 7, col=(0, 1), max_merge=4),
                 make_slice(20, width, height, lists_1c, 10, col=(0, 0), max_merge=5)]
    for config in picture_1:
        config.col_base = prior_base
        config.cur_base = base_1
    builder.broadcast(picture_1[0])
    builder.picture(picture_1, plan_random(MIXED_WEIGHTS))

    # picture 2, POC 18: collocated picture 1, references on both sides
    lists_2 = ([(16, 0), (20, 0), (0, 1)], [(20, 0), (24, 0)])
    base_2 = case.fields.take(prior[0])
    picture_2 = [make_slice(18, width, height, lists_2, 0, col=(0, 1), max_merge=6),
                 make_slice(18, width, height, lists_2, 12, col=(0, 1), max_merge=2)]
    for config in picture_2:
        config.col_base = base_1
        config.cur_base = base_2
    builder.picture(picture_2, plan_random(MIXED_WEIGHTS))

    # picture 3, POC 22, P slice with a long-term reference: collocated picture 2
    lists_3 = ([(18, 0), (20, 0), (0, 1)], [])
    base_3 = case.fields.take(prior[0])
    picture_3 = [make_slice(22, width, height, lists_3, 0, col=(0, 0), max_merge=6)]
    picture_3[0].col_base = base_2
    picture_3[0].cur_base = base_3
    builder.picture(picture_3, plan_random(MIXED_WEIGHTS))

    # picture 4, POC 24: collocated picture 3, single merge candidate in its second slice
    lists_4 = ([(22, 0), (20, 0)], [(32, 0), (22, 0)])
    base_4 = case.fields.take(prior[0])
    picture_4 = [make_slice(24, width, height, lists_4, 0, col=(0, 0), max_merge=6),
                 make_slice(24, width, height, lists_4, 5, col=(0, 0), max_merge=1)]
    for config in picture_4:
        config.col_base = base_3
        config.cur_base = base_4
    builder.picture(picture_4, plan_random(MIXED_WEIGHTS))
    case.run_phase(builder, gaps=0.05)
    return case


def case_directed(contexts, seed):
    case = Case("directed", contexts, seed)
    rng = case.rng
    lists = ([(4, 0), (0, 0)], [(16, 0), (12, 0)])
    col_lists = ([(8, 0), (0, 0)], [(24, 0), (32, 0)])
    mix = {"merge": 4, "intra": 1, "uni": 3, "bi": 2}
    pictures = []

    # partial last CTU row: 6 x 2 CTUs, 224 lines
    partial = make_slice(6, 768, 224, lists, col=(1, 0))
    partial.col_base = case.fields.take(partial)
    partial.cur_base = case.fields.take(partial)
    synthetic_field(case.init, [make_slice(16, 768, 224, col_lists)], partial.col_base, rng, 1.0)
    pictures.append(([partial], plan_partial))

    # review picture: 4 x 2 CTUs
    review = make_slice(8, 512, 256, lists, col=(1, 0))
    review.col_base = case.fields.take(review)
    review.cur_base = case.fields.take(review)
    synthetic_field(case.init, [make_slice(16, 512, 256, col_lists)], review.col_base, rng)
    pictures.append(([review], plan_review))

    # large CUs on the temporal candidate: 4 x 3 CTUs over an all-inter collocated field
    large = make_slice(12, 512, 384, lists, col=(1, 0))
    large.col_base = case.fields.take(large)
    large.cur_base = case.fields.take(large)
    synthetic_field(case.init, [make_slice(16, 512, 384, col_lists)], large.col_base, rng, 1.0)
    pictures.append(([large], plan_temporal))

    # one CTU wide, six rows
    narrow = make_slice(10, 128, 768, lists, col=(1, 0))
    narrow.col_base = case.fields.take(narrow)
    narrow.cur_base = case.fields.take(narrow)
    synthetic_field(case.init, [make_slice(16, 128, 768, col_lists)], narrow.col_base, rng)
    pictures.append(([narrow], plan_random(MIXED_WEIGHTS)))

    # the pictures get narrower or keep their width, which leaves no doubt about the CTU of the
    # previous picture that row 0 waits for
    builder = StreamBuilder(contexts, copy_memory(case.init), rng, mix)
    builder.broadcast(partial)
    for slices, plan in pictures:
        builder.picture(slices, plan)
    case.run_phase(builder)
    return case


def quad_tiles(x0, y0, size, tile):
    """Square tiles of a square block in z-scan order."""
    out = []
    count = size // tile
    for index in range(count * count):
        x, y = zscan_position(index)
        out.append((x0 + x * tile, y0 + y * tile, tile, tile))
    return out


def small_tiles(rng, x0, y0, size, horizontal=None, forced=()):
    out = []
    for x, y, _, _ in quad_tiles(x0, y0, size, 8):
        split_h = rng.random() < 0.5 if horizontal is None else horizontal
        if (x - x0, y - y0) in forced:
            split_h = True
        out += [(x, y, 8, 4), (x, y + 4, 8, 4)] if split_h else [(x, y, 4, 8), (x + 4, y, 4, 8)]
    return out


def inter_chooser(builder, x, y, width, height, config, rng):
    mix = {"merge": 3, "intra": 0, "uni": 3, "bi": 2}
    return random_syntax(rng, config, width, height, mix)


def plan_review(builder, row, col, config):
    rng = builder.rng
    x0 = col * CTU_SIZE
    y0 = row * CTU_SIZE
    cus = []
    if (row, col) == (0, 0) or row == 1 and col >= 2:
        # all inter, so that every store position holds a record unlike the next CTU's
        cus = [(x, y, w, h, inter_chooser) for x, y, w, h in small_tiles(rng, x0, y0, CTU_SIZE)]
    elif (row, col) == (0, 1):
        # the 8x4 sequence (0,0), (0,4), (8,0), (8,4), (0,8), (0,12), (8,8): the seventh takes B1
        # from the fourth; then the 8x4 at (16,8) in 4x4 units and its neighbours
        tiles = small_tiles(rng, x0, y0, CTU_SIZE, forced=((0, 0), (8, 0), (0, 8), (8, 8), (64, 32)))
        for x, y, w, h in tiles:
            rel = (x - x0, y - y0)
            if rel == (8, 4):
                chooser = amvp_to(((212, -96), None), ref=(1, 0))
            elif rel == (8, 8):
                chooser = merge_from("B1")
            elif rel == (64, 32) and (w, h) == (8, 4):
                chooser = merge_from("B2", merge_from("A0"))
            elif rel in ((64, 36), (72, 32)):
                chooser = merge_from("A0", merge_from("B2"))
            else:
                chooser = inter_chooser
            cus.append((x, y, w, h, chooser))
        if not any((x - x0, y - y0, w, h) == (64, 32, 8, 4) for x, y, w, h, _ in cus):
            raise RuntimeError("the 8x4 at (16,8) in 4x4 units is missing")
    elif (row, col) == (0, 2):
        # a 32x32 CU, then 8x4 CUs whose left neighbours lie in it
        cus.append((x0, y0, 32, 32, amvp_to(((-340, 124), (56, -8)), ref=(0, 1), bcw=2)))
        for x, y, w, h in small_tiles(rng, x0 + 32, y0, 32, horizontal=True):
            cus.append((x, y, w, h, merge_from("A1")))
        for x, y, w, h in [(x0, y0 + 32, 32, 32), (x0 + 32, y0 + 32, 32, 32)] + \
                quad_tiles(x0 + 64, y0, 64, 32) + [(x0, y0 + 64, 64, 64), (x0 + 64, y0 + 64, 64, 64)]:
            cus.append((x, y, w, h, inter_chooser))
    elif (row, col) == (0, 3):
        # B1 and A1 of the CU at (16,32) have the same motion and different bcw_idx
        m = ((40, -24), (-12, 56))
        n = ((100, 8), None)
        intra = fixed({"kind": KIND_INTRA})
        layout = [((0, 0), intra), ((16, 0), intra), ((0, 16), intra),
                  ((16, 16), amvp_to(m, ref=(0, 0), bcw=1)),
                  ((32, 0), intra), ((48, 0), intra), ((32, 16), amvp_to(n, ref=(1, 0))),
                  ((48, 16), intra),
                  ((0, 32), amvp_to(m, ref=(0, 0), bcw=2)), ((16, 32), merge_at(1, "B0")),
                  ((0, 48), intra), ((16, 48), intra),
                  # the third newest history entry is the one before the first M only if the
                  # second M replaced the first in the table
                  ((32, 32), merge_from("H3")), ((48, 32), inter_chooser),
                  ((32, 48), inter_chooser), ((48, 48), inter_chooser)]
        for (dx, dy), chooser in layout:
            cus.append((x0 + dx, y0 + dy, 16, 16, chooser))
        for x, y, w, h in quad_tiles(x0 + 64, y0, 64, 32) + quad_tiles(x0, y0 + 64, 64, 32) + \
                [(x0 + 64, y0 + 64, 64, 64)]:
            cus.append((x, y, w, h, inter_chooser))
    elif (row, col) == (1, 0):
        cus = [(x, y, w, h, inter_chooser) for x, y, w, h in quad_tiles(x0, y0, CTU_SIZE, 32)]
    else:
        # two 64x128 CUs: the second takes B2 from the row above, which the first CU has already
        # replaced in the line buffer
        cus = [(x0, y0, 64, 128, amvp_to(((-64, 404), None), ref=(0, 0))),
               (x0 + 64, y0, 64, 128, merge_from("B2"))]
    return cus


def merge_after_spatial(builder, x, y, width, height, config, rng):
    # the first candidate after the spatial ones moves if a neighbour outside the picture is
    # wrongly taken
    _, sources = builder.decoder.merge_list(x, y, width, height)
    spatial = [name for name in sources if name in ("A0", "A1", "B0", "B1", "B2")]
    return {"kind": KIND_MERGE, "merge_idx": min(len(spatial), len(sources) - 1)}


def plan_partial(builder, row, col, config):
    x0 = col * CTU_SIZE
    y0 = row * CTU_SIZE
    cus = [(x0, y0, 64, 64, inter_chooser), (x0 + 64, y0, 64, 64, inter_chooser),
           (x0, y0 + 64, 64, 32, merge_after_spatial), (x0, y0 + 96, 64, 32, inter_chooser),
           (x0 + 64, y0 + 64, 64, 32, merge_after_spatial), (x0 + 64, y0 + 96, 64, 32, inter_chooser)]
    return [cu for cu in cus if cu[1] < config.pic_height]


def plan_temporal(builder, row, col, config):
    x0 = col * CTU_SIZE
    y0 = row * CTU_SIZE
    merge_col = merge_from("Col")
    chooser = merge_col if (row + col) % 2 == 0 else amvp_temporal
    other = amvp_temporal if chooser is merge_col else merge_col
    cus = [(x0, y0, 64, 64, chooser)]
    cus += [(x, y, w, h, other) for x, y, w, h in quad_tiles(x0 + 64, y0, 64, 32)]
    cus += [(x0, y0 + 64, 64, 64, other), (x0 + 64, y0 + 64, 64, 64, chooser)]
    return cus


def reset_case(name, contexts, seed, axi):
    case = Case(name, contexts, seed)
    rng = case.rng
    lists = ([(4, 0), (0, 0)], [(16, 0), (12, 0)])
    col_lists = ([(8, 0), (0, 0)], [(24, 0), (32, 0)])
    mix = {"merge": 4, "intra": 2, "uni": 3, "bi": 2}
    first = make_slice(8, 512, 512, lists, col=(1, 0))
    first.col_base = case.fields.take(first)
    first.cur_base = case.fields.take(first)
    synthetic_field(case.init, [make_slice(16, first.pic_width, first.pic_height, col_lists)],
                    first.col_base, rng)

    # the second picture is an IRAP picture after an AXI reset, otherwise any new picture
    second = make_slice(32, 256, 512, ([(24, 0)], [(40, 0)]) if not axi else ([(24, 0)], []),
                        tmvp=0 if axi else 1, col=(1, 0) if not axi else (0, 0))
    second.col_base = case.fields.take(second)
    second.cur_base = case.fields.take(second)
    synthetic_field(case.init, [make_slice(40, 256, 512, col_lists)], second.col_base, rng)

    builder = StreamBuilder(contexts, copy_memory(case.init), rng, mix)
    builder.broadcast(first)
    builder.picture([first], plan_random(MIXED_WEIGHTS))
    if axi:
        # the core keeps running, so both pictures form one stream, split in two phases for
        # the bench
        builder.picture([second], plan_random(MIXED_WEIGHTS))
        case.run_phase(builder)
        case.continuous_split = len(case.phases[0][1]) // 2
        case.checked_bases = {second.cur_base}
        return case
    case.run_phase(builder)
    builder = StreamBuilder(contexts, copy_memory(case.init), rng, mix)
    builder.broadcast(second)
    builder.picture([second], plan_random(MIXED_WEIGHTS))
    case.run_phase(builder)
    return case


def amvp_uni(pred_list, amvr):
    def choose(builder, x, y, width, height, config, rng):
        ref = [0, 0]
        mvp = [0, 0]
        mvd = [(0, 0), (0, 0)]
        ref[pred_list] = rng.randrange(config.num_ref[pred_list])
        mvp[pred_list] = rng.randrange(2)
        mvd[pred_list] = random_mvd(rng)
        return {"kind": KIND_AMVP_UNI, "pred_list": pred_list, "ref": tuple(ref), "mvp": tuple(mvp),
                "mvd": tuple(mvd), "amvr": amvr}
    return choose


def amvp_bi(amvr, bcw):
    def choose(builder, x, y, width, height, config, rng):
        ref = (rng.randrange(config.num_ref[0]), rng.randrange(config.num_ref[1]))
        mvp = (rng.randrange(2), rng.randrange(2))
        mvd = (random_mvd(rng), random_mvd(rng))
        return {"kind": KIND_AMVP_BI, "ref": ref, "mvp": mvp, "mvd": mvd, "amvr": amvr, "bcw": bcw}
    return choose


def plan_latency(builder, row, col, config):
    rng = builder.rng
    x0 = col * CTU_SIZE
    intra = fixed({"kind": KIND_INTRA})
    if col == 0:
        # the picture opens with 8x4 and 4x8 CUs, which have no temporal candidate, so the
        # collocated windows of both CTUs load before any CU waits on them
        small = [amvp_uni(0, 0), merge_from("B1"), amvp_uni(1, 1), intra,
                 merge_from("H1"), amvp_uni(0, 3), merge_from("A1"), merge_from("B2"),
                 amvp_uni(1, 2), merge_from("B1"), merge_from("A1"), intra,
                 merge_from("H3"), amvp_uni(0, 1), merge_from("A0"), merge_from("B1")]
        tiles = small_tiles(rng, x0, 0, 16) + small_tiles(rng, x0 + 16, 0, 16)
        cus = [(x, y, w, h, chooser) for (x, y, w, h), chooser in zip(tiles, small)]
        layout = [(0, 16, 16, 16, intra),
                  (16, 16, 16, 8, merge_from("B1")),
                  (16, 24, 16, 8, amvp_uni(1, 0)),
                  (32, 0, 32, 16, amvp_bi(0, 2)),
                  (32, 16, 32, 16, merge_from("B2")),
                  (0, 32, 8, 32, merge_from("H1")),
                  (8, 32, 16, 32, amvp_uni(0, 2)),
                  (24, 32, 8, 32, merge_from("B0")),
                  (32, 32, 32, 32, merge_from("H3")),
                  # the right-edge CU reaches the picture bottom and so never reads the window of CTU 1
                  (64, 0, 16, 64, amvp_uni(1, 3)),
                  (80, 0, 32, 64, amvp_bi(1, 4)),
                  (112, 0, 16, 64, merge_from("A1"))]
    else:
        cus = []
        layout = [(0, 0, 16, 16, merge_from("A1")),
                  (16, 0, 8, 16, amvp_uni(0, 1)),
                  (24, 0, 8, 16, merge_from("A1")),
                  (0, 16, 16, 16, intra),
                  (16, 16, 16, 16, merge_from("B2")),
                  (32, 0, 32, 32, merge_from("Col")),
                  (0, 32, 32, 32, amvp_bi(2, 1)),
                  (32, 32, 32, 16, merge_from("B1")),
                  (32, 48, 32, 16, amvp_uni(1, 3)),
                  (64, 0, 64, 32, merge_from("H3")),
                  (64, 32, 64, 32, amvp_bi(0, 3))]
    cus += [(x0 + dx, dy, w, h, chooser) for dx, dy, w, h, chooser in layout]
    return cus


def case_latency(contexts, seed):
    case = Case("latency", contexts, seed)
    rng = case.rng
    lists = ([(4, 0), (0, 0)], [(16, 0), (12, 0)])
    col_lists = ([(8, 0), (0, 0)], [(24, 0), (32, 0)])
    config = make_slice(8, 256, 64, lists, col=(1, 0))
    config.col_base = case.fields.take(config)
    config.cur_base = case.fields.take(config)
    synthetic_field(case.init, [make_slice(16, 256, 64, col_lists)], config.col_base, rng, 1.0)

    # the second picture repeats the CTUs of the first, and its row 0 waits on the first picture
    again = make_slice(10, 256, 64, lists, col=(1, 0))
    again.col_base = config.col_base
    again.cur_base = case.fields.take(again)

    layouts = {}

    def plan_repeated(builder, row, col, config):
        if (row, col) not in layouts:
            layouts[row, col] = plan_latency(builder, row, col, config)
        return layouts[row, col]

    mix = {"merge": 4, "intra": 1, "uni": 3, "bi": 2}
    builder = StreamBuilder(contexts, copy_memory(case.init), rng, mix)
    builder.broadcast(config)
    builder.picture([config], plan_repeated)
    case.repeat_items = len(builder.records[0])
    builder.picture([again], plan_repeated)

    # one CU a beat, because the bench sends the next CU only once the previous one has left
    case.run_phase(builder, single=True)
    return case


def scaling_record(rng, config):
    # mostly bi, with vectors at the 18-bit limits in a fifth of the lists
    if rng.random() < 0.1:
        return make_record(0)
    inter_dir = rng.choice((1, 2, 3, 3))
    mv = []
    for _ in range(2):
        if rng.random() < 0.2:
            mv.append((131071 - rng.randint(0, 60), -131072 + rng.randint(0, 60)))
        else:
            mv.append((rng.randint(-3000, 3000), rng.randint(-3000, 3000)))
    ref = [rng.randrange(config.num_ref[lst]) for lst in range(2)]
    return make_record(inter_dir, mv[0], ref[0], mv[1], ref[1])


def scaling_field(memory, config, base, poc, rng):
    """A collocated field whose slots, one slice each, together refer at every POC distance from
    -128 to 127 and at distances beyond the 8-bit clip, some of them long-term."""
    slots = config.width_ctus * config.height_ctus
    distances = [d for d in range(-128, 128) if d]
    distances += [rng.choice((-1, 1)) * rng.randint(129, 400)
                  for _ in range(2 * LIST_ENTRIES * slots - len(distances))]
    rng.shuffle(distances)
    for addr in range(slots):
        row, col = divmod(addr, config.width_ctus)
        picked = distances[2 * LIST_ENTRIES * addr:2 * LIST_ENTRIES * (addr + 1)]
        lists = [[(poc - d, int(rng.random() < 0.15)) for d in picked[LIST_ENTRIES * lst:][:LIST_ENTRIES]]
                 for lst in range(2)]
        owner = make_slice(poc, config.pic_width, config.pic_height, lists, addr)
        records = [scaling_record(rng, owner).motion() for _ in range(256)]
        start = slot_address(base, config, row, col) // WORD_BYTES
        for offset, word in enumerate(pack_slot(owner.header_table(), records)):
            memory.write(start + offset, word)


def references(poc, distances, long_term=()):
    return [(poc - d, int(index in long_term)) for index, d in enumerate(distances)]


SCALING_WEIGHTS = {128: 0.02, 64: 0.05, 32: 0.3, 16: 1.0, 8: 2.0}


def case_scaling(contexts, seed):
    case = Case("scaling", contexts, seed)
    rng = case.rng
    width, height = 512, 384
    mix = {"merge": 5, "intra": 1, "uni": 3, "bi": 2}

    # random access slice on full lists, L1 holding the pictures of L0 in reverse order
    ra = [3, 1, 7, 16, 40, 90, 127, 200, -2, -9, -33, -70, -128, -300, 5]
    # low-delay slice with a shorter L0; the unused entries point ahead of the picture
    low_delay = ([1, 2, 4], [1, 2, 4, 8, 16])
    # P slice with a long-term reference at index 0
    single = [24, 64, 100, 128, 6, 11, 19, 35, 50, 77, 99, 113, 2, 150, 9]
    # long distances on index 0 of both lists, so the scale factor clips
    far = ([100, -120, 127, 300, -300, 64, -64, 17], [-100, 120, 33, -7, 2])

    # each picture has a collocated field of its own, so every distance is met in three slots
    pictures = []
    for number in range(3):
        poc = 46797 + 16 * number
        slices = [
            make_slice(poc, width, height, (references(poc, ra, (12,)), references(poc, ra[::-1], (2,))),
                       0, col=(1, 2)),
            make_slice(poc, width, height, (references(poc, low_delay[0]), references(poc, low_delay[1])),
                       4, max_merge=5, col=(0, 1), filler=poc + 8),
            make_slice(poc, width, height, (references(poc, single, (0,)), []), 6, max_merge=4, col=(0, 3)),
            make_slice(poc, width, height, (references(poc, far[0]), references(poc, far[1])), 8, col=(0, 0)),
        ]
        col_base = case.fields.take(slices[0])
        cur_base = case.fields.take(slices[0])
        scaling_field(case.init, slices[0], col_base, poc - 5, rng)
        for config in slices:
            config.col_base = col_base
            config.cur_base = cur_base
        pictures.append(slices)

    builder = StreamBuilder(contexts, copy_memory(case.init), rng, mix)
    builder.broadcast(pictures[0][0])
    for slices in pictures:
        builder.picture(slices, plan_random(SCALING_WEIGHTS))
    case.run_phase(builder)
    return case


ECO_WEIGHTS = {128: 0.1, 64: 0.4, 32: 1.0, 16: 1.5, 8: 2.0}


def eco_chooser(builder, x, y, width, height, config, rng):
    # half of the merge CUs take a history candidate, so the table's contents show at the output
    syntax = random_syntax(rng, config, width, height, builder.mix)
    if syntax["kind"] == KIND_MERGE and rng.random() < 0.5:
        _, sources = builder.decoder.merge_list(x, y, width, height)
        history = [index for index, name in enumerate(sources) if name.startswith("H")]
        if history:
            syntax["merge_idx"] = rng.choice(history)
    return syntax


def amvp_from(source):
    """AMVP uni syntax whose predictor comes from spatial candidate A or B."""
    def choose(builder, x, y, width, height, config, rng):
        options = [(lst, ref_idx, amvr) for lst in range(2 if config.b_slice else 1)
                   for ref_idx in range(config.num_ref[lst]) for amvr in range(4)]
        rng.shuffle(options)
        for lst, ref_idx, amvr in options:
            _, sources = builder.decoder.amvp_list(x, y, width, height, lst, ref_idx, AMVR_SHIFT[amvr])
            if source in sources:
                break
        else:
            builder.misses.append(("AMVP " + source, x, y, width, height))
            return random_syntax(rng, config, width, height, builder.mix)
        ref = [0, 0]
        mvp = [0, 0]
        mvd = [(0, 0), (0, 0)]
        ref[lst] = ref_idx
        mvp[lst] = sources.index(source)
        mvd[lst] = random_mvd(rng)
        return {"kind": KIND_AMVP_UNI, "pred_list": lst, "ref": tuple(ref), "mvp": tuple(mvp),
                "mvd": tuple(mvd), "amvr": amvr}
    return choose


def random_block(builder, x, y, size, config):
    out = []
    partition(builder.rng, x, y, size, size, config.pic_width, config.pic_height, True, ECO_WEIGHTS, out)
    return [(bx, by, w, h, eco_chooser) for bx, by, w, h in out]


def plan_levels(builder, row, col, config):
    x0 = col * CTU_SIZE
    y0 = row * CTU_SIZE
    level = config.merge_level
    directed = (row, col) == (1, 1) and level == 3 or (row, col) == (1, 3) and level == 4
    if not directed:
        return random_block(builder, x0, y0, CTU_SIZE, config)
    cus = []
    if level == 3:
        # 32x32 regions: the first three CUs of the region neither see each other as merge
        # candidates nor enter the history table; the fourth ends the region and does
        layout = [(0, 0, 16, 16, amvp_to(((40, -24), None), ref=(0, 0))),
                  (16, 0, 16, 16, amvp_to(((-12, 56), None), ref=(1, 0))),
                  (0, 16, 16, 16, merge_from("H1")),
                  (16, 16, 16, 16, amvp_to(((100, 8), (8, -4)), ref=(0, 1), bcw=1)),
                  (32, 0, 16, 16, merge_from("H1")),
                  (48, 0, 16, 16, eco_chooser),
                  (32, 16, 16, 16, merge_from("A1")),
                  (48, 16, 16, 16, merge_from("H2"))]
    else:
        # 64x64 regions: AMVP CUs keep A1 and B1 of their own region
        layout = [(0, 0, 8, 8, amvp_to(((64, -32), None), ref=(0, 0))),
                  (8, 0, 8, 8, eco_chooser),
                  (0, 8, 8, 8, amvp_to(((-20, 44), None), ref=(0, 0))),
                  (8, 8, 8, 8, amvp_from("A")),
                  (16, 0, 16, 16, amvp_to(((36, 12), None), ref=(0, 0))),
                  (0, 16, 16, 16, merge_from("H1")),
                  (16, 16, 16, 16, amvp_from("B"))]
    cus += [(x0 + dx, y0 + dy, w, h, chooser) for dx, dy, w, h, chooser in layout]
    quarters = ((0, 32), (32, 32)) if level == 3 else ((32, 0), (0, 32), (32, 32))
    for dx, dy in quarters:
        cus += random_block(builder, x0 + dx, y0 + dy, 32, config)
    for dx, dy in ((64, 0), (0, 64), (64, 64)):
        cus += random_block(builder, x0 + dx, y0 + dy, 64, config)
    if sum(w * h for _, _, w, h, _ in cus) != CTU_SIZE * CTU_SIZE:
        raise RuntimeError("the directed CTU at row %d, column %d is not tiled" % (row, col))
    return cus


def case_eco_levels(contexts, seed):
    case = Case("eco_levels", contexts, seed, merge_regions=True)
    rng = case.rng
    lists = ([(4, 0), (0, 0)], [(16, 0), (12, 0)])
    col_lists = ([(8, 0), (0, 0)], [(24, 0), (32, 0)])
    mix = {"merge": 6, "intra": 1, "uni": 3, "bi": 2}

    # every level from 4x4 to the CTU, and the reserved 7, in slices of 4 x 2 CTU pictures
    pictures = []
    for poc, levels in ((8, ((0, 0), (1, 1), (2, 2), (4, 3), (6, 4))), (12, ((0, 5), (3, 7), (5, 2)))):
        slices = [make_slice(poc, 512, 256, lists, first, col=(1, 0), merge_level=level,
                             max_merge=4 if level == 2 and poc == 12 else 6)
                  for first, level in levels]
        col_base = case.fields.take(slices[0])
        cur_base = case.fields.take(slices[0])
        synthetic_field(case.init, [make_slice(16, 512, 256, col_lists)], col_base, rng)
        for config in slices:
            config.col_base = col_base
            config.cur_base = cur_base
        pictures.append(slices)

    builder = StreamBuilder(contexts, copy_memory(case.init), rng, mix, merge_regions=True)
    builder.broadcast(pictures[0][0])
    for slices in pictures:
        builder.picture(slices, plan_levels)
    case.run_phase(builder)
    return case


def amvp_near_limit(builder, x, y, width, height, config, rng):
    """AMVP uni syntax on L0 whose vector lands near +2^17 or -2^17 in each component, so that the
    next CUs' predictors round across the limit."""
    if rng.random() < 0.15:
        return {"kind": KIND_MERGE, "merge_idx": rng.randrange(config.max_merge)}
    # quarter precision stores the vectors, and integer and four-sample precision round them as
    # predictors. where A and B differ by 2^18 after rounding, the CU takes B
    amvr = rng.choice((0, 0, 1, 2))
    mvp = rng.randrange(2)
    for option in (1, 2, 3):
        predictors, sources = builder.decoder.amvp_list(x, y, width, height, 0, 0, AMVR_SHIFT[option])
        if sources[:2] == ["A", "B"] and all(unsigned(predictors[0][c] - predictors[1][c], 18) == 0
                                             for c in range(2)):
            amvr = option
            mvp = 1
            break
    shift = AMVR_SHIFT[amvr]
    predictors, _ = builder.decoder.amvp_list(x, y, width, height, 0, 0, shift)
    targets = (rng.choice((0, 0, 16, -16, 400)), rng.choice((131068, 131064, -131072, -131068)))
    if rng.random() < 0.5:
        targets = targets[::-1]
    mvd = []
    for c in range(2):
        step = signed(unsigned(targets[c] - predictors[mvp][c], 18), 18) >> shift
        mvd.append(clip3(-32768, 32767, step))
    return {"kind": KIND_AMVP_UNI, "pred_list": 0, "ref": (0, 0), "mvp": (mvp, 0),
            "mvd": (tuple(mvd), (0, 0)), "amvr": amvr}


def amvp_syntax(amvr, mvp, mvd):
    return fixed({"kind": KIND_AMVP_UNI, "pred_list": 0, "ref": (0, 0), "mvp": (mvp, 0),
                  "mvd": (mvd, (0, 0)), "amvr": amvr})


def plan_rounding(builder, row, col, config):
    # the last CU keeps B1, (0,131068) rounded to (0,131072), beside A1 at (0,-131072)
    return [(0, 0, 64, 64, amvp_syntax(0, 0, (100, 100))),
            (64, 0, 64, 64, amvp_syntax(0, 0, (-100, 32667))),
            (0, 64, 64, 64, amvp_syntax(0, 0, (0, 1))),
            (64, 64, 64, 64, amvp_syntax(1, 1, (0, 0)))]


ROUNDING_WEIGHTS = {128: 0.0, 64: 0.3, 32: 1.0, 16: 1.5, 8: 1.5}


def plan_near_limit(builder, row, col, config):
    cus = []
    partition(builder.rng, col * CTU_SIZE, row * CTU_SIZE, CTU_SIZE, CTU_SIZE, config.pic_width,
              config.pic_height, True, ROUNDING_WEIGHTS, cus)
    return [(x, y, w, h, amvp_near_limit) for x, y, w, h in cus]


def case_amvp_round(contexts, seed):
    case = Case("amvp_round", contexts, seed)
    rng = case.rng
    lists = ([(4, 0)], [])
    mix = {"merge": 1, "intra": 0, "uni": 1, "bi": 0}

    # one P slice, temporal candidates off, merge level 0
    directed = make_slice(8, 128, 128, lists, tmvp=0)
    directed.col_base = case.fields.take(directed)
    directed.cur_base = case.fields.take(directed)
    synthetic_field(case.init, [make_slice(4, 128, 128, ([(0, 0)], []))], directed.col_base, rng)

    # then random AMVP CUs whose neighbours lie near the limits
    near = make_slice(12, 256, 256, ([(8, 0)], []), tmvp=0)
    near.col_base = directed.col_base
    near.cur_base = case.fields.take(near)

    builder = StreamBuilder(contexts, copy_memory(case.init), rng, mix)
    builder.broadcast(directed)
    builder.picture([directed], plan_rounding)
    last = builder.records[0][3]
    if last.mv[0] != (0, -131072):
        raise RuntimeError("the model gives %s for the last CU of the rounding case" % (last.mv[0],))
    builder.picture([near], plan_near_limit)
    case.run_phase(builder)
    return case


# 64x64 and larger, in decoding order
LARGE_LAYOUTS = (
    ((0, 0, 128, 128),),
    ((0, 0, 128, 64), (0, 64, 128, 64)),
    ((0, 0, 64, 128), (64, 0, 64, 128)),
    ((0, 0, 64, 64), (64, 0, 64, 64), (0, 64, 64, 64), (64, 64, 64, 64)),
    ((0, 0, 64, 128), (64, 0, 64, 64), (64, 64, 64, 64)),
    ((0, 0, 128, 64), (0, 64, 64, 64), (64, 64, 64, 64)),
)


def large_chooser(builder, x, y, width, height, config, rng):
    draw = rng.random()
    if draw < 0.4:
        return merge_from("Col")(builder, x, y, width, height, config, rng)
    if draw < 0.7:
        return amvp_temporal(builder, x, y, width, height, config, rng)
    return random_syntax(rng, config, width, height, {"merge": 1, "intra": 0, "uni": 1, "bi": 2})


def plan_large(builder, row, col, config):
    x0 = col * CTU_SIZE
    y0 = row * CTU_SIZE
    layout = builder.rng.choice(LARGE_LAYOUTS)
    return [(x0 + dx, y0 + dy, w, h, large_chooser) for dx, dy, w, h in layout
            if y0 + dy < config.pic_height]


def case_col_chain(contexts, seed):
    case = Case("col_chain", contexts, seed)
    rng = case.rng
    mix = {"merge": 1, "intra": 0, "uni": 1, "bi": 1}

    # two chains, of 128x128 and of 128x256 pictures, in which each picture's collocated field is
    # the previous picture's own. the first of a chain reads a field decoded before the case
    pictures = []
    poc = 100
    for height, count in ((128, 12), (256, 10)):
        col_base = case.fields.take(make_slice(poc, 128, height, ([], [])))
        prior = make_slice(poc - 4, 128, height, ([(poc - 8, 0)], [(poc - 12, 0)]))
        synthetic_field(case.init, [prior], col_base, rng, 1.0)
        for _ in range(count):
            lists = ([(poc - 4, 0), (poc - 8, 0)], [(poc - 4, 0), (poc - 12, 0)])
            config = make_slice(poc, 128, height, lists, col=(0, 0))
            config.col_base = col_base
            config.cur_base = case.fields.take(config)
            col_base = config.cur_base
            pictures.append(config)
            poc += 4

    builder = StreamBuilder(contexts, copy_memory(case.init), rng, mix)
    builder.broadcast(pictures[0])
    for config in pictures:
        builder.picture([config], plan_large)
    case.run_phase(builder)
    return case


# cases of two to four contexts, which make cases leaves out

def needs_four_contexts(name, contexts):
    if contexts != 4:
        raise ValueError("the %s case is made for four contexts, not %d" % (name, contexts))


def amvp_chooser(builder, x, y, width, height, config, rng):
    return random_syntax(rng, config, width, height, {"merge": 0, "intra": 0, "uni": 1, "bi": 1})


def plan_whole_ctus(builder, row, col, config):
    # every CU has motion of its own, and the last row of a picture of several rows takes B2,
    # whose line-buffer entry row 0 of the next picture rewrites
    chooser = amvp_chooser
    if config.height_ctus > 1 and row == config.height_ctus - 1 and col > 0:
        chooser = merge_from("B2")
    return [(col * CTU_SIZE, row * CTU_SIZE, CTU_SIZE, CTU_SIZE, chooser)]


def case_interlock_early(contexts, seed):
    needs_four_contexts("interlock_early", contexts)
    case = Case("interlock_early", contexts, seed)
    rng = case.rng
    mix = {"merge": 0, "intra": 0, "uni": 1, "bi": 1}
    first = make_slice(8, 384, 512, ([(4, 0), (0, 0)], [(16, 0), (12, 0)]), tmvp=0)
    second = make_slice(10, 384, 128, ([(8, 0), (4, 0)], [(16, 0), (12, 0)]), tmvp=0)
    for config in (first, second):
        config.cur_base = case.fields.take(config)

    builder = StreamBuilder(contexts, copy_memory(case.init), rng, mix)
    builder.broadcast(first)
    builder.picture([first], plan_whole_ctus)
    builder.picture([second], plan_whole_ctus)
    case.run_phase(builder)
    return case


LARGE_WEIGHTS = {128: 2.0, 64: 1.0, 32: 0.2, 16: 0.05, 8: 0.02}


def plan_large_then_small(builder, row, col, config):
    if row == 3 and col >= 1:
        return plan_small(builder, row, col, config)
    cus = []
    partition(builder.rng, col * CTU_SIZE, row * CTU_SIZE, CTU_SIZE, CTU_SIZE, config.pic_width,
              config.pic_height, True, LARGE_WEIGHTS, cus)
    return [(x, y, w, h, inter_chooser) for x, y, w, h in cus]


def case_interlock_stop(contexts, seed):
    needs_four_contexts("interlock_stop", contexts)
    case = Case("interlock_stop", contexts, seed)
    rng = case.rng
    mix = {"merge": 5, "intra": 2, "uni": 3, "bi": 0}
    lists = ([(4, 0), (0, 0)], [(16, 0), (12, 0)])
    pictures = [make_slice(8, 384, 512, lists, tmvp=0), make_slice(10, 128, 128, lists, tmvp=0),
                make_slice(12, 128, 384, lists, tmvp=0)]
    for config in pictures:
        config.cur_base = case.fields.take(config)

    builder = StreamBuilder(contexts, copy_memory(case.init), rng, mix)
    builder.broadcast(pictures[0])
    for config in pictures:
        builder.picture([config], plan_large_then_small)

    # no later row waits on the first picture's last CTU, so half of it may follow the third
    # picture (ordering rule 3)
    case.run_phase(builder, held=(0, 3, 2), held_items=256)
    return case


RATE_COLUMNS = {4: 40, 2: 12}


def case_rate(contexts, seed):
    case = Case("rate", contexts, seed)
    rng = case.rng
    columns = RATE_COLUMNS.get(contexts, 12)
    # one row for each context. The temporal MVP is off, because a collocated field of 40 x 4 CTUs
    # beside the current one would not fit the memory window, and 8x4 and 4x8 CUs have no temporal
    # candidate anyway
    lists = ([(4, 0), (0, 0)], [(16, 0), (12, 0)])
    config = make_slice(8, columns * CTU_SIZE, contexts * CTU_SIZE, lists, tmvp=0)
    config.cur_base = case.fields.take(config)
    mix = {"merge": 5, "intra": 2, "uni": 3, "bi": 0}
    builder = StreamBuilder(contexts, copy_memory(case.init), rng, mix)
    builder.broadcast(config)
    builder.picture([config], plan_small)
    case.run_phase(builder)
    return case


def copy_memory(memory):
    duplicate = Memory()
    duplicate.words = dict(memory.words)
    return duplicate


# output

def hex_lines(words):
    return ["%032x" % word for word in words]


def image_lines(words):
    lines = [STAMP]
    expected = None
    for address in sorted(words):
        if address != expected:
            lines.append("@%04x" % address)
        lines.append("%032x" % words[address])
        expected = address + 1
    return lines


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def finish(case, folder):
    contexts = case.contexts
    os.makedirs(folder, exist_ok=True)
    init = case.init

    # every slot the case writes starts with junk, so a missing write shows
    written = [entry for builder, _ in case.phases for entry in builder.ctus]
    junk = random.Random(len(written))
    for config, row, col in written:
        start = slot_address(config.cur_base, config, row, col) // WORD_BYTES
        for offset in range(SLOT_WORDS):
            init.words.setdefault(start + offset, junk.getrandbits(128))

    all_beats = []
    phase_items = []
    expected = copy_memory(init)
    items = [[] for _ in range(contexts)]
    if case.continuous_split is not None:
        # one stream, so phase 2 continues the decoding state of phase 1
        builder, all_beats = case.phases[0]
        records, items = decode_stream(all_beats, expected, contexts, case.merge_regions)
        check_records(builder, records)
        phase_split = case.continuous_split
        phase_items = [0] * contexts
        for item in split_beats(all_beats[:phase_split]):
            if item[0] == "cu":
                phase_items[item[2]] += 1
        checked_slots = [entry for entry in builder.ctus if entry[0].cur_base in case.checked_bases]
    else:
        for number, (builder, beats) in enumerate(case.phases):
            memory = expected if number == len(case.phases) - 1 else copy_memory(init)
            records, decoded = decode_stream(beats, memory, contexts, case.merge_regions)
            check_records(builder, records)
            if number == 0:
                phase_items = [len(context_items) for context_items in decoded]
                phase_split = len(beats)
            for k in range(contexts):
                items[k] += decoded[k]
            all_beats += beats
        checked_slots = case.phases[-1][0].ctus

    mask = {}
    for config, row, col in checked_slots:
        start = slot_address(config.cur_base, config, row, col) // WORD_BYTES
        for offset, word in enumerate(slot_masks(config, row, col)):
            if word:
                mask[start + offset] = word
    assert max(list(init.words) + [0]) < WINDOW_WORDS

    write_lines(os.path.join(folder, "cu.hex"), [STAMP] + hex_lines(all_beats))
    for k in range(contexts):
        write_lines(os.path.join(folder, "out%d.hex" % k),
                    [STAMP] + hex_lines(items[k]))
    for k in range(contexts, 4):
        stale = os.path.join(folder, "out%d.hex" % k)
        if os.path.exists(stale):
            os.remove(stale)
    write_lines(os.path.join(folder, "mem_init.hex"), image_lines(init.words))
    write_lines(os.path.join(folder, "mem_expect.hex"),
                image_lines({address: expected.read(address) for address in mask}))
    write_lines(os.path.join(folder, "mem_mask.hex"), image_lines(mask))

    lines = ["contexts %d" % contexts, "beats %d" % len(all_beats), "phase2_beat %d" % phase_split]
    lines += ["items%d %d" % (k, len(items[k])) for k in range(contexts)]
    lines += ["phase1_items%d %d" % (k, phase_items[k]) for k in range(contexts)]
    pictures = [config for builder, _ in case.phases for config in builder.pictures]
    lines.append("pictures %d" % len(pictures))
    for number, config in enumerate(pictures):
        lines.append("width%d %d" % (number, config.pic_width))
        lines.append("height%d %d" % (number, config.pic_height))
    lines += ["window_base 0", "window_words %d" % WINDOW_WORDS]
    if case.repeat_items is not None:
        lines.append("repeat_items %d" % case.repeat_items)
    write_lines(os.path.join(folder, "case.txt"), lines)

    misses = [miss for builder, _ in case.phases for miss in builder.misses]
    return len(all_beats), [len(context_items) for context_items in items], misses


def check_records(builder, records):
    for k, context_records in enumerate(records):
        expected = builder.records[k]
        if context_records[:len(expected)] != expected:
            raise RuntimeError("stream decode differs from generation in context %d" % k)


CASES = {
    "workload": (case_workload, 11),
    "mixed": (case_mixed, 12),
    "directed": (case_directed, 13),
    "reset_core": (lambda contexts, seed: reset_case("reset_core", contexts, seed, False), 14),
    "reset_axi": (lambda contexts, seed: reset_case("reset_axi", contexts, seed, True), 15),
    "resets": (lambda contexts, seed: reset_case("resets", contexts, seed, False), 16),
    "latency": (case_latency, 17),
    "scaling": (case_scaling, 18),
    "eco_levels": (case_eco_levels, 19),
    "amvp_round": (case_amvp_round, 20),
    "col_chain": (case_col_chain, 21),
}

CONTEXT_CASES = {
    "interlock_early": (case_interlock_early, 21),
    "interlock_stop": (case_interlock_stop, 22),
    "rate": (case_rate, 23),
    "rate_seed13": (case_rate, 13),
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases from the reference model.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--contexts", type=int, default=4)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    known = {**CASES, **CONTEXT_CASES}
    for name in args.cases:
        if name not in known:
            parser.error("no case %s (cases: %s)" % (name, ", ".join(known)))
        make, seed = known[name]
        case = make(args.contexts, seed)
        beats, counts, misses = finish(case, os.path.join(args.out, name))
        print("%-10s beats %6d  items %s  random instead of directed %d" % (
            name, beats, " ".join(str(c) for c in counts), len(misses)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
