#!/usr/bin/env python3
"""Self-test of the navan_hash port model."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from navan_model import (  # noqa: E402
    ADDR_COLUMN_MASK, ADDR_CONTROL, ADDR_KEY_MASK, ADDR_SEED, ADDR_SELECT,
    OP_READ, OP_WRITE, Inputs, NavanHash, container, pack_command,
)

LATENCY = 5


class Bench:
    """Drives the model one edge at a time and keeps every output."""

    def __init__(self, ways=3):
        self.model = NavanHash(ways)
        self.outputs = []
        self.reset()

    def edge(self, valid=0, cfg=0, data=0, core_rst_n=1):
        inputs = Inputs(core_rst_n=core_rst_n, phv_in_valid=valid, phv_in_cfg=cfg, phv_in_data=data)
        self.outputs.append(self.model.step(inputs))
        return len(self.outputs) - 1

    def reset(self):
        for _ in range(6):
            self.edge(core_rst_n=0)
        for _ in range(4):
            self.edge()

    def idle(self, count=1):
        for _ in range(count):
            self.edge()

    def write(self, tile, address, value, hop=0):
        data = pack_command(OP_WRITE, hop, tile, address) | (value << 16)
        return self.edge(1, 1, data)

    def read(self, tile, address):
        return self.edge(1, 1, pack_command(OP_READ, 0, tile, address))

    def lookup(self, data):
        return self.edge(1, 0, data)

    def out(self, sample):
        while len(self.outputs) <= sample + LATENCY:
            self.edge()
        return self.outputs[sample + LATENCY]

    def read_value(self, sample):
        return (self.out(sample).phv_out_data >> 16) & 0xFFFF_FFFF


def simple_tile(bench, tile, seed_high=0):
    # key = {container 4, container 3}, hash bit j = key bit j
    bench.write(tile, ADDR_SELECT, 3 | (4 << 5))
    bench.write(tile, ADDR_KEY_MASK, 0xFFFF_FFFF)
    bench.write(tile, ADDR_KEY_MASK + 1, 0)
    bench.write(tile, ADDR_KEY_MASK + 2, 0)
    bench.write(tile, ADDR_SEED, 0)
    bench.write(tile, ADDR_SEED + 1, seed_high)
    for j in range(bench.model.hash_bits):
        for word in range(3):
            value = 1 << (j - 32 * word) if 32 * word <= j < 32 * word + 32 else 0
            bench.write(tile, ADDR_COLUMN_MASK + 3 * j + word, value)
    bench.write(tile, ADDR_CONTROL, 1)


def phv(*containers):
    data = 0
    for index, value in containers:
        data |= value << (16 * index)
    return data


class ModelTest(unittest.TestCase):

    def test_hand_worked_lookup(self):
        bench = Bench(ways=3)
        simple_tile(bench, 2, seed_high=0x3F)
        sample = bench.lookup(phv((3, 0xBEEF), (4, 0x1234)))
        out = bench.out(sample)
        self.assertEqual(out.result_valid, 1 << 2)
        index = (out.result_index >> 60) & ((1 << 30) - 1)
        self.assertEqual([index & 0x3FF, (index >> 10) & 0x3FF, index >> 20], [0x2EF, 0x12F, 0x123])
        self.assertEqual((out.result_tag >> 16) & 0xFF, 0xFC)
        self.assertEqual(out.phv_out_data, phv((3, 0xBEEF), (4, 0x1234)))

    def test_interface_example(self):
        # the lookup example of the interface document
        bench = Bench(ways=2)
        bench.write(2, ADDR_SELECT, 3)
        bench.write(2, ADDR_KEY_MASK, 0x0000_FFFF)
        bench.write(2, ADDR_KEY_MASK + 1, 0)
        bench.write(2, ADDR_KEY_MASK + 2, 0)
        for j in range(28):
            for word in range(3):
                bench.write(2, ADDR_COLUMN_MASK + 3 * j + word, 1 << j if word == 0 and j < 16 else 0)
        bench.write(2, ADDR_SEED, 0x0FC0_0000)
        bench.write(2, ADDR_CONTROL, 1)
        out = bench.out(bench.lookup(phv((3, 0xABCD))))
        self.assertEqual(out.result_valid, 0b100)
        self.assertEqual((out.result_index >> 40) & ((1 << 20) - 1), (0x02A << 10) | 0x3CD)
        self.assertEqual((out.result_tag >> 16) & 0xFF, 0xFC)

    def test_three_way_example(self):
        # the same lookup at three ways, with the seed in two words
        bench = Bench(ways=3)
        bench.write(2, ADDR_SELECT, 3)
        bench.write(2, ADDR_KEY_MASK, 0x0000_FFFF)
        bench.write(2, ADDR_KEY_MASK + 1, 0)
        bench.write(2, ADDR_KEY_MASK + 2, 0)
        for j in range(38):
            for word in range(3):
                bench.write(2, ADDR_COLUMN_MASK + 3 * j + word, 1 << j if word == 0 and j < 16 else 0)
        bench.write(2, ADDR_SEED, 0)
        bench.write(2, ADDR_SEED + 1, 0x3F)
        bench.write(2, ADDR_CONTROL, 1)
        out = bench.out(bench.lookup(phv((3, 0xABCD))))
        self.assertEqual(out.result_valid, 0b100)
        self.assertEqual((out.result_index >> 60) & ((1 << 30) - 1), (0x000 << 20) | (0x02A << 10) | 0x3CD)
        self.assertEqual((out.result_tag >> 16) & 0xFF, 0xFC)

    def test_interface_commands(self):
        # container 0 examples of the interface document
        bench = Bench()
        served = bench.edge(1, 1, 0x4101)
        passing = bench.edge(1, 1, 0x8B80)
        self.assertEqual(container(bench.out(served).phv_out_data, 0), 0xC101)
        self.assertEqual(container(bench.out(passing).phv_out_data, 0), 0x8780)

    def test_latency_and_idle(self):
        bench = Bench()
        simple_tile(bench, 0)
        bench.idle(8)
        sample = bench.lookup(0x1234)
        bench.idle(8)
        valid = [bench.outputs[sample + offset].result_valid for offset in range(8)]
        self.assertEqual(valid, [0, 0, 0, 0, 0, 1, 0, 0])
        self.assertEqual(bench.outputs[sample + LATENCY].phv_out_valid, 1)
        self.assertEqual(bench.outputs[sample + LATENCY + 1].phv_out_valid, 0)

    def test_write_ahead_and_behind_lookup(self):
        bench = Bench()
        simple_tile(bench, 1)
        data = phv((3, 0x00AA), (5, 0x0055))
        ahead = bench.lookup(data)
        bench.write(1, ADDR_SELECT, 5 | (4 << 5))
        behind = bench.lookup(data)
        index = lambda sample: (bench.out(sample).result_index >> 30) & 0x3FF
        self.assertEqual(index(ahead), 0x0AA)
        self.assertEqual(index(behind), 0x055)

    def test_column_mask_ahead_and_behind(self):
        bench = Bench()
        simple_tile(bench, 1)
        data = phv((3, 0x0001))
        ahead = bench.lookup(data)
        bench.write(1, ADDR_COLUMN_MASK + 3 * 5, 1)
        behind = bench.lookup(data)
        self.assertEqual((bench.out(ahead).result_index >> 30) & 0x3FF, 0x001)
        self.assertEqual((bench.out(behind).result_index >> 30) & 0x3FF, 0x021)

    def test_read_and_write_back_to_back(self):
        bench = Bench()
        for address in (ADDR_CONTROL, ADDR_SELECT, ADDR_KEY_MASK, ADDR_SEED, ADDR_COLUMN_MASK + 7):
            bench.write(6, address, 0)
            first = bench.read(6, address)
            bench.write(6, address, 1)
            second = bench.read(6, address)
            self.assertEqual(bench.read_value(first), 0, address)
            self.assertEqual(bench.read_value(second), 1, address)
            self.assertEqual(container(bench.out(first).phv_out_data, 0) >> 14, 0b11)

    def test_register_widths_and_unmapped(self):
        bench = Bench(ways=2)
        for address in (ADDR_CONTROL, ADDR_SELECT, ADDR_SEED, ADDR_SEED + 1, 7, 8 + 3 * 28, 127):
            bench.write(3, address, 0xFFFF_FFFF)
        samples = [bench.read(3, address) for address in (ADDR_CONTROL, ADDR_SELECT, ADDR_SEED, ADDR_SEED + 1, 7, 8 + 3 * 28, 127)]
        values = [bench.read_value(sample) for sample in samples]
        self.assertEqual(values, [1, 0x3FFF_FFFF, 0x0FFF_FFFF, 0, 0, 0, 0])

    def test_hop_count(self):
        bench = Bench()
        bench.write(0, ADDR_KEY_MASK, 0x1111)
        passing = bench.write(0, ADDR_KEY_MASK, 0x2222, hop=15)
        unserved = bench.edge(1, 1, pack_command(0b00, 0, 0, ADDR_KEY_MASK))
        check = bench.read(0, ADDR_KEY_MASK)
        self.assertEqual(container(bench.out(passing).phv_out_data, 0), pack_command(OP_WRITE, 14, 0, ADDR_KEY_MASK))
        self.assertEqual(container(bench.out(unserved).phv_out_data, 0), pack_command(0b00, 0, 0, ADDR_KEY_MASK))
        self.assertEqual(bench.read_value(check), 0x1111)

    def test_flag_without_valid_is_idle(self):
        bench = Bench()
        bench.write(4, ADDR_SELECT, 7)
        sample = bench.edge(0, 1, pack_command(OP_WRITE, 0, 4, ADDR_SELECT) | (9 << 16))
        check = bench.read(4, ADDR_SELECT)
        out = bench.out(sample)
        self.assertEqual((out.phv_out_valid, out.phv_out_cfg), (0, 0))
        self.assertEqual(container(out.phv_out_data, 0) >> 14, OP_WRITE)
        self.assertEqual(bench.read_value(check), 7)

    def test_reset_acts_at_fourth_edge(self):
        bench = Bench()
        simple_tile(bench, 5)
        bench.idle(8)
        for _ in range(6):
            bench.lookup(0xFFFF)
        first_low = len(bench.outputs)
        for _ in range(4):
            bench.edge(1, 0, 0xFFFF, core_rst_n=0)
        outs = bench.outputs[first_low:]
        self.assertEqual([out.phv_out_valid for out in outs], [1, 1, 1, 0])
        self.assertEqual([out.result_valid for out in outs], [1 << 5] * 3 + [0])
        self.assertEqual(bench.model.tiles[5].enable, 0)

    def test_writes_around_reset_edge(self):
        bench = Bench()
        for address in (ADDR_SELECT, ADDR_KEY_MASK, ADDR_SEED, ADDR_COLUMN_MASK):
            bench.write(2, address, 1)
        bench.idle(6)
        bench.write(2, ADDR_SEED, 7)
        bench.edge(1, 1, pack_command(OP_WRITE, 0, 2, ADDR_COLUMN_MASK) | (5 << 16), core_rst_n=0)
        bench.edge(1, 1, pack_command(OP_WRITE, 0, 2, ADDR_SELECT) | (2 << 16), core_rst_n=0)
        bench.edge(1, 1, pack_command(OP_WRITE, 0, 2, ADDR_KEY_MASK) | (9 << 16), core_rst_n=0)
        bench.edge(core_rst_n=0)
        tile = bench.model.tiles[2]
        self.assertEqual(tile.seed[0], 7)
        self.assertIsNone(tile.column_mask[0][0])
        self.assertIsNone(tile.select)
        self.assertEqual(tile.key_mask[0], 1)


if __name__ == "__main__":
    unittest.main(verbosity=2)
