"""Model unit tests"""

import contextlib
import io
import tempfile
import unittest
from pathlib import Path

from . import cases, selftest
from .__main__ import main
from .feeder import NO_SEGMENT, OK, REJECTED, FeederModel, ModelError, bf16, parse_ingress
from .huffman import ANNEX_K_TABLES, compile_image
from .jpeg import ZIGZAG, block_coefficients
from .packets import Upstream, check_upstream, quant_packet


def quiet(function, *arguments, **options):
    with contextlib.redirect_stdout(io.StringIO()):
        return function(*arguments, **options)


def small_plans(count, seed=1):
    case = cases.Case("unit", seed, 8)
    plans = []
    for _ in range(count):
        blocks = case.blocks(cases.MEDIUM, 2)
        plans.append(case.plan(ANNEX_K_TABLES, blocks))
    return plans


class SelfTestTest(unittest.TestCase):
    def test_passes(self):
        self.assertTrue(quiet(selftest.run, trials=40))

    def test_fails_on_broken_image(self):
        self.assertFalse(quiet(selftest.run, trials=40, broken=True))


class NumberTest(unittest.TestCase):
    def test_bf16_ties_to_even(self):
        self.assertEqual(bf16(257), 0x4380)
        self.assertEqual(bf16(259), 0x4382)
        self.assertEqual(bf16(0), 0x0000)
        self.assertEqual(bf16(-1), 0xBF80)
        self.assertEqual(bf16(255), 0x437F)

    def test_zigzag_ends(self):
        self.assertEqual(ZIGZAG[:10], (0, 1, 8, 16, 9, 2, 3, 10, 17, 24))
        self.assertEqual(ZIGZAG[-4:], (47, 55, 62, 63))
        self.assertEqual(sorted(ZIGZAG), list(range(64)))

    def test_stuffing(self):
        plans = small_plans(1)
        encoded = plans[0].encoded
        self.assertEqual(len(encoded.data), len(encoded.plain) + encoded.plain.count(0xFF))
        self.assertNotIn(b"\xff", encoded.data.replace(b"\xff\x00", b""))


class RuleCheckTest(unittest.TestCase):
    def check(self, upstream):
        return check_upstream(parse_ingress(upstream.stream.text("# unit")), 8)

    def test_clean_stream(self):
        upstream = Upstream()
        upstream.send(small_plans(20), ahead=8)
        self.assertEqual(self.check(upstream), {})

    def test_ninth_open_segment(self):
        upstream = Upstream(decoders=9)
        plans = small_plans(9)
        for plan in plans:
            plan.chunk = 16
            upstream.describe(plan)
        for plan in plans:
            upstream.packet(plan)
        self.assertEqual(self.check(upstream)["open_limit"], 1)

    def test_table_while_live(self):
        upstream = Upstream()
        plan = small_plans(1)[0]
        plan.chunk = 16
        upstream.describe(plan)
        upstream.packet(plan)
        upstream.table(quant_packet(0, [1] * 64), deliberate=True)
        upstream.send()
        self.assertEqual(self.check(upstream)["table_while_live"], 1)

    def test_builder_refuses_open_out_of_order(self):
        upstream = Upstream()
        first, second = small_plans(2)
        upstream.describe(first)
        upstream.describe(second)
        with self.assertRaises(ValueError):
            upstream.packet(second)


class ModelRuleTest(unittest.TestCase):
    def run_model(self, upstream):
        return FeederModel(8).run(parse_ingress(upstream.stream.text("# unit")))

    def loaded(self):
        upstream = Upstream()
        upstream.huffman(compile_image(ANNEX_K_TABLES))
        upstream.quant(0, [1] * 64)
        upstream.quant(1, [2] * 64)
        return upstream

    def test_measured_phase_ends_at_first_expect_idle(self):
        upstream = self.loaded()
        upstream.send(small_plans(3), ahead=8)
        upstream.expect_idle(3)
        upstream.send(small_plans(2, seed=2)[:1], ahead=8)
        stats = self.run_model(upstream).stats
        self.assertEqual(stats["measured_completions"], 3)
        self.assertEqual(stats["completions"], 4)
        self.assertLess(stats["measured_symbols"], stats["symbols"])

    def test_table_beat_not_fully_kept(self):
        upstream = self.loaded()
        beats = quant_packet(1, [3] * 64)
        beats[2].keep = 0x00FF
        upstream.table(beats)
        plan = small_plans(1)[0]
        upstream.send([plan])
        statuses = [completion.status for completion in self.run_model(upstream).completions]
        self.assertEqual(statuses, [NO_SEGMENT, REJECTED])

    def sent_whole(self, plan, pieces=None, edits=None):
        upstream = self.loaded()
        plan.pieces = pieces
        plan.edits = edits
        upstream.send([plan])
        outcome = self.run_model(upstream)
        return outcome.completions[-1], outcome.decoded[plan.number].blocks

    def test_last_data_beat_counts_keep_bits_from_lane_0(self):
        plan = small_plans(1)[0]
        count = len(plan.data) % 16 or 16

        def mark_top_lanes(beats):
            beats[-1].keep = ((1 << count) - 1) << (16 - count)
            beats[-1].data |= ((1 << 8 * (16 - count)) - 1) << 8 * count

        completion, blocks = self.sent_whole(plan, edits={len(plan.chunks()) - 1: mark_top_lanes})
        self.assertEqual((completion.status, blocks), (OK, block_coefficients(plan.blocks)))

    def test_middle_data_beat_taken_whole(self):
        plan = small_plans(1)[0]

        def clear_second_keep(beats):
            beats[2].keep = 0x0000

        completion, blocks = self.sent_whole(plan, pieces=[plan.data[:64], plan.data[64:]],
                                             edits={0: clear_second_keep})
        self.assertEqual((completion.status, blocks), (OK, block_coefficients(plan.blocks)))

    def test_data_packet_over_64_bytes(self):
        plan = small_plans(1)[0]
        self.assertGreater(len(plan.data), 80)
        completion, blocks = self.sent_whole(plan, pieces=[plan.data[:80], plan.data[80:]])
        self.assertEqual((completion.status, blocks), (OK, block_coefficients(plan.blocks)))

    def test_packet_ending_inside_a_line_is_unspecified(self):
        plan = small_plans(1)[0]
        with self.assertRaisesRegex(ModelError, "inside a line"):
            self.sent_whole(plan, pieces=[plan.data[:24], plan.data[24:]])

    def test_descriptor_payload_dropped(self):
        upstream = self.loaded()
        plan = small_plans(1)[0]
        upstream.describe(plan, payload=2)
        upstream.send()
        outcome = self.run_model(upstream)
        self.assertEqual([completion.status for completion in outcome.completions], [OK])


class CaseCheckTest(unittest.TestCase):
    def test_check_fails_on_edited_case(self):
        with tempfile.TemporaryDirectory() as folder:
            self.assertEqual(quiet(main, ["cases", "--out", folder]), 0)
            self.assertEqual(quiet(main, ["check", "--cases", folder]), 0)
            writes = Path(folder) / "errors" / "writes.txt"
            lines = writes.read_text().splitlines()
            lines[5] = lines[5][:-1] + ("0" if lines[5][-1] != "0" else "1")
            writes.write_text("\n".join(lines) + "\n")
            self.assertEqual(quiet(main, ["check", "--cases", folder]), 1)


if __name__ == "__main__":
    unittest.main()
