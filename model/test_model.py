#!/usr/bin/env python3
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from orford_model import (  # noqa: E402
    KIND_AMVP_BI, KIND_AMVP_UNI, KIND_MERGE, CodingUnit, Memory, MotionDecoder, Picture,
    SliceConfig, add_mvd, apply_config, average_mv, config_beats, decode_cu, encode_cu,
    compress_mv, make_record, pack_slot, round_mv, scale_mv, unpack_record, unpack_slot,
    zscan_index)


def slice_config(num_ref=(2, 2), max_merge=6):
    config = SliceConfig()
    config.poc = 8
    config.width8 = 32
    config.height8 = 32
    config.num_ref = list(num_ref)
    config.max_merge = max_merge
    config.entries = [[(4, 0), (0, 0)] + [(8, 0)] * 13, [(16, 0), (12, 0)] + [(8, 0)] * 13]
    return config


def decoder_with(config):
    decoder = MotionDecoder(Memory())
    picture = Picture(config)
    decoder.start_ctu(picture, config, 0)
    return decoder, picture


class Scaling(unittest.TestCase):
    def test_td_16_tb_8(self):
        # tx = 16392 / 16 = 1024, factor = (8192 + 32) >> 6 = 128
        self.assertEqual(scale_mv((100, -100), 8, 16), (50, -50))
        self.assertEqual(scale_mv((3, 1), 8, 16), (1, 0))

    def test_negative_td(self):
        # tx = -1024 (truncated toward zero), factor = -8160 >> 6 = -128
        self.assertEqual(scale_mv((100, -7), 8, -16), (-50, 3))

    def test_odd_td(self):
        # tx = 16385 / 3 = 5461, factor = (-27305 + 32) >> 6 = -427
        self.assertEqual(scale_mv((1000, 0), -5, 3), (-1668, 0))

    def test_clips(self):
        # factor clips at 4095, the product at 2^17 - 1
        self.assertEqual(scale_mv((131071, -131072), 127, 1), (131071, -131072))


class Compression(unittest.TestCase):
    def test_small_vectors_pass(self):
        self.assertEqual(compress_mv((31, -32)), (31, -32))

    def test_six_significant_bits(self):
        self.assertEqual(compress_mv((100, 101)), (100, 102))
        # the rounding offset is added before the mask, so ties go upward
        self.assertEqual(compress_mv((1000, -1000)), (1008, -992))
        self.assertEqual(compress_mv((-131072, 131071)), (-131072, 131072))


class Rounding(unittest.TestCase):
    def test_pairwise_negative_sums(self):
        self.assertEqual(average_mv((-1, 0), (-2, -1)), (-1, 0))
        self.assertEqual(average_mv((-2, 2), (-2, 3)), (-2, 2))
        self.assertEqual(average_mv((1, 0), (2, 1)), (1, 0))

    def test_amvr(self):
        self.assertEqual(round_mv((24, 8), 4), (16, 0))
        self.assertEqual(round_mv((-8, -9), 4), (0, -16))
        self.assertEqual(round_mv((25, 7), 4), (32, 0))
        self.assertEqual(round_mv((6, -6), 2), (4, -4))
        self.assertEqual(round_mv((12, 13), 3), (8, 16))
        self.assertEqual(round_mv((100, -100), 6), (128, -128))

    def test_mvd_wraps(self):
        self.assertEqual(add_mvd(131068, 1, 2), -131072)
        self.assertEqual(add_mvd(-131072, -1, 4), 131056)


class Pruning(unittest.TestCase):
    def test_bcw_is_ignored(self):
        config = slice_config()
        decoder, picture = decoder_with(config)
        same = dict(mv0=(40, -24), ref0=0, mv1=(-12, 56), ref1=1)
        other = make_record(1, (100, 8), 1)
        # CU at (16,16) size 16x16: B1 (31,15), A1 (15,31), B0 (32,15)
        picture.write(16, 0, 16, 16, make_record(3, bcw=1, **same))
        picture.write(0, 16, 16, 16, make_record(3, bcw=2, hpel=1, **same))
        picture.write(32, 0, 16, 16, other)
        candidates, sources = decoder.merge_list(16, 16, 16, 16)
        self.assertEqual(sources[:2], ["B1", "B0"])
        self.assertEqual(candidates[0].bcw, 1)
        self.assertEqual(candidates[1], other)

    def test_history_replaces_identical(self):
        config = slice_config()
        decoder, _ = decoder_with(config)
        first = make_record(3, (4, 4), 0, (8, 8), 0, bcw=1)
        decoder.update_history(first)
        decoder.update_history(make_record(1, (20, 0), 1))
        second = make_record(3, (4, 4), 0, (8, 8), 0, bcw=3)
        decoder.update_history(second)
        self.assertEqual(len(decoder.history), 2)
        self.assertEqual(decoder.history[-1].bcw, 3)

    def test_history_keeps_five(self):
        config = slice_config()
        decoder, _ = decoder_with(config)
        for value in range(7):
            decoder.update_history(make_record(1, (value, 0), 0))
        self.assertEqual([entry.mv[0][0] for entry in decoder.history], [2, 3, 4, 5, 6])

    def test_zero_candidates(self):
        config = slice_config(num_ref=(2, 3), max_merge=4)
        decoder, _ = decoder_with(config)
        candidates, _ = decoder.merge_list(0, 0, 16, 16)
        self.assertEqual([c.ref for c in candidates], [(0, 0), (1, 1), (0, 0), (0, 0)])
        self.assertTrue(all(c.inter_dir == 3 for c in candidates))

    def test_small_cu_takes_list_0(self):
        config = slice_config()
        decoder, picture = decoder_with(config)
        picture.write(0, 0, 8, 8, make_record(3, (4, 4), 1, (8, 8), 0, bcw=2))
        cu = CodingUnit(0, 1, 2, 0, 3, 2, KIND_MERGE, merge_idx=0)
        record = decoder.decode(cu, 0, 0)
        self.assertEqual(record, make_record(1, (4, 4), 1))


def with_collocated(config, records, table=None):
    """Decoder whose collocated CTU 0 holds the given records, keyed by 8x8 unit (x8, y8)."""
    memory = Memory()
    config.col_base = 0x10000
    config.tmvp = 1
    slot = [0] * 256
    for (x8, y8), record in records.items():
        slot[zscan_index(x8, y8)] = record.motion()
    table = table or [(0, 8)] * 32
    for offset, word in enumerate(pack_slot(table, slot)):
        memory.write(config.col_base // 16 + offset, word)
    decoder = MotionDecoder(memory)
    picture = Picture(config)
    decoder.start_ctu(picture, config, 0)
    return decoder, picture


class Temporal(unittest.TestCase):
    def test_bottom_right_then_centre(self):
        config = slice_config()
        decoder, _ = with_collocated(config, {(4, 4): make_record(1, (32, 0), 0),
                                              (2, 2): make_record(1, (64, 0), 0)})
        # diff of L0 index 0 is 4 and the header gives 8, so the vector halves
        self.assertEqual(decoder.temporal(0, 0, 32, 32, 0, 0), (16, 0))
        decoder, _ = with_collocated(config, {(2, 2): make_record(1, (64, 0), 0)})
        self.assertEqual(decoder.temporal(0, 0, 32, 32, 0, 0), (32, 0))

    def test_bottom_right_stays_in_the_ctu_row(self):
        config = slice_config()
        decoder, _ = with_collocated(config, {(8, 15): make_record(1, (64, 0), 0)})
        # bottom-right (64,128) is in the next CTU row, the centre (32,96) holds nothing
        self.assertIsNone(decoder.temporal(0, 64, 64, 64, 0, 0))

    def test_small_cu_has_none(self):
        config = slice_config()
        decoder, _ = with_collocated(config, {(1, 1): make_record(1, (64, 0), 0)})
        self.assertIsNone(decoder.temporal(0, 0, 8, 4, 0, 0))
        self.assertEqual(decoder.temporal(0, 0, 8, 8, 0, 0), (32, 0))

    def test_list_of_a_bi_collocated_block(self):
        config = slice_config()
        bi = make_record(3, (64, 0), 0, (0, 64), 0)
        decoder, _ = with_collocated(config, {(1, 1): bi})
        # a reference after the current picture: list N = collocated_from_l0 (here 1, so L1)
        config.col_from_l0 = 1
        self.assertEqual(decoder.temporal(0, 0, 8, 8, 0, 0), (0, 32))
        config.col_from_l0 = 0
        self.assertEqual(decoder.temporal(0, 0, 8, 8, 0, 0), (32, 0))
        # no reference after the current picture: list X
        config.num_ref = [2, 0]
        config.col_from_l0 = 1
        self.assertEqual(decoder.temporal(0, 0, 8, 8, 0, 0), (32, 0))

    def test_long_term(self):
        config = slice_config()
        table = [(0, 8)] * 32
        table[0] = (1, 8)
        decoder, _ = with_collocated(config, {(1, 1): make_record(1, (64, 0), 0)}, table)
        self.assertIsNone(decoder.temporal(0, 0, 8, 8, 0, 0))
        config.entries[0][0] = (config.entries[0][0][0], 1)
        self.assertEqual(decoder.temporal(0, 0, 8, 8, 0, 0), (64, 0))


class Predictors(unittest.TestCase):
    def test_amvp_history_runs_from_the_oldest(self):
        config = slice_config()
        decoder, _ = decoder_with(config)
        # L1 index 1 is POC 12; the oldest entry matches through L1, the next one through L0
        decoder.update_history(make_record(2, mv1=(40, 0), ref1=1))
        decoder.update_history(make_record(1, (80, 0), 0))
        decoder.update_history(make_record(2, mv1=(120, 0), ref1=1))
        config.entries[0][0] = (12, 0)
        predictors, sources = decoder.amvp_list(0, 0, 16, 16, 1, 1, 2)
        self.assertEqual(predictors, [(40, 0), (80, 0)])
        self.assertEqual(sources, ["H", "H"])

    def test_amvp_drops_b_equal_to_a_after_rounding(self):
        config = slice_config()
        decoder, picture = decoder_with(config)
        picture.write(0, 16, 16, 16, make_record(1, (17, 0), 0))
        picture.write(16, 0, 16, 16, make_record(1, (15, 0), 0))
        # A0 (15,32) undecoded, A1 (15,31), B0 (32,15) undecoded, B1 (31,15)
        predictors, sources = decoder.amvp_list(16, 16, 16, 16, 0, 0, 4)
        self.assertEqual(predictors, [(16, 0), (0, 0)])
        self.assertEqual(sources, ["A", "Zero"])

    def test_amvp_keeps_b_that_rounds_to_the_other_limit(self):
        # (0,131068) rounds to (0,131072) at integer precision, which differs from A's (0,-131072)
        config = slice_config()
        decoder, picture = decoder_with(config)
        picture.write(0, 16, 16, 16, make_record(1, (0, -131072), 0))
        picture.write(16, 0, 16, 16, make_record(1, (0, 131068), 0))
        predictors, sources = decoder.amvp_list(16, 16, 16, 16, 0, 0, 4)
        self.assertEqual(predictors, [(0, -131072), (0, 131072)])
        self.assertEqual(sources, ["A", "B"])
        self.assertEqual(add_mvd(predictors[1][1], 0, 4), -131072)

    def test_merge_history_pruning_covers_two_entries(self):
        config = slice_config()
        decoder, picture = decoder_with(config)
        a1 = make_record(1, (4, 0), 0)
        picture.write(0, 16, 16, 16, a1)
        decoder.update_history(a1)
        decoder.update_history(make_record(1, (8, 0), 0))
        decoder.update_history(make_record(1, (12, 0), 0))
        decoder.update_history(a1)
        decoder.update_history(make_record(1, (16, 0), 0))
        decoder.update_history(make_record(1, (20, 0), 0))
        # newest first: (20,0), (16,0), then a1 in the third place is kept
        _, sources = decoder.merge_list(16, 16, 16, 16)
        self.assertEqual(sources, ["A1", "H1", "H2", "H3", "H4", "Avg"])

    def test_b2_needs_a_free_place(self):
        config = slice_config()
        decoder, picture = decoder_with(config)
        for index, (x, y) in enumerate(((16, 0), (0, 16), (32, 0), (0, 32), (0, 0))):
            picture.write(x, y, 16, 16, make_record(1, (4 * index + 4, 0), 0))
        _, sources = decoder.merge_list(16, 16, 16, 16)
        self.assertEqual(sources[:5], ["B1", "A1", "B0", "A0", "Avg"])

    def test_pairwise_keeps_hpel_only_when_equal(self):
        config = slice_config()
        decoder, picture = decoder_with(config)
        picture.write(16, 0, 16, 16, make_record(1, (-3, 5), 0, hpel=1))
        picture.write(0, 16, 16, 16, make_record(3, (0, 0), 1, (8, 8), 0, bcw=2, hpel=1))
        candidates, sources = decoder.merge_list(16, 16, 16, 16)
        average = candidates[sources.index("Avg")]
        self.assertEqual(average, make_record(3, (-1, 2), 0, (8, 8), 0, hpel=1))
        picture.write(16, 0, 16, 16, make_record(1, (-3, 5), 0, hpel=0))
        candidates, sources = decoder.merge_list(16, 16, 16, 16)
        self.assertEqual(candidates[sources.index("Avg")].hpel, 0)


class MergeRegions(unittest.TestCase):
    def test_neighbours_inside_the_region(self):
        config = slice_config()
        config.merge_level = 2
        decoder, picture = decoder_with(config)
        decoder.merge_regions = True
        picture.write(0, 0, 8, 16, make_record(1, (4, 0), 0))
        # 16x16 regions: A1 of the CU at (8,0) lies in its region, so merge loses it and AMVP not
        _, sources = decoder.merge_list(8, 0, 8, 16)
        self.assertNotIn("A1", sources)
        _, sources = decoder.amvp_list(8, 0, 8, 16, 0, 0, 2)
        self.assertEqual(sources[0], "A")

    def test_history_only_at_the_end_of_a_region(self):
        config = slice_config()
        config.merge_level = 2
        decoder, _ = decoder_with(config)
        decoder.merge_regions = True
        decoder.decode(CodingUnit(0, 1, 0, 0, 3, 4, KIND_AMVP_UNI, mvd=((4, 0), (0, 0))), 0, 0)
        self.assertEqual(decoder.history, [])
        decoder.decode(CodingUnit(0, 0, 2, 0, 3, 4, KIND_AMVP_UNI, mvd=((8, 0), (0, 0))), 0, 0)
        self.assertEqual(len(decoder.history), 1)

    def test_a_cu_across_an_edge_ends_its_region(self):
        config = slice_config()
        config.merge_level = 2
        decoder, _ = decoder_with(config)
        decoder.merge_regions = True
        # the middle part of a ternary split, 8 to 24 in both directions
        self.assertTrue(decoder.ends_merge_region(8, 8, 16, 16))
        self.assertFalse(decoder.ends_merge_region(8, 0, 16, 8))

    def test_level_0_is_the_base_revision(self):
        config = slice_config()
        decoder, picture = decoder_with(config)
        decoder.merge_regions = True
        picture.write(0, 0, 4, 8, make_record(1, (4, 0), 0))
        _, sources = decoder.merge_list(4, 0, 4, 8)
        self.assertIn("A1", sources)
        self.assertTrue(decoder.ends_merge_region(4, 0, 4, 8))

    def test_reserved_levels_act_as_the_ctu(self):
        config = slice_config()
        decoder, picture = decoder_with(config)
        decoder.merge_regions = True
        picture.write(124, 0, 4, 8, make_record(1, (4, 0), 0))
        for level in (5, 6, 7):
            config.merge_level = level
            # a neighbour in the CTU to the left stays available
            _, sources = decoder.merge_list(128, 0, 8, 8)
            self.assertIn("A1", sources)
            _, sources = decoder.merge_list(120, 8, 8, 8)
            self.assertNotIn("B1", sources)
            self.assertTrue(decoder.ends_merge_region(64, 64, 64, 64))
            self.assertFalse(decoder.ends_merge_region(0, 64, 64, 64))


class Formats(unittest.TestCase):
    def test_cu_round_trip(self):
        cus = [CodingUnit(2, 1, 31, 5, 3, 5, KIND_MERGE, merge_idx=5),
               CodingUnit(1, 0, 4, 8, 4, 2, KIND_AMVP_UNI, pred_list=1, ref=(0, 9), mvp=(0, 1),
                          amvr=3, mvd=((0, 0), (-32768, 32767))),
               CodingUnit(3, 0, 0, 16, 7, 7, KIND_AMVP_BI, ref=(14, 3), mvp=(1, 0), amvr=2, bcw=4,
                          mvd=((-1, 2), (3, -4)))]
        for cu in cus:
            self.assertEqual(decode_cu(encode_cu(cu)[1]), cu)

    def test_config_round_trip(self):
        config = slice_config()
        config.poc = -3
        config.first_ctu = 2039
        config.cur_base = 0xABCDE000
        config.col_base = 0x12345000
        config.entries[1][14] = (0xFFFF, 1)
        received = SliceConfig()
        for beat in config_beats(config, 0b1010):
            apply_config(received, beat)
        self.assertEqual(received, config)

    def test_slot_round_trip(self):
        table = [(e & 1, (e * 37) % 256 - 128) for e in range(32)]
        records = [make_record(3, (i, -i), i % 15, (-2 * i, 3), 1).motion() for i in range(256)]
        self.assertEqual(unpack_slot(pack_slot(table, records)), (table, records))

    def test_record_round_trip(self):
        record = make_record(3, (-131072, 131071), 15, (7, -7), 3, bcw=4, hpel=1, lt=(1, 1))
        self.assertEqual(unpack_record(record.pack()), record)


if __name__ == "__main__":
    unittest.main()
