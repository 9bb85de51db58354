import filecmp
import random
import tempfile
import unittest
from pathlib import Path

import numpy as np

from oracle import fp32

import fvs_model as fvs
import kernel
import make_cases

GAMMA_VALUE = 1.4
SIGN = fp32.SIGN


def small_chip(lanes=2, sources=None, dt_cap=1e-4, layouts=None, steps=2):
    case = make_cases.Case("test", lanes)
    layouts = layouts or [(16, 8, [make_cases.intake(tile), make_cases.exhaust(tile)]) for tile in range(fvs.TILES)]
    if sources is None:
        sources = {4 * tile: (fvs.HOST, 0, False) for tile in range(fvs.TILES)}
        sources[11] = (fvs.PARTNER, 12, False)
        sources[12] = (fvs.PARTNER, 11, True)
    make_cases.configure(case, layouts, sources, steps, dt_cap=dt_cap)
    return case


def host_values(step):
    return {4 * tile: make_cases.plenum(step) for tile in range(fvs.TILES)}


# SCALAR STAGE
#
# One stage of every tile written with plain loops over scalar words, apart from
# the model's flat numbering, to check the model's gathers and scatters.

def scalar_minmod(left, right):
    if fp32.is_nan(left) or fp32.is_nan(right):
        return fp32.QNAN
    if fp32.is_zero(left) or fp32.is_zero(right) or (left ^ right) & SIGN:
        return fp32.ZERO
    return left if (left & fp32.MAGNITUDE) <= (right & fp32.MAGNITUDE) else right


def scalar_step(chip, step, values, stages=(1, 2)):
    tiles = chip.tiles
    parity = step & 1
    for stage in stages:
        prim = [tile.memory[fvs.PRIM].copy() for tile in tiles]

        def ghost(tile, end):
            source = chip.ghost_source[4 * tile.index + end]
            if source & 3 == fvs.HOST:
                return [int(x) for x in values[4 * tile.index + end][:3]]
            if source & 3 == fvs.WALL:
                other, other_end, negate = tile, end, True
            else:
                partner = (source >> 8) & 31
                other, other_end, negate = tiles[partner // 4], partner % 4, bool(source >> 16 & 1)
            row = [int(x) for x in prim[other.index][other.end_cell(other_end)][:3]]
            if negate:
                row[1] ^= SIGN
            return row

        results = []
        for tile in tiles:
            gamma, gm1, igm1 = (tile.registers[key] for key in (fvs.GAMMA, fvs.GM1, fvs.IGM1))
            lam = tile.lam[parity][stage - 1]
            rows = {}
            runners = [(0, tile.split, 0, 1), (tile.split, tile.cells, 2, 3)]
            if tile.split == tile.cells:
                runners = [(0, tile.cells, 0, 3)]
            for first, stop, left_end, right_end in runners:
                state = {cell: [int(x) for x in prim[tile.index][cell][:3]] for cell in range(first, stop)}
                state[first - 1] = ghost(tile, left_end)
                state[stop] = ghost(tile, right_end)
                slope = {first - 1: [0, 0, 0], stop: [0, 0, 0]}
                for cell in range(first, stop):
                    slope[cell] = [fp32.half(scalar_minmod(fp32.sum(state[cell][k], state[cell - 1][k] ^ SIGN),
                                                           fp32.sum(state[cell + 1][k], state[cell][k] ^ SIGN)),
                                             fp32.NEGZERO) for k in range(3)]
                flux = {}
                for face in range(first, stop + 1):
                    area = tile.registers[fvs.AREA_A if first == 0 else fvs.AREA_B] if face == first \
                        else int(tile.memory[fvs.SLOPE][face - 1][3])
                    inputs = {"face_area": area, "igm1": igm1, "zero": 0, "negzero": fp32.NEGZERO}
                    for side, cell in (("L", face - 1), ("R", face)):
                        for k, name in enumerate(("rho", "u", "p")):
                            inputs["%s_%s" % (side, name)] = state[cell][k]
                            inputs["%s_h%s" % (side, name)] = slope[cell][k]
                    fvs.evaluate(kernel.FACE, inputs, gamma, fp32.SCALAR)
                    flux[face] = [inputs["F0"], inputs["F1"], inputs["F2"]]
                for cell in range(first, stop):
                    values_cell = {"F0": flux[cell + 1][0], "F1": flux[cell + 1][1], "F2": flux[cell + 1][2],
                                   "carry_0": flux[cell][0], "carry_1": flux[cell][1], "carry_2": flux[cell][2],
                                   "own_p": state[cell][2], "own_darea": int(prim[tile.index][cell][3]),
                                   "lam": lam, "gm1": gm1, "igm1": igm1, "zero": 0, "negzero": fp32.NEGZERO}
                    cons = tile.memory[fvs.CONS][cell]
                    for k in range(3):
                        values_cell["cons_%d" % k] = int(cons[k])
                    values_cell["cons_area"] = int(cons[3])
                    fvs.evaluate(kernel.RESIDUAL_UP + kernel.UPDATE, values_cell, gamma, fp32.SCALAR)
                    written = ("H0", "H1", "H2") if stage == 1 else ("Q0", "Q1", "Q2")
                    rows[cell] = (slope[cell], [values_cell[name] for name in ("rho", "u", "p")],
                                  [values_cell[name] for name in written])
            results.append(rows)
        for tile, rows in zip(tiles, results):
            for cell, (slope_row, prim_row, cons_row) in rows.items():
                tile.memory[fvs.SLOPE][cell][:3] = slope_row
                tile.memory[fvs.PRIM][cell][:3] = prim_row
                tile.memory[fvs.CONS][cell][:3] = cons_row


class Kernel(unittest.TestCase):

    def test_residual_is_the_same_in_both_directions(self):
        rng = random.Random(5)
        for _ in range(500):
            left = [fp32.from_float(rng.uniform(-1e3, 1e3)) for _ in range(3)]
            right = [fp32.from_float(rng.uniform(-1e3, 1e3)) for _ in range(3)]
            common = {"own_p": fp32.from_float(rng.uniform(1e4, 1e5)),
                      "own_darea": fp32.from_float(rng.uniform(-1e-5, 1e-5))}
            up = dict(common, **{"carry_%d" % k: left[k] for k in range(3)}, **{"F%d" % k: right[k] for k in range(3)})
            down = dict(common, **{"carry_%d" % k: right[k] for k in range(3)}, **{"F%d" % k: left[k] for k in range(3)})
            fvs.evaluate(kernel.RESIDUAL_UP, up, 0, fp32.SCALAR)
            fvs.evaluate(kernel.RESIDUAL_DOWN, down, 0, fp32.SCALAR)
            self.assertEqual([up[name] for name in ("R0", "R1", "R2")], [down[name] for name in ("R0", "R1", "R2")])

    def test_array_evaluation_matches_scalar(self):
        rng = np.random.default_rng(7)
        count = 300
        gamma, gm1, igm1 = fvs.gas_constants(GAMMA_VALUE)

        def draw(low, high, signed=False):
            values = rng.uniform(low, high, count) * (rng.choice([-1, 1], count) if signed else 1)
            return np.array([fp32.from_float(float(v)) for v in values], dtype=np.uint32)
        inputs = {"face_area": draw(1e-4, 1e-3), "igm1": np.uint32(igm1), "gm1": np.uint32(gm1),
                  "zero": np.uint32(0), "negzero": np.uint32(fp32.NEGZERO), "lam": draw(1e-4, 1e-2),
                  "own_p": draw(5e4, 2e5), "own_darea": draw(0, 1e-5, True), "cons_area": draw(1e-4, 1e-3)}
        for side in ("L", "R"):
            inputs[side + "_rho"] = draw(0.3, 3)
            inputs[side + "_u"] = draw(0, 600, True)
            inputs[side + "_p"] = draw(5e4, 3e5)
            for name in ("hrho", "hu", "hp"):
                inputs["%s_%s" % (side, name)] = draw(0, 1e-2, True)
        for k, (low, high) in enumerate(((1e-4, 3e-3), (0, 0.5), (100, 800))):
            inputs["cons_%d" % k] = draw(low, high, k == 1)
            inputs["carry_%d" % k] = draw(low, high, True)
        operations = kernel.operations("up")
        array_values = fvs.evaluate(operations, dict(inputs), np.uint32(gamma))
        for index in range(count):
            scalar = {name: int(value if np.ndim(value) == 0 else value[index]) for name, value in inputs.items()}
            fvs.evaluate(operations, scalar, gamma, fp32.SCALAR)
            for result, _, _ in operations:
                self.assertEqual(int(array_values[result][index]), scalar[result], "%s of item %d" % (result, index))


class Machine(unittest.TestCase):

    def test_step_matches_scalar_stage(self):
        case = small_chip()
        chip = case.chip
        reference = small_chip().chip
        reference.start()
        for step in range(2):
            case.send(make_cases.boundary(host_values(step)), start=step == 0)
            self.assertEqual(chip.step_count, step + 1)
            values = np.array([fvs.beat_row(data) for data, _ in make_cases.boundary(host_values(step))[1:]],
                              dtype=np.uint32)
            for tile in reference.tiles:
                tile.load_dt(step & 1, chip.history[step + 1]["dt"])
            scalar_step(reference, step, values)
            for tile, want in zip(chip.tiles, reference.tiles):
                for memory in range(3):
                    np.testing.assert_array_equal(tile.memory[memory], want.memory[memory],
                                                  "tile %d memory %d step %d" % (tile.index, memory, step))

    def test_rest_stays_at_rest(self):
        rest = make_cases.uniform(1.2, 0.0, 1.0e5)
        layouts = [(16, 8, [rest, rest]) for _ in range(fvs.TILES)]
        case = small_chip(sources={}, layouts=layouts, steps=3)
        before = [tile.memory[fvs.PRIM].copy() for tile in case.chip.tiles]
        for step in range(3):
            case.send(make_cases.boundary({}), start=step == 0)
        self.assertEqual(case.chip.step_count, 3)
        for tile, rows in zip(case.chip.tiles, before):
            np.testing.assert_array_equal(tile.memory[fvs.PRIM], rows)

    def test_tiles_are_independent(self):
        layouts = [(16, 8, [make_cases.intake(tile), make_cases.exhaust(tile)]) for tile in range(fvs.TILES)]
        changed = list(layouts)
        changed[3] = (24, 10, [make_cases.exhaust(1), make_cases.intake(2)])
        sources = {0: (fvs.HOST, 0, False)}
        # The cap sets dt, so tile 3 can reach tile 0 through nothing else.
        first = small_chip(sources=sources, layouts=layouts, dt_cap=1e-6)
        second = small_chip(sources=sources, layouts=changed, dt_cap=1e-6)
        for case in (first, second):
            for step in range(2):
                case.send(make_cases.boundary(host_values(step)), start=step == 0)
        for memory in range(3):
            np.testing.assert_array_equal(first.chip.tiles[0].memory[memory], second.chip.tiles[0].memory[memory])
        self.assertNotEqual(first.chip.tiles[3].wave, second.chip.tiles[3].wave)

    def test_speed_pass_and_cfl(self):
        rest = make_cases.uniform(1.2, -7.0, 1.0e5)
        case = small_chip(sources={}, layouts=[(16, 8, [rest, rest])] * fvs.TILES)
        chip = case.chip
        rho, u, p = (int(x) for x in chip.tiles[0].memory[fvs.PRIM][0][:3])
        case.send(make_cases.boundary({}), start=True)
        speed = fp32.sum(u & fp32.MAGNITUDE, fp32.sqrtg(fp32.div(p, rho), chip.tiles[0].registers[fvs.GAMMA]))
        self.assertEqual(chip.history[0]["waves"], [speed] * fvs.TILES)
        cfl_dx = chip.top[fvs.TOP_CFL_DX]
        self.assertEqual(chip.history[1]["dt"], fp32.min(chip.top[fvs.TOP_DT_MAX], fp32.div_rz(cfl_dx, speed)))

    def test_nan_ghost_speed_stops_the_run(self):
        case = small_chip()
        values = host_values(0)
        values[4] = (1.2, 0.0, 1.0e5, float("nan"))
        case.send(make_cases.boundary(values), start=True)
        chip = case.chip
        self.assertFalse(chip.running)
        self.assertEqual(chip.step_count, 0)
        error = fvs.fields(chip.outputs[-1][0][0])
        self.assertEqual(error["type"], fvs.ERROR)
        self.assertEqual(error["immediate"], 0x13F)

    def test_error_replaces_end_states(self):
        case, _ = make_cases.nonphysical(2)
        types = [fvs.fields(packet[0][0])["type"] for packet in case.chip.outputs]
        self.assertEqual(types[:2], [fvs.END_STATES, fvs.ERROR])
        self.assertEqual(fvs.fields(case.chip.outputs[1][0][0])["immediate"], 0x08)

    def test_layout(self):
        case = small_chip(layouts=[(16, 8, [make_cases.intake(0), make_cases.exhaust(0)])] * 5
                          + [(10, 10, [make_cases.intake(1)])])
        case.send(make_cases.boundary(host_values(0)), start=True)
        layout = case.chip.layout
        for tile in range(5):
            self.assertEqual(len(layout.faces_of(tile)), 18)
        self.assertEqual(len(layout.faces_of(5)), 11)
        self.assertEqual(layout.face_right[layout.faces_of(5)[-1]], layout.count + 23)


class Packets(unittest.TestCase):

    def test_registers_and_rows(self):
        chip = fvs.Chip(lanes=2)
        chip.send(fvs.register_read(fvs.TARGET_TOP, fvs.TOP_ID))
        self.assertEqual(fvs.fields(chip.outputs[-1][0][0])["immediate"], 0x62100001)
        chip.send(fvs.register_write(fvs.TARGET_ALL, fvs.SPLIT, 0xFFFF))
        chip.send(fvs.register_read(4, fvs.SPLIT))
        self.assertEqual(fvs.fields(chip.outputs[-1][0][0])["immediate"], 0x1FF)
        rows = [(k, k + 1, k + 2, 0xFFFFFFFF - k) for k in range(5)]
        chip.send(fvs.row_write(3, fvs.CONS, 250, rows))
        chip.send(fvs.row_read(3, fvs.CONS, 250, 5))
        answer = chip.outputs[-1]
        self.assertEqual(fvs.fields(answer[0][0]), fvs.fields(fvs.header(fvs.ROW_DATA, 3, fvs.CONS, 250, 5)))
        self.assertEqual([fvs.beat_row(data) for data, _ in answer[1:]], [list(row) for row in rows])
        self.assertEqual([last for _, last in answer], [False] * 5 + [True])

    def test_dropped_packets(self):
        chip = fvs.Chip(lanes=2)
        chip.send(fvs.packet(fvs.header(7)))
        chip.send(fvs.packet(fvs.header(fvs.REGISTER_WRITE, count=1)))
        chip.send(fvs.packet(fvs.header(fvs.ROW_WRITE, 0, fvs.PRIM, 0, 3), [1, 2]))
        chip.send(fvs.packet(fvs.header(fvs.BOUNDARY, fvs.TARGET_TOP, count=23), [0] * 23))
        chip.send(fvs.packet(fvs.header(fvs.ROW_READ, 9, fvs.PRIM, 0, 1)))
        chip.send(fvs.packet(fvs.header(fvs.REGISTER_READ, 8, 0)))
        self.assertEqual(len(chip.outputs), 0)
        self.assertEqual(list(chip.tiles[0].memory[fvs.PRIM][1]), [2, 0, 0, 0])
        chip.send(fvs.register_read(fvs.TARGET_TOP, fvs.TOP_STATUS))
        self.assertEqual(fvs.fields(chip.outputs[-1][0][0])["immediate"], 6 << 16)

    def test_bist(self):
        chip = fvs.Chip(lanes=2)
        chip.send(fvs.row_write(0, fvs.PRIM, 0, [(1, 2, 3, 4)]))
        chip.send(fvs.bist_packet(0))
        self.assertEqual(fvs.fields(chip.outputs[-1][0][0])["immediate"], 0x80000000)
        chip.send(fvs.row_read(0, fvs.PRIM, 0, 1))
        self.assertEqual(chip.outputs[-1][1][0], 0)


class Cases(unittest.TestCase):

    def test_committed_cases_are_current(self):
        committed = fvs.ROOT / "tests" / "cases"
        with tempfile.TemporaryDirectory() as folder:
            for name, build in make_cases.CASES.items():
                case, extra = build(fvs.package_lanes())
                case.write(Path(folder) / name, extra)
                for file in ("in.hex", "out.hex", "meta.txt"):
                    self.assertTrue(filecmp.cmp(Path(folder) / name / file, committed / name / file, shallow=False),
                                    "%s/%s differs from the generator's output" % (name, file))

    def test_case_format(self):
        case, _ = make_cases.small(2)
        with tempfile.TemporaryDirectory() as folder:
            case.write(Path(folder), {})
            lines = (Path(folder) / "in.hex").read_text().split()
            self.assertTrue(all(len(line) == 33 for line in lines))
            self.assertEqual(int(lines[-1][0], 16), make_cases.FLAG_END)
            starts = [line for line in lines if int(line[0], 16) & make_cases.FLAG_START]
            self.assertEqual(len(starts), 1)
            out = (Path(folder) / "out.hex").read_text().split()
            self.assertEqual(sum(int(line[0], 16) & 1 for line in out), len(case.chip.outputs))


if __name__ == "__main__":
    unittest.main()
