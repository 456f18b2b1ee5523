import os
import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import ire_model  # noqa: E402


def field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def byte_of(value, index):
    raw = field(value, 8 * index, 8)
    return raw - 256 if raw >= 128 else raw


def flat_block(zp_e, **overrides):
    # 8x8 image with a constant expand output of 80 and all depthwise taps 1.
    ce = 32
    settings = dict(
        zp_in=0, zp_e=zp_e, zp_d=0, zp_out=0,
        we=np.zeros((ce, 8)), be=np.full(ce, 80 - zp_e), Me=np.ones(ce), Se=np.zeros(ce),
        wd=np.ones((ce, 9)), bd=np.zeros(ce), Md=np.ones(ce), Sd=np.full(ce, 3),
    )
    settings.update(overrides)
    return ire_model.random_block(7, 8, ce, 8, 8, **settings)


def scalar_run(block):
    # Loop form of the stage equations, used to check the array form.
    height, width, cin, ce = block.height, block.width, block.cin, block.ce
    e = np.zeros((height, width, ce), dtype=np.int64)
    for y in range(height):
        for x in range(width):
            for k in range(ce):
                acc = int(block.be[k])
                for c in range(cin):
                    acc += (int(block.x[y, x, c]) - block.zp_in) * int(block.we[k, c])
                e[y, x, k] = ire_model.rq(ire_model.wrap32(acc), block.Me[k], block.Se[k],
                                          block.zp_e, block.lo_e, block.hi_e)
    d = np.zeros_like(e)
    for y in range(height):
        for x in range(width):
            for k in range(ce):
                acc = int(block.bd[k])
                for i in range(3):
                    for j in range(3):
                        row = y + i - 1
                        column = x + j - 1
                        inside = 0 <= row < height and 0 <= column < width
                        value = int(e[row, column, k]) if inside else block.zp_e
                        acc += (value - block.zp_e) * int(block.wd[k, 3 * i + j])
                d[y, x, k] = ire_model.rq(ire_model.wrap32(acc), block.Md[k], block.Sd[k],
                                          block.zp_d, block.lo_d, block.hi_d)
    out = np.zeros((height, width, cin), dtype=np.int64)
    for y in range(height):
        for x in range(width):
            for o in range(cin):
                acc = int(block.bp[o])
                for k in range(ce):
                    acc += (int(d[y, x, k]) - block.zp_d) * int(block.wp[o, k])
                acc += (int(block.x[y, x, o]) - block.zp_in) * int(block.rm[o])
                out[y, x, o] = ire_model.rq(ire_model.wrap32(acc), block.Mp[o], block.Sp[o],
                                            block.zp_out, block.lo_p, block.hi_p)
    return e, d, out


class RequantizeTest(unittest.TestCase):

    def test_rounding_half_up(self):
        self.assertEqual(ire_model.rq(3, 1, 1, 0, -128, 127), 2)
        self.assertEqual(ire_model.rq(-3, 1, 1, 0, -128, 127), -1)
        self.assertEqual(ire_model.rq(6, 1, 2, 0, -128, 127), 2)
        self.assertEqual(ire_model.rq(-6, 1, 2, 0, -128, 127), -1)
        self.assertEqual(ire_model.rq(5, 1, 2, 0, -128, 127), 1)
        self.assertEqual(ire_model.rq(-5, 1, 2, 0, -128, 127), -1)
        self.assertEqual(ire_model.rq(-7, 1, 2, 0, -128, 127), -2)
        self.assertEqual(ire_model.rq(25, 3, 4, 0, -128, 127), 5)

    def test_shift_zero(self):
        self.assertEqual(ire_model.rq(7, 3, 0, 10, -128, 127), 31)
        self.assertEqual(ire_model.rq(-7, 3, 0, 10, -128, 127), -11)
        self.assertEqual(ire_model.rq(100, 2, 0, 0, -128, 127), 127)

    def test_large_shift(self):
        top = (1 << 31) - 1
        bottom = -(1 << 31)
        self.assertEqual(ire_model.rq(top, 0xFFFF, 47, 5, -128, 127), 6)
        self.assertEqual(ire_model.rq(bottom, 0xFFFF, 47, 5, -128, 127), 4)
        self.assertEqual(ire_model.rq(top, 0xFFFF, 48, 5, -128, 127), 5)
        self.assertEqual(ire_model.rq(bottom, 0xFFFF, 63, -3, -128, 127), -3)

    def test_full_product(self):
        top = (1 << 31) - 1
        self.assertEqual(ire_model.rq(top, 0xFFFF, 40, 0, -128, 127), 127)
        self.assertEqual(ire_model.rq(top, 0xFFFF, 41, 0, -128, 127), 64)
        self.assertEqual(ire_model.rq(-(1 << 31), 0xFFFF, 0, 0, -128, 127), -128)

    def test_clamp(self):
        self.assertEqual(ire_model.rq(50, 1, 0, 0, -20, 40), 40)
        self.assertEqual(ire_model.rq(-50, 1, 0, 0, -20, 40), -20)
        self.assertEqual(ire_model.rq(40, 1, 0, 0, -20, 40), 40)
        self.assertEqual(ire_model.rq(-20, 1, 0, 0, -20, 40), -20)

    def test_clamp_inverted_range(self):
        self.assertEqual(ire_model.rq(0, 1, 0, 0, 10, -10), 10)
        self.assertEqual(ire_model.rq(10, 1, 0, 0, 10, -10), -10)
        self.assertEqual(ire_model.rq(20, 1, 0, 0, 10, -10), -10)
        self.assertEqual(ire_model.rq(-20, 1, 0, 0, 10, -10), 10)

    def test_wrap(self):
        self.assertEqual(ire_model.wrap32((1 << 31) - 1 + 5), -(1 << 31) + 4)
        self.assertEqual(ire_model.wrap32(-(1 << 31) - 1), (1 << 31) - 1)
        self.assertEqual(ire_model.wrap32(-5), -5)

    def test_array_form_matches(self):
        rng = np.random.default_rng(3)
        acc = np.concatenate([rng.integers(-(1 << 31), 1 << 31, 2000),
                              [(1 << 31) - 1, -(1 << 31), 0, 1, -1] * 64])
        mult = rng.integers(0, 1 << 16, acc.size)
        shift = rng.integers(0, 64, acc.size)
        for zp, lo, hi in ((0, -128, 127), (-17, -100, 90), (5, 30, -30)):
            expected = [ire_model.rq(*args, zp, lo, hi) for args in zip(acc, mult, shift)]
            actual = ire_model.rq_array(acc, mult, shift, zp, lo, hi)
            self.assertEqual(actual.tolist(), expected)


class StageTest(unittest.TestCase):

    def test_bias_wraps(self):
        # 8 + (2^31 - 4) wraps to -2^31 + 4, and S = 31 then rounds to -1, not 1.
        block = flat_block(0, x=np.ones((8, 8, 8)), we=np.ones((32, 8)),
                           be=np.full(32, (1 << 31) - 4), Me=np.ones(32), Se=np.full(32, 31))
        result = ire_model.run(block)
        self.assertTrue((result.e == -1).all())

    def test_padding_contributes_nothing(self):
        # Every window value sits 100 above zp_e = -20, and Sd = 3 divides by 8:
        # 400 / 8 = 50 at a corner, 600 / 8 = 75 at an edge, 900 / 8 = 112.5 inside.
        block = flat_block(-20)
        result = ire_model.run(block)
        self.assertTrue((result.e == 80).all())
        d = result.d[:, :, 0]
        self.assertEqual(d[0, 0], 50)
        self.assertEqual(d[7, 7], 50)
        self.assertEqual(d[0, 3], 75)
        self.assertEqual(d[4, 0], 75)
        self.assertEqual(d[3, 4], 113)
        wrong = ire_model.depthwise(block, result.e, padding=0)[:, :, 0]
        self.assertEqual(wrong[0, 0], 63)

    def test_scalar_form_matches(self):
        block = gen_cases.build_block('small')
        result = ire_model.run(block)
        e, d, y = scalar_run(block)
        self.assertTrue(np.array_equal(result.e, e))
        self.assertTrue(np.array_equal(result.d, d))
        self.assertTrue(np.array_equal(result.y, y))

    def test_relu6_case_detects_byte_zero_padding(self):
        block = gen_cases.build_block('relu6_pad')
        result = ire_model.run(block)
        wrong = ire_model.project(block, ire_model.depthwise(block, result.e, padding=0))
        differs = (wrong != result.y).any(axis=2)
        edge = np.zeros_like(differs)
        edge[0, :] = edge[-1, :] = edge[:, 0] = edge[:, -1] = True
        self.assertTrue(differs[edge].all())
        self.assertFalse(differs[~edge].any())


class StreamTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.block = ire_model.random_block(11, 32, 128, 24, 16, zp_in=-9, zp_e=14, zp_d=-6, zp_out=5)
        cls.result = ire_model.run(cls.block)
        cls.beats = ire_model.input_beats(cls.block)

    def test_counts_workload_shape(self):
        lengths = [count for _, count in ire_model.section_lengths(self.block)]
        self.assertEqual(lengths, [128, 32, 64, 128, 16, 600])
        self.assertEqual(len(self.beats), 968)
        self.assertEqual(len(ire_model.output_beats(self.block, self.result)), 384)
        for s in range(4):
            self.assertEqual(len(ire_model.dw_words(self.block, self.result, s)), 4 * 64 * 6)

    def test_counts_small_shape(self):
        block = gen_cases.build_block('small')
        lengths = [count for _, count in ire_model.section_lengths(block)]
        self.assertEqual(lengths, [8, 8, 16, 32, 4, 100])
        self.assertEqual(len(ire_model.input_beats(block)), 168)
        self.assertEqual(len(ire_model.output_beats(block, ire_model.run(block))), 64)

    def test_unsupported_shape_has_no_beats(self):
        block = gen_cases.build_block('bad_shape')
        result = ire_model.run(block)
        self.assertEqual(ire_model.input_beats(block), [])
        self.assertEqual(ire_model.output_beats(block, result), [])
        self.assertEqual(ire_model.dw_words(block, result, 0), [])

    def test_registers(self):
        registers = ire_model.registers(self.block)
        self.assertEqual(registers['SHAPE'], 0x02038020)
        self.assertEqual(registers['ZERO_POINT'], 0x05FA0EF7)
        self.assertEqual(registers['CLAMP_E'], 0x7F80)
        block = gen_cases.build_block('mid')
        self.assertEqual(ire_model.registers(block)['CLAMP_D'], 0x5AA0)

    def test_expand_weight_layout(self):
        we = self.block.we
        for j in range(8):
            self.assertEqual(byte_of(self.beats[0], j), we[j, 0])
            self.assertEqual(byte_of(self.beats[0], 8 + j), we[j, 1])
            self.assertEqual(byte_of(self.beats[0], 24 + j), we[j, 3])
            self.assertEqual(byte_of(self.beats[8], j), we[8 + j, 0])
            self.assertEqual(byte_of(self.beats[32], j), we[32 + j, 0])
            self.assertEqual(byte_of(self.beats[127], 24 + j), we[96 + 24 + j, 31])

    def test_parameter_layout(self):
        block = self.block
        beat = self.beats[128]
        self.assertEqual(field(beat, 0, 32), block.be[0] & 0xFFFFFFFF)
        self.assertEqual(field(beat, 32, 16), block.Me[0])
        self.assertEqual(field(beat, 48, 6), block.Se[0])
        self.assertEqual(field(beat, 192 + 48, 6), block.Se[3])
        self.assertEqual(field(self.beats[136], 32, 16), block.Me[32])
        beat = self.beats[160 + 17]
        for t in range(9):
            self.assertEqual(byte_of(beat, t), block.wd[34, t])
            self.assertEqual(byte_of(beat, 16 + t), block.wd[35, t])
        self.assertEqual(field(beat, 72, 32), block.bd[34] & 0xFFFFFFFF)
        self.assertEqual(field(beat, 104, 16), block.Md[34])
        self.assertEqual(field(beat, 120, 6), block.Sd[34])
        self.assertEqual(field(beat, 128 + 120, 6), block.Sd[35])
        for o in range(32):
            self.assertEqual(byte_of(self.beats[224 + 5], o), block.wp[o, 5])
        beat = self.beats[352 + 3]
        self.assertEqual(field(beat, 0, 32), block.bp[6] & 0xFFFFFFFF)
        self.assertEqual(field(beat, 64, 16), block.rm[6] & 0xFFFF)
        self.assertEqual(field(beat, 128 + 32, 16), block.Mp[7])
        self.assertEqual(field(beat, 128 + 64, 16), block.rm[7] & 0xFFFF)

    def test_window_layout(self):
        x = self.block.x
        windows = self.beats[368:]
        for c in range(32):
            self.assertEqual(byte_of(windows[11], c), x[0, 0, c])
            self.assertEqual(byte_of(windows[100 + 10], c), x[0, 7, c])
            self.assertEqual(byte_of(windows[300 + 88], c), x[15, 7, c])
        outside = [windows[0], windows[5], windows[209], windows[599]]
        self.assertNotIn(0, outside)
        self.assertEqual(len(set(outside)), len(outside))

    def test_unused_bits_are_filled(self):
        block = gen_cases.build_block('small')
        beats = ire_model.input_beats(block)
        self.assertNotEqual(beats[-45] >> 64, 0)
        self.assertNotEqual(field(beats[8], 54, 10), 0)
        clean = ire_model.input_beats(block, filler_seed=None)
        self.assertEqual(clean[-45] >> 64, 0)

    def test_output_layout(self):
        block = gen_cases.build_block('mid')
        result = ire_model.run(block)
        beats = ire_model.output_beats(block, result)
        self.assertTrue(all(beat >> (8 * 24) == 0 for beat in beats))
        for o in range(24):
            self.assertEqual(byte_of(beats[0], o), result.y[0, 0, o])
            self.assertEqual(byte_of(beats[9], o), result.y[1, 1, o])
            self.assertEqual(byte_of(beats[64 + 63], o), result.y[7, 15, o])

    def test_dw_word_order(self):
        words = ire_model.dw_words(self.block, self.result, 2)
        d = self.result.d
        for j in range(8):
            self.assertEqual(byte_of(words[0], j), d[0, 0, 64 + j])
            self.assertEqual(byte_of(words[64 + 8 * 3 + 5], j), d[3, 5, 72 + j])
            self.assertEqual(byte_of(words[256 * 4 + 3 * 64 + 63], j), d[15, 15, 88 + j])


class CaseTest(unittest.TestCase):

    def test_files_are_current(self):
        for name in gen_cases.CASES:
            _, _, files = gen_cases.case_files(name)
            for file_name, text in files.items():
                path = gen_cases.CASE_ROOT / name / file_name
                with self.subTest(case=name, file=file_name):
                    self.assertTrue(path.is_file(), f'{path} is missing')
                    self.assertEqual(path.read_text(), text)

    def test_data_spread(self):
        for name in gen_cases.CASES:
            block = gen_cases.build_block(name)
            if not ire_model.shape_supported(block):
                continue
            result = ire_model.run(block)
            stages = (('e', result.e, block.lo_e, block.hi_e),
                      ('d', result.d, block.lo_d, block.hi_d),
                      ('y', result.y, block.lo_p, block.hi_p))
            for stage, values, lo, hi in stages:
                at_lo, at_hi = gen_cases.clamp_share(values, lo, hi)
                with self.subTest(case=name, stage=stage):
                    self.assertGreater(len(np.unique(values)), 100)
                    self.assertGreater(at_lo + at_hi, 0.0)
                    self.assertLess(at_hi, 0.05)
                    if not (stage == 'e' and block.zp_e == block.lo_e):
                        self.assertLess(at_lo, 0.05)


class RevisionTest(unittest.TestCase):

    def setUp(self):
        self.saved = os.environ.pop(ire_model.REVISION_VARIABLE, None)

    def tearDown(self):
        os.environ.pop(ire_model.REVISION_VARIABLE, None)
        if self.saved is not None:
            os.environ[ire_model.REVISION_VARIABLE] = self.saved

    def test_default_is_a0(self):
        block = gen_cases.build_block('small')
        a0 = ire_model.run(block)
        a1 = ire_model.run(block, 'A1')
        self.assertEqual(a0.revision, 'A0')
        self.assertIsNone(a0.saturation)
        self.assertEqual(a1.revision, 'A1')
        for stage in ('e', 'd', 'y'):
            self.assertTrue(np.array_equal(getattr(a0, stage), getattr(a1, stage)))
        self.assertEqual(gen_cases.case_files('small')[2], gen_cases.case_files('small', 'A0')[2])

    def test_environment_and_names(self):
        os.environ[ire_model.REVISION_VARIABLE] = 'a1'
        self.assertEqual(ire_model.revision_name(), 'A1')
        self.assertEqual(ire_model.revision_name('A0'), 'A0')
        os.environ[ire_model.REVISION_VARIABLE] = 'B0'
        with self.assertRaises(ValueError):
            ire_model.revision_name()
        self.assertEqual(ire_model.BLOCK_ID['A1'], ire_model.BLOCK_ID['A0'] + 1)

    def test_saturation_rule(self):
        # v = bp + (x - zp_in) * rm with Mp = 1 and Sp = 0. Channel 2 sits on
        # hi_p everywhere, and channel 5 passes it only at image row 3,
        # column 12, which is pixel 28 of tile 1 in a 16x16 image.
        cin, size = 8, 16
        x = np.zeros((size, size, cin))
        x[3, 12, 5] = 10
        block = ire_model.random_block(5, cin, 32, size, size, zp_in=0, zp_out=0, lo_p=-50, hi_p=60,
                                       x=x, wp=np.zeros((cin, 32)), bp=[0, 0, 60, 0, 0, 55, 0, -50],
                                       rm=[0, 0, 0, 0, 0, 1, 0, 0], Mp=np.ones(cin), Sp=np.zeros(cin))
        report = ire_model.run(block, 'A1').saturation
        self.assertEqual(ire_model.beat_index(block, 3, 12), 64 + 28)
        self.assertTrue(report.flag)
        self.assertEqual((report.first_beat, report.first_channel, report.outputs), (92, 5, 1))
        self.assertEqual(report.at_bound, 2 * size * size)
        block.hi_p = 65
        report = ire_model.run(block, 'A1').saturation
        self.assertFalse(report.flag)
        self.assertIsNone(report.first_beat)

    def test_saturating_outputs_of_the_a0_cases(self):
        for name in gen_cases.CASES:
            block = gen_cases.build_block(name)
            report = ire_model.run(block, 'A1').saturation
            with self.subTest(case=name):
                if not ire_model.shape_supported(block):
                    self.assertIsNone(report)
                    continue
                self.assertTrue(report.flag)
                self.assertTrue(14 <= report.outputs <= 461)
                self.assertTrue(3 <= report.at_bound <= 37)

    def test_a1_cases(self):
        reports = {}
        for name in gen_cases.A1_CASES:
            block = gen_cases.build_block(name)
            reports[name] = (block, ire_model.run(block, 'A1').saturation)
        block, report = reports['no_saturation']
        self.assertFalse(report.flag)
        self.assertLess(block.cout, 32)
        block, report = reports['at_bound']
        values = gen_cases.project_values(block)
        self.assertFalse(report.flag)
        self.assertEqual((values.min(), values.max()), (block.lo_p, block.hi_p))
        block, report = reports['last_beat']
        self.assertEqual((report.outputs, report.first_beat, report.first_channel),
                         (1, 64 * block.tiles - 1, block.cout - 1))
        block, report = reports['stale_high']
        self.assertEqual(block.cout, 32)
        self.assertTrue(report.flag)
        self.assertTrue((ire_model.project_unclamped(block, ire_model.run(block).d)[:, :, 8:] > block.hi_p).all())

    def test_a1_files(self):
        files = gen_cases.case_files('small', 'A1')[2]
        self.assertEqual(files['saturation.hex'], '00000001\n00000002\n00000006\n0000000e\n00000003\n')
        self.assertEqual({name: text for name, text in files.items() if name != 'saturation.hex'},
                         gen_cases.case_files('small', 'A0')[2])
        files = gen_cases.case_files('bad_shape', 'A1')[2]
        self.assertEqual(files['saturation.hex'], '00000000\nffffffff\nffffffff\n00000000\n00000000\n')


class ResidualScaleTest(unittest.TestCase):

    def test_residual_factor_per_channel(self):
        # Channels with requantization factors of 0.01 and 0.02 and equal
        # input and output scales must both pass a residual of 50 as 50.
        cin, ce, size = 8, 32, 8
        zeros = np.zeros
        block = ire_model.Block(
            cin=cin, ce=ce, width=size, height=size,
            zp_in=3, zp_e=0, zp_d=-5, zp_out=0,
            lo_e=-128, hi_e=127, lo_d=-128, hi_d=127, lo_p=-128, hi_p=127,
            x=np.full((size, size, cin), 53, dtype=np.int64),
            we=zeros((ce, cin), dtype=np.int64), be=zeros(ce, dtype=np.int64),
            Me=np.ones(ce, dtype=np.int64), Se=np.ones(ce, dtype=np.int64),
            wd=zeros((ce, 9), dtype=np.int64), bd=zeros(ce, dtype=np.int64),
            Md=np.ones(ce, dtype=np.int64), Sd=np.ones(ce, dtype=np.int64),
            wp=np.ones((cin, ce), dtype=np.int64), bp=zeros(cin, dtype=np.int64),
            Mp=np.full(cin, 20972, dtype=np.int64),
            Sp=np.array([21, 20] * (cin // 2), dtype=np.int64),
            rm=np.array([100, 50] * (cin // 2), dtype=np.int64))
        d = np.full((size, size, ce), block.zp_d, dtype=np.int64)
        y = ire_model.project(block, d)
        self.assertTrue((y[..., 0::2] == 50).all())
        self.assertTrue((y[..., 1::2] == 50).all())

        # One factor for the block, as in the plan, gives 50 and 100.
        block.rm = np.full(cin, 100, dtype=np.int64)
        y = ire_model.project(block, d)
        self.assertTrue((y[..., 1::2] == 100).all())

if __name__ == '__main__':
    unittest.main()
