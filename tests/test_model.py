import decimal
import math
import pathlib
import sys
import tempfile
import unittest
from unittest import mock

import numpy as np

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import gen_cases  # noqa: E402
import tvd_model as model  # noqa: E402


def clamp(x, lo, hi):
    return min(max(x, lo), hi)


def table_entry(j):
    return min(65535, math.floor(65536 / math.sqrt((j + 32 + 0.5) / 32) + 0.5))


# per-pixel loops written from the arithmetic rules, independent of the vectorized model

def reference_project(q1, q2):
    h1 = q1 >> 2
    h2 = q2 >> 2
    n = h1 * h1 + h2 * h2
    if n <= 1 << 24:
        return clamp(q1, -16384, 16384), clamp(q2, -16384, 16384)
    k = n.bit_length() - 1
    E = (k - 24) & ~1
    i = (n >> (24 + E - 5)) & 127
    r = table_entry(i - 32) >> (E // 2)
    return clamp((h1 * r) >> 14, -16384, 16384), clamp((h2 * r) >> 14, -16384, 16384)


def reference_pass(u, ubar, p1, p2, f, a, s, t, first):
    rows, cols = len(f), len(f[0])
    if first:
        u = [row[:] for row in f]
        ubar = [row[:] for row in f]
        p1 = [[0] * cols for _ in range(rows)]
        p2 = [[0] * cols for _ in range(rows)]

    pn1 = [[0] * cols for _ in range(rows)]
    pn2 = [[0] * cols for _ in range(rows)]
    for y in range(rows):
        for x in range(cols):
            g1 = ubar[y][x + 1] - ubar[y][x] if x < cols - 1 else 0
            g2 = ubar[y + 1][x] - ubar[y][x] if y < rows - 1 else 0
            q1 = clamp(p1[y][x] + ((g1 << 14) >> s), -131072, 131071)
            q2 = clamp(p2[y][x] + ((g2 << 14) >> s), -131072, 131071)
            pn1[y][x], pn2[y][x] = reference_project(q1, q2)

    u_new = [[0] * cols for _ in range(rows)]
    ubar_new = [[0] * cols for _ in range(rows)]
    for y in range(rows):
        for x in range(cols):
            here1 = pn1[y][x] if x < cols - 1 else 0
            left1 = pn1[y][x - 1] if x > 0 else 0
            here2 = pn2[y][x] if y < rows - 1 else 0
            above2 = pn2[y - 1][x] if y > 0 else 0
            div = (here1 - left1) + (here2 - above2)
            vc = clamp(u[y][x] + ((div << t) >> 14), 0, 65535)
            dd = f[y][x] - vc
            m = (abs(dd) * a[y][x] + 32768) >> 16
            u_new[y][x] = vc + m if dd >= 0 else vc - m
            ubar_new[y][x] = clamp(2 * u_new[y][x] - u[y][x], 0, 65535)
    return u_new, ubar_new, pn1, pn2


KNOWN_ADDRESSES = set(range(0x00, 0x1F)) | set(range(0x20, 0x24))


def check_address_sweep():
    # each address alone after a reset, then a known address, which leaves the flag as it was
    flagged = []
    for address in range(256):
        block = model.Block()
        block.run(model.config_beats([(address, 0x0003)]))
        if block.address_error:
            flagged.append(address)
        block.run(model.config_beats([(model.ADDRESS_ITERATIONS, 2)]))
        assert block.address_error == (address in flagged)
    expected = [address for address in range(256) if address not in KNOWN_ADDRESSES]
    assert flagged == expected, "flagged %s" % [hex(address) for address in sorted(set(flagged) ^ set(expected))]
    return len(flagged)


def sample_q(count, seed):
    rng = np.random.RandomState(seed)
    q = rng.randint(-131072, 131072, (2, count)).astype(np.int64)
    edges = np.array([-131072, -131071, -65536, -16385, -16384, -16383, -4, -1, 0, 1, 3, 4,
                      16383, 16384, 16385, 16387, 16388, 65535, 131071], dtype=np.int64)
    grid1, grid2 = np.meshgrid(edges, edges)
    small = rng.randint(-20000, 20000, (2, count // 4)).astype(np.int64)
    q1 = np.concatenate([q[0], grid1.ravel(), small[0]])
    q2 = np.concatenate([q[1], grid2.ravel(), small[1]])
    return q1, q2


def check_unit_disc(q1, q2):
    pn1, pn2 = model.project(q1, q2)
    assert np.all(np.abs(pn1) <= 16384) and np.all(np.abs(pn2) <= 16384)

    # table error 0.8 % plus 0.1 % for the two dropped bits of q and the floor of the product
    h1 = q1 >> 2
    h2 = q2 >> 2
    outside = h1 * h1 + h2 * h2 > 1 << 24
    size = np.hypot(pn1[outside], pn2[outside]) / 16384
    worst = np.max(np.abs(size - 1))
    assert worst <= 0.009, "projected length off by %.4f" % worst

    inside = ~outside
    assert np.array_equal(pn1[inside], np.clip(q1[inside], -16384, 16384))
    assert np.array_equal(pn2[inside], np.clip(q2[inside], -16384, 16384))
    return worst


class TableTest(unittest.TestCase):
    def test_entries(self):
        self.assertEqual(model.RSQRT_TABLE.shape, (96,))
        decimal.getcontext().prec = 40
        for j, value in enumerate(model.RSQRT_TABLE):
            exact = decimal.Decimal(65536) / (decimal.Decimal(j + 32.5) / 32).sqrt()
            rounded = min(65535, int((exact + decimal.Decimal("0.5")).to_integral_value(decimal.ROUND_FLOOR)))
            self.assertEqual(int(value), rounded, "entry %d" % j)
        self.assertTrue(np.all(np.diff(model.RSQRT_TABLE) < 0))

    def test_accuracy_over_each_interval(self):
        worst = 0.0
        for j, value in enumerate(model.RSQRT_TABLE):
            for mantissa in np.linspace((j + 32) / 32, (j + 33) / 32, 17):
                worst = max(worst, abs(value / 65536 * math.sqrt(mantissa) - 1))
        self.assertLess(worst, 0.008)
        print("\nrsqrt table: largest relative error %.5f" % worst)


class ProjectionTest(unittest.TestCase):
    def test_matches_per_pixel_rules(self):
        q1, q2 = sample_q(20000, 1)
        pn1, pn2 = model.project(q1, q2)
        for index in range(q1.size):
            expected = reference_project(int(q1[index]), int(q2[index]))
            self.assertEqual((int(pn1[index]), int(pn2[index])), expected, (q1[index], q2[index]))

    def test_unit_disc(self):
        q1, q2 = sample_q(200000, 2)
        worst = check_unit_disc(q1, q2)
        print("\nprojection: largest | |p| - 1 | outside the disc %.5f" % worst)

    def test_largest_sum(self):
        pn1, pn2 = model.project(-131072, -131072)
        self.assertEqual((int(pn1), int(pn2)), reference_project(-131072, -131072))
        self.assertLess(abs(math.hypot(int(pn1), int(pn2)) / 16384 - 1), 0.009)

    def test_wrong_table_is_caught(self):
        q1, q2 = sample_q(20000, 3)
        wrong = np.minimum(model.RSQRT_TABLE * 103 // 100, 65535)
        with mock.patch.object(model, "RSQRT_TABLE", wrong):
            with self.assertRaises(AssertionError):
                check_unit_disc(q1, q2)
        check_unit_disc(q1, q2)


class WeightTest(unittest.TestCase):
    def tables(self):
        return [
            [model.RESET_NODE] * model.NODE_COUNT,
            gen_cases.noise_table(2000.0),
            gen_cases.random_table(7),
            [65535 * (j % 2) for j in range(model.NODE_COUNT)],
        ]

    def test_reset_table(self):
        a = model.weight(np.arange(65536), [model.RESET_NODE] * model.NODE_COUNT)
        self.assertTrue(np.all(a == 0x1000))

    def test_segments(self):
        starts = model.segment_starts()
        self.assertEqual(len(starts), model.NODE_COUNT)
        self.assertEqual(starts[0], 2)
        self.assertEqual(starts[-1], 65536)
        self.assertTrue(all(b > a for a, b in zip(starts, starts[1:])))

    def test_against_float_interpolation(self):
        starts = model.segment_starts()
        f = np.arange(65536)
        boundaries = sorted({value + offset for value in starts for offset in (-1, 0, 1)} & set(range(65536)))
        for nodes in self.tables():
            a = model.weight(f, nodes)
            fc = np.maximum(f, 2)
            seg = np.searchsorted(starts, fc, side="right") - 1
            lower = np.array(starts)[seg]
            length = np.array(starts)[seg + 1] - lower
            node = np.array(nodes, dtype=np.float64)
            exact = node[seg] + (node[seg + 1] - node[seg]) * (fc - lower) / length
            error = exact - a
            self.assertTrue(np.all((error >= 0) & (error < 1)), "table %s" % nodes[:4])
            for value in boundaries:
                self.assertEqual(model.weight(value, nodes), int(a[value]))
            for j, start in enumerate(starts[:-1]):
                self.assertEqual(int(a[start]), nodes[j])

    def test_scalar_and_array(self):
        nodes = gen_cases.random_table(8)
        self.assertIsInstance(model.weight(1000, nodes), int)
        self.assertEqual(model.weight(np.array([[1000]]), nodes).shape, (1, 1))


class IterationTest(unittest.TestCase):
    def images(self):
        rng = np.random.RandomState(11)
        full = rng.randint(0, 65536, (9, 8))
        extremes = rng.choice([0, 1, 65534, 65535], (9, 8))
        smooth = np.clip(30000 + rng.randint(-900, 900, (9, 8)), 0, 65535)
        return [full, extremes, smooth]

    def test_matches_per_pixel_rules(self):
        nodes = gen_cases.random_table(12)
        for image in self.images():
            a = model.weight(image, nodes)
            for s, t in [(3, 0), (10, 6), (15, 12), (9, 5)]:
                state = (None, None, None, None)
                expected = (None, None, None, None)
                for count in range(3):
                    state = model.iterate(*state, image, a, s, t, count == 0)
                    expected = reference_pass(*expected, image.tolist(), a.tolist(), s, t, count == 0)
                    for got, want in zip(state, expected):
                        self.assertEqual(got.tolist(), want, "s %d t %d iteration %d" % (s, t, count))

    def test_full_group_matches_per_pixel_rules(self):
        image = gen_cases.xray_panel(64, 64, seed=13)
        a = model.weight(image, model.GroupSettings().nodes)
        state = (None, None, None, None)
        expected = (None, None, None, None)
        for count in range(2):
            state = model.iterate(*state, image, a, 10, 6, count == 0)
            expected = reference_pass(*expected, image.tolist(), a.tolist(), 10, 6, count == 0)
        for got, want in zip(state, expected):
            self.assertEqual(got.tolist(), want)

    def test_invariants(self):
        images = self.images() + [gen_cases.edge_image(60), gen_cases.xray_panel(64, 64, seed=14)]
        nodes = gen_cases.random_table(15)
        for image in images:
            a = model.weight(image, nodes)
            for s, t in [(3, 0), (10, 6), (15, 12)]:
                state = (None, None, None, None)
                for count in range(4):
                    trace = {}
                    state = model.iterate(*state, image, a, s, t, count == 0, trace)
                    u, ubar, p1, p2 = state
                    self.assertTrue(np.all((u >= 0) & (u <= 65535)))
                    self.assertTrue(np.all((ubar >= 0) & (ubar <= 65535)))
                    self.assertTrue(np.all(np.abs(p1) <= 16384) and np.all(np.abs(p2) <= 16384))
                    self.assertTrue(np.all(p1[:, -1] == 0) and np.all(p2[-1, :] == 0))
                    self.assertTrue(np.all(np.abs(trace["div"]) <= 65536))
                    vc = np.clip(trace["v"], 0, 65535)
                    self.assertTrue(np.all((u - vc) * (image - u) >= 0), "u leaves the span of vc and f")

    def test_first_pass_ignores_state(self):
        image = self.images()[0]
        a = model.weight(image, model.GroupSettings().nodes)
        junk = np.full(image.shape, 12345)
        first = model.iterate(junk, junk, junk, -junk, image, a, 10, 6, True)
        fresh = model.iterate(None, None, None, None, image, a, 10, 6, True)
        for got, want in zip(first, fresh):
            self.assertTrue(np.array_equal(got, want))


class SettingsTest(unittest.TestCase):
    def test_effective_steps(self):
        for s in range(16):
            for t in range(16):
                s_eff, t_eff = model.effective_steps(s, t)
                self.assertEqual(t_eff, min(t, 12))
                self.assertGreaterEqual(s_eff - t_eff, 3)
                self.assertLessEqual(s_eff, 15)
                if t_eff + 3 <= s:
                    self.assertEqual(s_eff, s)

    def test_register_clamps(self):
        block = model.Block()
        cases = [
            ((model.ADDRESS_ITERATIONS, 0), "passes", 1),
            ((model.ADDRESS_ITERATIONS, 15), "passes", 15),
            ((model.ADDRESS_OVERLAP, 7), "crop_width", 6),
            ((model.ADDRESS_OVERLAP, 13), "crop_width", 12),
            ((model.ADDRESS_OVERLAP, 15), "crop_width", 12),
            ((model.ADDRESS_OVERLAP, 0), "crop_width", 0),
            ((model.ADDRESS_SIGMA_SHIFT, 0x00FB), "sigma_shift", 11),
        ]
        for (address, value), field, expected in cases:
            block.run(model.config_beats([(address, value)]))
            self.assertEqual(getattr(block.shadow_settings(), field), expected, (address, value))

    def test_unknown_addresses(self):
        block = model.Block()
        before = block.shadow_settings()
        block.run(model.config_beats([(address, 0xFFFF) for address in range(0x1F, 0x100) if address not in range(0x20, 0x24)]))
        self.assertEqual(block.shadow_settings(), before)
        self.assertTrue(block.address_error)
        block.run(model.config_beats([(0x120, 3)]))
        self.assertEqual(block.shadow_settings().sigma_shift, 3)


class AddressErrorTest(unittest.TestCase):
    def test_sweep(self):
        self.assertEqual(check_address_sweep(), 256 - len(KNOWN_ADDRESSES))

    def test_known_addresses(self):
        block = model.Block()
        block.run(model.config_beats([(address, 0x1234) for address in sorted(KNOWN_ADDRESSES)], tuser_every_beat=True))
        block.run(model.config_beats([(0x120, 3), (0x300, 1)]))
        self.assertFalse(block.address_error)

    def test_pixel_beats(self):
        # pixel beats with 0xFF in the address byte, in a whole, a short and an unended group, then dropped beats
        pixels = np.full(model.group_shape(), 0x00FF, dtype=np.int64)
        block = model.Block()
        block.run(model.group_beats(pixels))
        early = model.group_beats(pixels)[:10]
        early[-1] = (early[-1][0], 0, 1)
        block.run(early)
        missing = model.group_beats(pixels)
        missing[-1] = (missing[-1][0], 0, 0)
        block.run(missing)
        self.assertEqual(block.state, "drop")
        block.run(model.config_beats([(0xFF, 1), (0x80, 1)], tuser_every_beat=True))
        self.assertEqual(block.state, "idle")
        self.assertTrue(block.framing_error)
        self.assertFalse(block.address_error)

    def test_sticky_until_reset(self):
        block = model.Block()
        block.run(model.config_beats([(model.ADDRESS_OVERLAP, 2), (0x24, 0)]))
        block.run(model.config_beats([(model.ADDRESS_TAU_SHIFT, 4)]))
        block.run(model.group_beats(gen_cases.xray_panel(64, 64, seed=23)))
        self.assertTrue(block.address_error)
        self.assertFalse(block.framing_error)
        self.assertEqual(block.shadow_settings().overlap, 2)
        block.reset()
        self.assertFalse(block.address_error)

    def test_dropped_bit_is_caught(self):
        # a decode that ignores address bit 7 reads 0x80 to 0x9E and 0xA0 to 0xA3 as known
        original = model.Block.write_register

        def seven_bits(block, address, value):
            original(block, address & 0x7F, value)

        with mock.patch.object(model.Block, "write_register", seven_bits):
            with self.assertRaises(AssertionError):
                check_address_sweep()
        check_address_sweep()


class StreamTest(unittest.TestCase):
    def setUp(self):
        self.panel = gen_cases.xray_panel(96, 96, seed=21)
        self.groups = gen_cases.panel_groups(self.panel, 8)

    def test_group(self):
        block = model.Block()
        output = block.run(model.group_beats(self.groups[0]))
        self.assertEqual(len(output), 48 * 48 // 4)
        self.assertEqual([beat[1] for beat in output], [1] + [0] * (len(output) - 1))
        self.assertEqual([beat[2] for beat in output], [0] * (len(output) - 1) + [1])
        expected = model.crop(model.denoise(self.groups[0], model.GroupSettings()), 8)
        pixels = [value for beat in output for value in model.unpack(beat[0])]
        self.assertEqual(pixels, expected.ravel().tolist())
        self.assertFalse(block.framing_error)

    def test_settings_per_group(self):
        block = model.Block()
        block.run(model.config_beats([(model.ADDRESS_ITERATIONS, 1), (model.ADDRESS_OVERLAP, 2)]))
        first = block.run(model.group_beats(self.groups[0]))
        block.run(model.config_beats([(model.ADDRESS_OVERLAP, 4), (3, 0)], tuser_every_beat=True))
        second = block.run(model.group_beats(self.groups[1]))
        self.assertEqual(len(first), 60 * 60 // 4)
        self.assertEqual(len(second), 56 * 56 // 4)
        self.assertEqual(block.groups[0][0].nodes[3], model.RESET_NODE)
        self.assertEqual(block.groups[1][0].nodes[3], 0)

    def test_early_tlast(self):
        block = model.Block()
        beats = model.group_beats(self.groups[0])[:700]
        beats[-1] = (beats[-1][0], 0, 1)
        output = block.run(beats)
        self.assertEqual(len(output), 576)
        self.assertTrue(block.framing_error)
        f = block.groups[0][1]
        self.assertTrue(np.array_equal(f.ravel()[:2800], self.groups[0].ravel()[:2800]))
        self.assertTrue(np.all(f.ravel()[2800:] == 0))
        self.assertEqual(block.state, "idle")

    def test_missing_tlast(self):
        block = model.Block()
        beats = model.group_beats(self.groups[0])
        beats[-1] = (beats[-1][0], 0, 0)
        block.run(beats)
        self.assertEqual(block.state, "drop")
        self.assertTrue(block.framing_error)
        block.run(model.config_beats([(model.ADDRESS_ITERATIONS, 5), (model.ADDRESS_OVERLAP, 0)]))
        self.assertEqual(block.state, "idle")
        self.assertEqual(block.iterations, model.RESET_ITERATIONS)
        output = block.run(model.group_beats(self.groups[1]))
        self.assertEqual(len(output), 576)
        self.assertEqual(len(block.groups), 2)

    def test_reset(self):
        block = model.Block()
        block.run(model.config_beats([(model.ADDRESS_TAU_SHIFT, 2), (0, 7), (0x1F, 7)]))
        block.run(model.group_beats(self.groups[0])[:3])
        block.reset()
        self.assertEqual(block.shadow_settings(), model.GroupSettings())
        self.assertEqual(block.state, "idle")
        self.assertFalse(block.framing_error)
        self.assertFalse(block.address_error)

    def test_tile_cols_16(self):
        block = model.Block(16)
        group = gen_cases.panel_groups(gen_cases.xray_panel(112, 16, seed=22), 8, tile_cols=16)[0]
        self.assertEqual(group.shape, (128, 32))
        output = block.run(model.group_beats(group))
        self.assertEqual(len(output), 112 * 16 // 4)
        self.assertEqual(len(model.group_beats(group)), model.GROUP_BEATS)


def stitch(panel, settings, tile_cols):
    overlap = settings.crop_width
    height, width = model.group_shape(tile_cols)
    step_y = height - 2 * overlap
    step_x = width - 2 * overlap
    groups = iter(gen_cases.panel_groups(panel, overlap, tile_cols))
    stitched = np.zeros_like(panel)
    depth = np.full(panel.shape, 10 ** 6)
    edge_y = np.arange(height)
    edge_x = np.arange(width)
    for top in range(0, panel.shape[0], step_y):
        for left in range(0, panel.shape[1], step_x):
            stitched[top:top + step_y, left:left + step_x] = model.crop(model.denoise(next(groups), settings), overlap)

            # depth of each pixel below the group edges that lie inside the padded panel
            from_top = edge_y if top > 0 else np.full(height, 10 ** 6)
            from_bottom = height - 1 - edge_y if top + step_y < panel.shape[0] else np.full(height, 10 ** 6)
            from_left = edge_x if left > 0 else np.full(width, 10 ** 6)
            from_right = width - 1 - edge_x if left + step_x < panel.shape[1] else np.full(width, 10 ** 6)
            rows = np.minimum(from_top, from_bottom)[overlap:height - overlap]
            cols = np.minimum(from_left, from_right)[overlap:width - overlap]
            depth[top:top + step_y, left:left + step_x] = np.minimum.outer(rows, cols)
    whole = model.crop(model.denoise(np.pad(panel, overlap, mode="symmetric"), settings), overlap)
    return stitched, whole, depth


class FullFrameTest(unittest.TestCase):
    # A pass moves the effect of a group edge by at most one pixel in x and y (the gradient reads
    # x + 1 and y + 1, the divergence x - 1 and y - 1, the projection couples both components), so
    # after N iterations a pixel at depth i >= N below an inner group edge matches the whole panel
    # exactly. Below that depth each pass can add at most 2 x 4 x 2^t_eff counts from the two step
    # terms plus 1 from rounding, so the bound is 513 (N - i) at t_eff = 6.

    def check(self, tile_cols, shape, settings):
        panel = gen_cases.xray_panel(*shape, seed=31)
        stitched, whole, depth = stitch(panel, settings, tile_cols)
        difference = np.abs(stitched - whole)
        passes = settings.passes
        bound = np.where(depth >= passes, 0, 513 * (passes - depth))
        self.assertTrue(np.all(difference <= bound))
        seam = depth < settings.crop_width + 4
        return int(difference[seam].max()), int(difference[~seam].max()), int(np.count_nonzero(difference))

    def test_default_overlap(self):
        for tile_cols, shape in [(32, (96, 144)), (16, (224, 48))]:
            seam, interior, count = self.check(tile_cols, shape, model.GroupSettings())
            print("\nfull frame, TILE_COLS %d, overlap 8, 8 iterations: largest difference %d at seams, %d inside"
                  % (tile_cols, seam, interior))
            self.assertEqual((seam, interior), (0, 0))

    def test_narrow_overlap(self):
        for overlap in (4, 2):
            settings = model.GroupSettings(overlap=overlap)
            seam, interior, count = self.check(32, (2 * (64 - 2 * overlap), 3 * (64 - 2 * overlap)), settings)
            print("\nfull frame, TILE_COLS 32, overlap %d, 8 iterations: largest difference %d at seams, "
                  "%d inside, %d pixels differ" % (overlap, seam, interior, count))
            self.assertEqual(interior, 0)


class CasesTest(unittest.TestCase):
    def test_cases_are_current(self):
        committed = REPOSITORY / "tests" / "cases"
        with tempfile.TemporaryDirectory() as folder:
            fresh = pathlib.Path(folder)
            with mock.patch("builtins.print"):
                gen_cases.main([str(fresh)])
            names = sorted(path.relative_to(fresh) for path in fresh.rglob("*") if path.is_file())
            # folders of generated cases hold in.hex (stream cases) or load.hex (tile cases), and other
            # references may sit beside them
            cases = [path.relative_to(committed) for path in committed.rglob("*")
                     if path.is_file() and (path.parent == committed or (path.parent / "in.hex").exists()
                                            or (path.parent / "load.hex").exists())]
            self.assertEqual(names, sorted(cases))
            for name in names:
                self.assertEqual((fresh / name).read_text(), (committed / name).read_text(), str(name))

    def test_config_case_settings(self):
        beats, _, tile_cols = gen_cases.case_config()
        block = model.Block(tile_cols)
        block.run(beats)
        settings = [group[0] for group in block.groups]
        self.assertEqual([item.passes for item in settings], [1, 1, 2, 1])
        self.assertEqual([item.crop_width for item in settings], [4, 6, 12, 2])
        self.assertEqual([item.steps for item in settings], [(9, 5), (9, 6), (15, 12), (11, 3)])
        self.assertEqual(settings[2].nodes[5], 0x7000)
        self.assertTrue(block.address_error)

    def read_hex(self, path):
        lines = path.read_text().splitlines()
        self.assertEqual(lines[0], "// written by model/gen_cases.py")
        return lines[1:]

    def test_format(self):
        total = 0
        for folder in sorted((REPOSITORY / "tests" / "cases").iterdir()):
            if not folder.is_dir() or not (folder / "in.hex").exists():
                continue
            counts = [int(line, 16) for line in self.read_hex(folder / "counts.hex")]
            beats = self.read_hex(folder / "in.hex")
            output = self.read_hex(folder / "out.hex")
            self.assertEqual(counts[:2], [len(beats), len(output)])
            for line in beats + output:
                self.assertEqual(len(line), 17)
                self.assertLessEqual(int(line[0], 16), 3)
            decoded = [(int(line[1:], 16), int(line[0], 16) >> 1, int(line[0], 16) & 1) for line in beats]
            block = model.Block(counts[4])
            self.assertEqual([gen_cases.hex_line(*beat) for beat in block.run(decoded)], output)
            self.assertEqual(len(counts), 6)
            self.assertEqual([len(block.groups), int(block.framing_error)], counts[2:4])
            self.assertEqual(int(block.address_error), counts[5])
            self.assertEqual(sum(line[0] in "13" for line in output), counts[2])
            total += sum(path.stat().st_size for path in folder.iterdir())
        self.assertLess(total, 3 * 1024 * 1024)

    def test_edge_coverage(self):
        beats, _, tile_cols = gen_cases.case_edge()
        block = model.Block(tile_cols)
        block.run(beats)
        segments = set()
        indexes = set()
        hits = dict.fromkeys(["sum low", "sum high", "n 2^31", "v low", "v high", "ubar low", "ubar high", "pn clamp"], False)
        for settings, f, _ in block.groups:
            fc = np.maximum(f, 2)
            k = model.floor_log2(fc)
            segments |= set((2 * (k - 1) + ((fc >> (k - 1)) & 1)).ravel().tolist())
            traces = []
            model.denoise(f, settings, traces)
            for trace in traces:
                h1 = trace["q1"] >> 2
                h2 = trace["q2"] >> 2
                n = h1 * h1 + h2 * h2
                outside = n > 1 << 24
                E = (model.floor_log2(n[outside]) - 24) & ~1
                indexes |= set(((n[outside] >> (24 + E - 5)) & 127).tolist())
                sums = np.concatenate([trace["sum1"], trace["sum2"]])
                hits["sum low"] |= bool(np.any(sums < -131072))
                hits["sum high"] |= bool(np.any(sums > 131071))
                hits["n 2^31"] |= bool(np.any(n == 1 << 31))
                hits["v low"] |= bool(np.any(trace["v"] < 0))
                hits["v high"] |= bool(np.any(trace["v"] > 65535))
                hits["ubar low"] |= bool(np.any(trace["ubar_raw"] < 0))
                hits["ubar high"] |= bool(np.any(trace["ubar_raw"] > 65535))
                hits["pn clamp"] |= bool(np.any(np.abs(trace["pn1"][outside]) == 16384))
        self.assertEqual(segments, set(range(30)))
        self.assertEqual(indexes, set(range(32, 128)))
        self.assertEqual([name for name, hit in hits.items() if not hit], [])


class TileCaseTest(unittest.TestCase):
    def read_hex(self, path):
        lines = path.read_text().splitlines()
        self.assertEqual(lines[0], "// written by model/gen_cases.py")
        return [int(line, 16) for line in lines[1:]]

    def group_from_pairs(self, words, tile_cols, field_bits):
        # pairs of each tile in quadrant raster order, the left pixel in the low half of the word
        rows = model.PASS_WORDS // tile_cols
        height, width = model.group_shape(tile_cols)
        image = np.zeros((height, width), dtype=np.int64)
        mask = (1 << (2 * field_bits)) - 1
        for index, word in enumerate(words):
            tile, pair = divmod(index, model.PASS_WORDS // 2)
            y = rows * (tile >> 1) + pair // (tile_cols // 2)
            x = tile_cols * (tile & 1) + 2 * (pair % (tile_cols // 2))
            image[y, x] = word & mask
            image[y, x + 1] = (word >> (2 * field_bits)) & mask
        return image

    def test_unload_matches_per_pixel_rules(self):
        for name in gen_cases.TILE_CASES:
            folder = REPOSITORY / "tests" / "cases" / name
            tile_cols, count = self.read_hex(folder / "counts.hex")
            load = self.read_hex(folder / "load.hex")
            passes = self.read_hex(folder / "passes.hex")
            unload = self.read_hex(folder / "unload.hex")
            self.assertEqual((len(load), len(unload), len(passes)), (2 * model.PASS_WORDS, 2 * model.PASS_WORDS, count))

            words = self.group_from_pairs(load, tile_cols, 16)
            f = words & 0xFFFF
            a = words >> 16
            self.assertEqual(a.tolist(), model.weight(f, gen_cases.random_table(gen_cases.TILE_SEEDS[tile_cols])).tolist())

            steps = [((item >> 8) & 0xF, (item >> 4) & 0xF, item & 0xF) for item in passes]
            self.assertEqual([first for first, _, _ in steps], [1] + [0] * (count - 1))
            for (_, s_before, t_before), (_, s_after, t_after) in zip(steps, steps[1:]):
                self.assertTrue(s_before != s_after and t_before != t_after, name)
            for _, s_eff, t_eff in steps:
                self.assertEqual(model.effective_steps(s_eff, t_eff), (s_eff, t_eff))

            state = (None, None, None, None)
            for first, s_eff, t_eff in steps:
                state = reference_pass(*state, f.tolist(), a.tolist(), s_eff, t_eff, first == 1)
            self.assertEqual(self.group_from_pairs(unload, tile_cols, 8).tolist(), state[0], name)

    def test_wrong_step_is_caught(self):
        # the case's expected unload must depend on the steps of every pass
        for index in range(len(gen_cases.TILE_PASS_REGISTERS)):
            wrong = list(gen_cases.TILE_PASS_REGISTERS)
            wrong[index] = wrong[(index + 1) % len(wrong)]
            with mock.patch.object(gen_cases, "TILE_PASS_REGISTERS", wrong):
                _, _, unload = gen_cases.tile_case(16)
            self.assertNotEqual(unload, gen_cases.tile_case(16)[2], "pass %d" % index)


if __name__ == "__main__":
    unittest.main(verbosity=2)
