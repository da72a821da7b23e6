import copy
import unittest

import sce_model as model

ONES = model.MASK64
WORD_A = 0x0123456789ABCDEF
WORD_B = 0xFEDCBA9876543210


class ControlWords(unittest.TestCase):
    def test_kinds(self):
        self.assertEqual(model.decode_control(0x0000000000000003), (model.REPEAT, 4))
        self.assertEqual(model.decode_control(0x4000000000000000), (model.FILL0, 1))
        self.assertEqual(model.decode_control(0x800000000000FFFF), (model.FILL1, 65536))
        self.assertEqual(model.decode_control(0xC000000000000002), (model.LITERAL, 3))

    def test_ignored_bits(self):
        self.assertEqual(model.decode_control(0x3FFFFFFFFFFF0000), (model.REPEAT, 1))
        self.assertEqual(model.decode_control(0xC00000000ABC0001), (model.LITERAL, 2))

    def test_encoding(self):
        self.assertEqual(model.control_word(model.FILL1, 16), 0x800000000000000F)
        self.assertEqual(model.control_word(model.LITERAL, 1, 0x1), 0xC000000000010000)

    def test_expand(self):
        words = [
            0x0000000000000001,
            0xC000000000000001, WORD_A, WORD_B,
            0x0000000000000000,
            0x8000000000000000,
            0x0000000000000001,
            0x4000000000000000,
            0x0000000000000000,
        ]
        slices, last = model.expand(words)
        self.assertEqual(slices, [0, 0, WORD_A, WORD_B, WORD_B, ONES, ONES, ONES, 0, 0])
        self.assertEqual(last, 0)

    def test_one_and_half(self):
        words = [0xC000000000000000, WORD_A, 0x4000000000000000] * 2
        self.assertEqual(model.expand(words)[0], [WORD_A, 0, WORD_A, 0])

    def test_cut_literal(self):
        with self.assertRaises(model.StreamError):
            model.expand([0xC000000000000002, WORD_A])


class Sequencer(unittest.TestCase):
    steps = [0x00020001, 0x00000001, 0x00310000, 0x00000000] + [0] * 12

    def test_loop(self):
        loop_value = 0x00030201
        self.assertEqual(model.step_order(loop_value, 1), [0, 1, 2, 1, 2, 3])
        self.assertEqual(model.count_shifts(self.steps, loop_value, 1), 5)
        plan = model.advances(self.steps, loop_value, 1)
        self.assertEqual([model.step_code(advance) for advance in plan],
                         [0x20, 0x20, 0x30, 0x30, 0x03, 0x30, 0x30, 0x03, 0x30])
        shifts = [(advance.cycle, advance.pattern) for advance in plan if advance.kind == model.SHIFT]
        self.assertEqual(shifts, [(2, 0xFFFFFF), (3, 0xFFFFFF), (5, 0), (6, 0), (8, 1)])

    def test_degenerate_loop(self):
        self.assertEqual(model.step_order(0x00010102, 7), [0, 1])
        self.assertEqual(model.step_order(0x00010200, 7), [0, 1])

    def test_idle_kinds(self):
        self.assertEqual(model.step_fields(0x00030004), (model.IDLE, 5, 0))
        self.assertEqual(model.step_fields(0x00A1FFFF), (model.CAPTURE, 65536, 0xA))


class Datapath(unittest.TestCase):
    def test_load_crossbar(self):
        offsets = [0] * 64
        offsets[0] = 0x3F
        offsets[5] = 0x02
        data = (1 << 63) | (1 << 7)
        self.assertEqual(model.load_crossbar(data, offsets, 64), (1 << 0) | (1 << 5) | (1 << 7) | (1 << 63))

    def test_unload_crossbar(self):
        offsets = [0] * 64
        offsets[0] = 0x02
        offsets[63] = 0x30
        data = (1 << 2) | (1 << 47)
        self.assertEqual(model.unload_crossbar(data, offsets, 64), (1 << 0) | (1 << 2) | (1 << 63) | (1 << 47))

    def test_every_offset(self):
        for offset in range(-16, 16):
            offsets = [offset & 0x3F] * 64
            for reach in (32, 64):
                self.assertEqual(model.load_crossbar(1 << 5, offsets, reach), 1 << ((5 - offset) % 64))
                self.assertEqual(model.unload_crossbar(1 << 5, offsets, reach), 1 << ((5 - offset) % 64))

    def test_reach(self):
        self.assertEqual(model.map_offset(0x3F, 64), -1)
        self.assertEqual(model.map_offset(0x20, 64), -32)
        self.assertEqual(model.map_offset(0x20, 32), 0)
        self.assertEqual(model.map_offset(0x30, 32), -16)

    def test_fail_vector(self):
        self.assertEqual(model.fail_vector(0xFF, 0x0F, 0x30), 0xC0)

    def test_disable(self):
        # chain 7 fails, 6 is masked, 5 disabled, 4 both
        self.assertEqual(model.fail_vector(0xF0, 0x00, 0x50, 0x30), 0x80)
        self.assertEqual(model.fail_vector(ONES, 0, 0, ONES), 0)
        self.assertEqual(model.misr_step(0x80000001, 0x04C11DB7, 0x0000000F000000F0, 0, 0x0000000F00000000),
                         0x04C11D45)
        self.assertEqual(model.misr_step(0x80000001, 0x04C11DB7, 0x0000000F000000F0, 0x0000000300000000,
                                         0x0000000C00000000), 0x04C11D45)

    def test_misr(self):
        self.assertEqual(model.misr_step(0x80000001, 0x04C11DB7, 0x0000000F000000F0, 0), 0x04C11D4A)
        self.assertEqual(model.misr_step(0x80000001, 0x04C11DB7, 0x0000000F000000F0, 0x0000000F00000000),
                         0x04C11D45)
        self.assertEqual(model.misr_step(0x00000001, 0x04C11DB7, 0x0000000100000000, 0), 0x00000003)

    def test_record(self):
        record = model.fail_record(0x8000000000000001, 0x12, 0xFFFFFF, 5, True, True)
        self.assertEqual("%032x" % record, "800000000000000100000012ffffffa3")
        self.assertEqual(model.record_fields(record)["slice"], 5)


class Engine(unittest.TestCase):
    def test_reset_values(self):
        engine = model.Engine()
        self.assertEqual(engine.read(0x0000), 0x5CE00001)
        self.assertEqual(engine.read(0x1010), 0x04C11DB7)
        self.assertEqual(engine.read(0xF018), 0xFFFFFFFF)
        self.assertEqual(engine.read(0x9000), 0)

    def test_disable_registers(self):
        engine = model.Engine()
        self.assertEqual(engine.read(0x1028), 0)
        self.assertEqual(engine.read(0x802C), 0)
        engine.write(0xF028, 0x12345678)
        engine.write(0x302C, 0x9ABCDEF0)
        engine.write(0x402C, 0xFFFFFFFF, 0xE)
        self.assertEqual(engine.read(0x8028), 0x12345678)
        self.assertEqual(engine.read(0x402C), 0)
        self.assertEqual(engine.read(0xF02C), 0x9ABCDEF0)
        self.assertEqual(engine.slices[2].disable, 0x9ABCDEF012345678)
        engine.reset_core()
        self.assertEqual(engine.read(0xF028), 0)

    def test_write_timing(self):
        self.assertEqual([model.slice_arrival(100, number) for number in range(8)], [104] * 8)
        self.assertEqual(model.first_affected(103, [100, 101, 102, 103, 104]), 3)
        self.assertEqual(model.first_affected(90, [100, 101]), 0)
        self.assertEqual(model.first_affected(110, [100, 101]), 2)

    def test_strobes_and_broadcast(self):
        engine = model.Engine()
        engine.write(0xF008, 0xFFFFFFFF)
        engine.write(0x2008, 0, 0x7)
        self.assertEqual(engine.read(0x2008), 0x000F0F0F)
        engine.write(0x3008, 0)
        self.assertEqual(engine.read(0x3008), 0)
        self.assertEqual(engine.read(0xF008), 0x000F0F0F)

    def test_run(self):
        engine = model.Engine()
        engine.write(0xF040, 0x00000001)
        engine.write(0xF044, 0x00810000)
        engine.write(0xF048, 0x00000000)
        engine.write(0xF008, 0x00020000)
        engine.write(0x1000, model.CTRL_HALT_ENABLE)
        self.assertTrue(engine.start())
        streams = [[[0x0000000000000002], [0x8000000000000002], [0x4000000000000002]]
                   for _ in range(model.SLICES)]
        unloads = [[ONES, ONES, ONES] for _ in range(model.SLICES)]
        unloads[0] = [ONES, ONES ^ 0x10, ONES ^ 0x3]
        result = engine.run(streams, unloads)
        self.assertEqual(result.steps, [0x30, 0x30, 0x08, 0x30])
        self.assertEqual(["%032x" % record for record in result.slices[0].records],
                         ["000000000000001000000001ffffff03", "00000000000000030000000300000000"])
        self.assertEqual(result.slices[0].sticky, 0x13)
        self.assertEqual(result.slices[1].records, [])
        self.assertEqual(result.halt_limit, 2)
        self.assertEqual(engine.read(0x0008) & 0x3, 0x2)

    def test_disabled_chain(self):
        engine = model.Engine()
        engine.write(0xF040, 0x00000002)
        engine.write(0x102C, 0x80000000)
        engine.write(0x1000, model.CTRL_HALT_ENABLE)
        self.assertTrue(engine.start())
        streams = [[[0x0000000000000002], [0x8000000000000002], [0x4000000000000002]]
                   for _ in range(model.SLICES)]
        unloads = [[ONES, ONES, ONES] for _ in range(model.SLICES)]
        unloads[0] = [ONES ^ (1 << 63), ONES ^ (1 << 63), ONES ^ (1 << 63) ^ 1]
        result = engine.run(streams, unloads)
        self.assertEqual(result.slices[0].record_shifts, [2])
        self.assertEqual(result.slices[0].sticky, 1)
        self.assertEqual(result.halt_limit, 3)

    def test_write_during_run(self):
        engine = model.Engine()
        engine.write(0xF040, 0x00000003)
        engine.write(0xF028, 0x00000001)
        self.assertTrue(engine.start())
        streams = [[[0x0000000000000003], [0x4000000000000003], [0x4000000000000003]]
                   for _ in range(model.SLICES)]
        unloads = [[0x3] * 4 for _ in range(model.SLICES)]
        first = [1, 1, 2, 2, 3, 3, 4, 4]
        result = engine.run(streams, unloads, [(0xF028, 0x00000002, first)])
        for number in range(model.SLICES):
            fails = [model.record_fields(record)["fail"] for record in result.slices[number].records]
            self.assertEqual(fails, [0x2] * first[number] + [0x1] * (4 - first[number]))
            self.assertEqual(result.slices[number].sticky, 0x3 if first[number] < 4 else 0x2)
        self.assertEqual(engine.read(0x1028), 0x2)
        with self.assertRaises(ValueError):
            engine.start()
            engine.run(streams, unloads, [(0xF000, 0, first)])

    def test_table_during_run(self):
        engine = model.Engine()
        engine.write(0xF040, 0x00000001)
        self.assertTrue(engine.start())
        engine.write(0xF040, 0x00000005)
        engine.write(0xF008, 0x00010101)
        engine.write(0x800C, 0x00000003)
        engine.write(0xF014, 0x12345678)
        self.assertEqual(engine.read(0x1040), 0x00000001)
        self.assertEqual(engine.read(0x8008), 0)
        self.assertEqual(engine.read(0x800C), 0)
        self.assertEqual(engine.read(0x4014), 0x12345678)
        streams = [[[0x4000000000000001]] * model.STREAMS for _ in range(model.SLICES)]
        unloads = [[0, 0] for _ in range(model.SLICES)]
        result = engine.run(streams, unloads)
        self.assertEqual(result.steps, [0x30, 0x30])
        engine.write(0xF040, 0x00000005)
        self.assertEqual(engine.read(0x8040), 0x00000005)

    def test_seed_during_run(self):
        engine = model.Engine()
        engine.write(0xF040, 0x00000003)
        engine.write(0xF000, model.CTRL_SIGNATURE)
        engine.write(0xF014, 0x12345678)
        engine.write(0x3014, 0x0BADCAFE)
        self.assertTrue(engine.start())
        streams = [[[0x4000000000000003], [], [0x4000000000000003]] for _ in range(model.SLICES)]
        unloads = [[WORD_A, WORD_B, ONES, WORD_A] for _ in range(model.SLICES)]
        plain = copy.deepcopy(engine).run(streams, unloads)
        first = [number % 4 for number in range(model.SLICES)]
        result = engine.run(streams, unloads, [(0xF01C, 0x2, first)])
        for number in range(model.SLICES):
            seed = 0x0BADCAFE if number == 2 else 0x12345678
            words = result.slices[number].compressed
            self.assertEqual(words, [WORD_A, WORD_B, ONES, WORD_A])
            seeded = model.seeded_signatures(seed, model.POLY_RESET, words)
            self.assertEqual(len(seeded), 5)
            self.assertEqual(seeded[0], plain.slices[number].misr)
            self.assertEqual(seeded[4], seed)
            self.assertEqual(seeded[3], model.misr_step(seed, model.POLY_RESET, WORD_A, 0))
            self.assertEqual(result.slices[number].misr, seeded[first[number]])


if __name__ == "__main__":
    unittest.main()
