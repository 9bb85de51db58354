#!/usr/bin/env python3
import argparse
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import fp32  # noqa: E402
import kernel  # noqa: E402

BUILD = ROOT / "build" / "core" / "tests"
SOURCES = ROOT / "rtl"
THREADS = 4
SIGN = 0x80000000

RTL = ["fvs_pkg.sv", "lane_rom_pkg.sv", "tile_seq_pkg.sv", "lane_rom.sv", "lane.sv", "lane_regfile.sv",
       "lane_return.sv", "clock_gate.sv", "fp_fma.sv", "fp_add.sv", "fp_lzc.sv", "rcp_sqrt.sv",
       "rcp_sqrt_step.sv", "tile_seq_slots.sv"]
GENERATED = ("lane_rom_pkg.sv", "lane_rom.sv", "tile_seq_slots.sv")
TILE_RTL = RTL + ["tile_seq_sweep.sv", "tile_seq_speed.sv", "tile_seq.sv", "slope_unit.sv", "mbist.sv",
                  "tile_port.sv", "sram_256x128.sv", "fvs_tile.sv"]


def word(value):
    return fp32.from_float(value)


def row(*words):
    value = 0
    for index, w in enumerate(words):
        value |= (w & 0xFFFFFFFF) << (32 * index)
    return value


def functions(gamma):
    return {
        "fma": fp32.fma, "mul": fp32.mul, "sum": fp32.sum, "half": fp32.half, "min": fp32.min,
        "max": fp32.max, "sel": fp32.sel, "div": fp32.div, "sqrtg": lambda a: fp32.sqrtg(a, gamma),
    }


def evaluate(direction, values, gamma):
    table = functions(gamma)
    for result, name, operands in kernel.operations(direction):
        arguments = []
        for text in operands:
            if text[0] == "-":
                arguments.append(values[text[1:]] ^ SIGN)
            else:
                arguments.append(values[text])
        values[result] = table[name](*arguments)
    return values


# LANE VECTORS

def state(rng):
    return [word(rng.uniform(0.6, 1.4)), word(rng.uniform(-120.0, 120.0)), word(rng.uniform(6e4, 1.6e5))]


def slope(rng):
    return [word(rng.uniform(-0.01, 0.01)), word(rng.uniform(-2.0, 2.0)), word(rng.uniform(-800.0, 800.0))]


def lane_vectors(path, direction, count, seed):
    rng = random.Random(seed)
    gamma = word(1.4)
    gm1 = word(0.4)
    igm1 = fp32.div(word(1.0), gm1)
    lam = [word(2.0e-6), word(3.0e-6)]
    lam_half = [fp32.half(x, 0x80000000) for x in lam]
    cells = [state(rng) for _ in range(count + 2)]
    slopes = [slope(rng) for _ in range(count + 2)]
    areas = [word(rng.uniform(1e-3, 2e-3)) for _ in range(count + 3)]
    lines = ["%d %08x %08x %08x %08x %08x %08x %08x" % (count, gamma, gm1, igm1, lam[0], lam[1], lam_half[0],
                                                        lam_half[1])]
    carry = None
    for i in range(count):
        kind = 1 if i == 0 else 2
        stage = rng.randrange(2)
        parity = rng.randrange(2)
        left, right = cells[i], cells[i + 1]
        values = {
            "L_rho": left[0], "L_u": left[1], "L_p": left[2],
            "L_hrho": slopes[i][0], "L_hu": slopes[i][1], "L_hp": slopes[i][2],
            "R_rho": right[0], "R_u": right[1], "R_p": right[2],
            "R_hrho": slopes[i + 1][0], "R_hu": slopes[i + 1][1], "R_hp": slopes[i + 1][2],
            "face_area": areas[i + 1],
            "gm1": gm1, "igm1": igm1, "zero": 0, "negzero": 0x80000000,
            "lam": lam_half[parity] if stage else lam[parity],
        }
        own = left if direction == "up" else right
        own_darea = word(rng.uniform(-1e-4, 1e-4))
        area = word(rng.uniform(1e-3, 2e-3))
        cons = [fp32.mul(own[0], area), fp32.mul(fp32.mul(own[0], own[1]), area), word(rng.uniform(2e2, 4e2))]
        values.update({"own_p": own[2], "own_darea": own_darea, "cons_0": cons[0], "cons_1": cons[1],
                       "cons_2": cons[2], "cons_area": area})
        values.update(carry or {"carry_0": 0, "carry_1": 0, "carry_2": 0})
        values = evaluate(direction, values, gamma)
        carry = {"carry_%d" % k: values["F%d" % k] for k in range(3)}
        prim = row(values["rho"], values["u"], values["p"], 0)
        names = kernel.CONS_ROW_STAGE2 if stage else kernel.CONS_ROW_STAGE1
        cons_out = row(*[values[n] for n in names], 0)
        left_slope = row(*slopes[i], areas[i + 1])
        right_slope = row(*slopes[i + 1], areas[i + 2])
        lines.append("%d %d %d %d %032x %032x %032x %032x %032x %032x %032x %032x %08x %08x" % (
            kind, stage, parity, int(i == count - 1),
            row(*left, 0), row(*right, 0), left_slope, right_slope,
            row(own[0], own[1], own[2], own_darea), row(cons[0], cons[1], cons[2], area),
            prim, cons_out, values["SL"], values["SR"]))
    path.write_text("\n".join(lines) + "\n")


# BUILD AND RUN

def verilate(name, top, files, defines=(), base=None):
    folder = (base or BUILD) / name
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", top,
               "-Wno-fatal", "-Werror-USERFATAL", "-Wno-lint", "-Wno-style", "--assert", "-O2",
               "--Mdir", str(folder / "obj"), "-o", top] + list(defines) + [str(f) for f in files]
    log = folder / "build.log"
    with open(log, "w") as handle:
        done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=folder)
    if done.returncode != 0:
        print(log.read_text()[-3000:])
        return None
    return folder / "obj" / top


def package_lanes():
    for line in (SOURCES / "fvs_pkg.sv").read_text().splitlines():
        words = line.split()
        if words[:4] == ["parameter", "int", "LANES", "="] and words[4].rstrip(";").isdigit():
            return int(words[4].rstrip(";"))
    raise SystemExit("no LANES in the package")


def run(binary, arguments, log):
    with open(log, "w") as handle:
        done = subprocess.run([str(binary)] + arguments, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    text = log.read_text()
    return done.returncode == 0 and "TEST PASS" in text and "Assertion failed" not in text, text


# Every lane that the lane count has, in its own sweep direction: lane 0 and lane 2 sweep up, lane 1 down. At the
# package's count the lane sources are the committed ones; another count passes its generated schedule.
def lane_tests(results, lanes=None, generated=None, folder=None):
    tests = ROOT / "tests" / "tile"
    lanes = lanes or package_lanes()
    folder = folder or BUILD
    files = [generated / f if generated and f in GENERATED else SOURCES / f for f in RTL]
    files += [tests / "icg_cell.sv", tests / "tb_lane.sv"]
    defines = ["+define+FVS_LANES=%d" % lanes] if generated else []
    suffix = " at LANES = %d" % lanes if generated else ""
    for index in range(lanes):
        direction = "down" if index % 2 else "up"
        binary = verilate("lane%d" % index, "tb_lane", files, defines + ["-GINDEX=%d" % index], folder)
        for stall in (0, 20):
            name = "lane %s stall %d%%%s" % (direction, stall, suffix)
            if lanes > 2:
                name = "lane %d %s stall %d%%%s" % (index, direction, stall, suffix)
            if binary is None:
                results.append((name, False, "build failed"))
                continue
            vectors = folder / ("lane%d_%d.hex" % (index, stall))
            lane_vectors(vectors, direction, 24, seed=index * 100 + stall)
            ok, text = run(binary, ["+vectors=%s" % vectors, "+stall=%d" % stall, "+verilator+seed+%d" % (stall + 1)],
                           folder / ("lane%d_%d.log" % (index, stall)))
            results.append((name, ok, text.strip().splitlines()[-3:] if not ok else ""))


# TILE MODEL: one stage of one tile, with the specification's slopes, faces and updates

def minmod(left, right):
    if (left & 0x7FFFFFFF) > fp32.INF or (right & 0x7FFFFFFF) > fp32.INF:
        return fp32.QNAN
    if (left & 0x7FFFFFFF) and (right & 0x7FFFFFFF) and not ((left ^ right) & SIGN):
        return left if (left & 0x7FFFFFFF) <= (right & 0x7FFFFFFF) else right
    return 0


class TileModel:
    def __init__(self, cells, split, kinds, gamma, dx, area_a, area_b, prim, slope, cons, partners=None):
        self.cells, self.split, self.kinds = cells, split, kinds
        self.partners = partners or {}
        self.gamma, self.dx, self.area_a, self.area_b = gamma, dx, area_a, area_b
        self.gm1 = fp32.sum(gamma, fp32.ONE ^ SIGN)
        self.igm1 = fp32.div(fp32.ONE, self.gm1)
        self.memory = [prim, slope, cons]
        self.lam = [None, None]
        self.error = False

    def end_cell(self, end):
        return (0, self.split - 1, self.split, self.cells - 1)[end]

    def load_dt(self, parity, dt):
        lam = fp32.div(dt, self.dx)
        self.lam[parity] = (lam, fp32.half(lam, fp32.NEGZERO))

    def speed(self):
        best = 0
        for i in range(self.cells):
            rho, u, p = self.memory[0][i][:3]
            value = fp32.sum(u & 0x7FFFFFFF, fp32.sqrtg(fp32.div(p, rho), self.gamma))
            if (value & 0x7FFFFFFF) > (best & 0x7FFFFFFF):
                best = value & 0x7FFFFFFF
        return best

    def stage(self, stage, parity, host_ghosts):
        cells, split = self.cells, self.split
        prim, slope, cons = self.memory
        state = [list(prim[i][:3]) for i in range(cells)]
        ghosts = {}
        for end in ((0, 1, 2, 3) if split != cells else (0, 3)):
            if self.kinds[end] == 1:
                g = list(state[self.end_cell(end)])
                g[1] ^= SIGN
                ghosts[end] = g
            elif self.kinds[end] == 2:
                source, negate = self.partners[end]
                g = list(state[self.end_cell(source)])
                g[1] ^= SIGN if negate else 0
                ghosts[end] = g
            else:
                ghosts[end] = list(host_ghosts[end])

        def left_of(i):
            if i == 0:
                return ("g", 0)
            if i == split:
                return ("g", 2)
            return ("c", i - 1)

        def right_of(i):
            if i == cells - 1:
                return ("g", 3)
            if i == split - 1:
                return ("g", 1)
            return ("c", i + 1)

        def values_of(side):
            return ghosts[side[1]] if side[0] == "g" else state[side[1]]

        slopes = []
        for i in range(cells):
            below, above = values_of(left_of(i)), values_of(right_of(i))
            slopes.append([fp32.half(minmod(fp32.sum(state[i][k], below[k] ^ SIGN), fp32.sum(above[k], state[i][k] ^ SIGN)),
                                     fp32.NEGZERO) for k in range(3)])

        def slope_of(side):
            return [0, 0, 0] if side[0] == "g" else slopes[side[1]]

        table = functions(self.gamma)

        def face(left, right, area):
            values = {"face_area": area, "igm1": self.igm1, "zero": 0, "negzero": fp32.NEGZERO}
            for name, side in (("L", left), ("R", right)):
                v, h = values_of(side), slope_of(side)
                for k, field in enumerate(("rho", "u", "p")):
                    values["%s_%s" % (name, field)] = v[k]
                    values["%s_h%s" % (name, field)] = h[k]
            for result, op, operands in kernel.FACE:
                arguments = [values[t[1:]] ^ SIGN if t[0] == "-" else values[t] for t in operands]
                values[result] = table[op](*arguments)
            return values

        # left face of every cell, and the right face of runner ends
        left_faces = []
        waves = 0
        for i in range(cells):
            side = left_of(i)
            if side[0] == "g":
                area = self.area_a if side[1] == 0 else self.area_b
            else:
                area = slope[i - 1][3]
            left_faces.append(face(side, ("c", i), area))
        right_faces = {}
        for i in range(cells):
            side = right_of(i)
            if side[0] == "g":
                right_faces[i] = face(("c", i), side, slope[i][3])
            else:
                right_faces[i] = left_faces[i + 1]
        for f in left_faces + [right_faces[i] for i in right_faces]:
            w = fp32.max(f["SL"] & 0x7FFFFFFF, f["SR"] & 0x7FFFFFFF)
            if (w & 0x7FFFFFFF) > (waves & 0x7FFFFFFF):
                waves = w
        lam = self.lam[parity][stage]
        new_prim, new_cons = [], []
        for i in range(cells):
            fl, fr = left_faces[i], right_faces[i]
            values = {"carry_%d" % k: fl["F%d" % k] for k in range(3)}
            values.update({"F%d" % k: fr["F%d" % k] for k in range(3)})
            values.update({"own_p": prim[i][2], "own_darea": prim[i][3], "cons_0": cons[i][0], "cons_1": cons[i][1],
                           "cons_2": cons[i][2], "cons_area": cons[i][3], "lam": lam, "gm1": self.gm1,
                           "negzero": fp32.NEGZERO})
            for result, op, operands in kernel.RESIDUAL_UP + kernel.UPDATE:
                arguments = [values[t[1:]] ^ SIGN if t[0] == "-" else values[t] for t in operands]
                values[result] = table[op](*arguments)
            new_prim.append([values[n] for n in kernel.PRIM_ROW])
            new_cons.append([values[n] for n in (kernel.CONS_ROW_STAGE2 if stage else kernel.CONS_ROW_STAGE1)])
        for i in range(cells):
            written = slopes[i] + new_prim[i] + new_cons[i]
            if any(not fp32.is_finite(w) for w in written):
                self.error = True
            for w in (new_prim[i][0], new_prim[i][2]):
                if (w & SIGN) or (w & 0x7F800000) == 0 or (w & 0x7FFFFFFF) > fp32.INF:
                    self.error = True
            slope[i][:3] = slopes[i]
            prim[i][:3] = new_prim[i]
            cons[i][:3] = new_cons[i]
        return waves


def runner_states(rng, count, shock):
    states = []
    for i in range(count):
        if shock and i < count // 2:
            states.append((word(1.2), word(rng.uniform(-5, 5)), word(1.3e5)))
        else:
            states.append((word(rng.uniform(0.9, 1.1)), word(rng.uniform(-40, 40)), word(rng.uniform(0.95e5, 1.05e5))))
    return states


def tile_commands(path, cells, split, kinds, steps, seed, late_dt=0, late_ghost=0, bist=False, partners=None,
                  queued=False, step_cycles=0, late_version=1, late_ends=(0, 1, 2, 3), busy_write=False):
    import fvs_model
    rng = random.Random(seed)
    gamma = word(1.4)
    dx = word(0.01)
    prim, slope, cons = [], [], []
    runners = [(0, split), (split, cells)] if split != cells else [(0, cells)]
    for first, last in runners:
        count = last - first
        areas = [word(1e-3 * (1.0 + 0.3 * k / count)) for k in range(count + 1)]
        p, s, c = fvs_model.runner_rows(areas, runner_states(rng, count, first == 0), 1.4)
        prim += [list(r) for r in p]
        slope += [list(r) for r in s]
        cons += [list(r) for r in c]
    area_a = fp32.sum(cons[0][3], cons[0][3])
    area_a = fp32.sum(fp32.mul(cons[0][3], word(2.0)), slope[0][3] ^ SIGN)
    area_b = fp32.sum(fp32.mul(cons[split][3], word(2.0)), slope[split][3] ^ SIGN) if split != cells else 0
    model = TileModel(cells, split, kinds, gamma, dx, area_a, area_b, prim, slope, cons, partners)
    lines = []
    for end, (source, negate) in sorted((partners or {}).items()):
        lines.append("partner %d %d %d" % (end, source, int(negate)))
    lines.append("stages %d" % (2 * steps))
    if bist:
        lines.append("reg 9 00000100")
        lines.append("bist 0 0")
        lines.append("bist 1 0")
    end_kind = sum(k << (2 * e) for e, k in enumerate(kinds))
    for address, value in ((0x00, gamma), (0x01, model.gm1), (0x02, model.igm1), (0x03, dx), (0x04, cells),
                           (0x05, split), (0x06, area_a), (0x07, area_b), (0x08, end_kind)):
        lines.append("reg %x %08x" % (address, value))
    for memory in range(3):
        for index in range(cells):
            lines.append("mem %d %d %032x" % (memory, index, row(*model.memory[memory][index])))
    # A row write that reaches the port while the speed pass runs waits in the request register until the tile
    # allows it (Tile port, section Spine bus). The slope row is first spoiled, then written again 10 cycles
    # after the SPEED write, once the pass runs; the speed pass reads only the primitive memory.
    busy_row = cells // 2
    if busy_write:
        lines.append("mem 1 %d %032x" % (busy_row, 0))
    lines.append("reg c 00000001")
    if busy_write:
        lines.append("idle 10")
        lines.append("row 1 %d %032x" % (busy_row, row(*model.memory[1][busy_row])))
    lines.append("wait_done 1")
    lines.append("wave %08x" % model.speed())
    # Queued steps are issued together, so every stage follows the one before it without a gap. Their host ghosts
    # could not all be held in the store at once, so such a case has none.
    used = (0, 1, 2, 3) if split != cells else (0, 3)
    assert not queued or (steps <= 2 and not late_dt and not late_ghost and all(kinds[e] for e in used))
    done = 1
    waves = []
    for step in range(steps):
        parity = step & 1
        dt = word(rng.uniform(2e-6, 4e-6))
        model.load_dt(parity, dt)
        hosts = {}
        later = []
        for version in range(2):
            hosts[version] = {}
            for end in range(4):
                ghost = [word(rng.uniform(0.9, 1.1)), word(rng.uniform(-30, 30)), word(rng.uniform(0.95e5, 1.05e5))]
                hosts[version][end] = ghost
                if kinds[end] == 0 and (end in (0, 3) or split != cells):
                    text = "ghost %d %d %08x %08x %08x" % (end, version, *ghost)
                    late = late_ghost and version == late_version and end in late_ends
                    (later if late else lines).append(text)
        if not late_dt:
            lines.append("dt %08x" % dt)
        lines.append("go 0 %d" % parity)
        lines.append("go 1 %d" % parity)
        if queued:
            lines.append("idle 40")
        if late_dt:
            lines.append("idle %d" % late_dt)
            lines.append("dt %08x" % dt)
        if later:
            lines.append("idle %d" % late_ghost)
            lines += later
        wave = 0
        for stage in range(2):
            w = model.stage(stage, parity, hosts[stage])
            wave = w if (w & 0x7FFFFFFF) > (wave & 0x7FFFFFFF) else wave
        done += 2
        waves.append(wave)
        if queued and step < steps - 1:
            continue
        lines.append("wait_done %d" % done)
        for wave in waves:
            lines.append("wave %08x" % wave)
        waves = []
        if step_cycles:
            lines.append("step_cycles %d" % step_cycles)
        lines.append("idle 300")
        for memory in range(3):
            for index in range(cells):
                lines.append("check %d %d %032x" % (memory, index, row(*model.memory[memory][index])))
    lines.append("error %d" % int(model.error))
    # Test mode clocks the lanes and loads every register-file entry, so it comes last and nothing is checked
    # after it.
    lines.append("test_mode 16")
    path.write_text("\n".join(lines) + "\n")


# The virus operands of Solver core of the tile (section Power virus and BIST): FMA a, b, c and adder a, b in the
# cycles of one toggle value, and their complements in the others. The checker bound into every lane of the tile
# bench (virus_check.sv) holds the written results to the model's multiply-add and sum of each set.
VIRUS_OPERANDS = {"fma": (0xBF800000, 0x3F800000, 0x3FC00000), "add": (0xBF800000, 0xBF000000)}


def virus_arguments():
    arguments = []
    for index, flip in enumerate((0, 0xFFFFFFFF)):
        fma = [x ^ flip for x in VIRUS_OPERANDS["fma"]]
        add = [x ^ flip for x in VIRUS_OPERANDS["add"]]
        arguments += ["+virus_fma%d=%08x" % (index, fp32.fma(*fma)), "+virus_add%d=%08x" % (index, fp32.sum(*add))]
    return arguments


def speed_clears():
    """Whether a speed pass on an idle tile also clears the wave maxima, as from release 1.1. The monitor of the
    proofs' assumptions then ends an open step there, as the proof of tile 101 does."""
    text = (SOURCES / "tile_seq.sv").read_text()
    return "speed_start && !status_busy" in text[text.index("  // WAVE SPEEDS"):text.index("  // ASSERTIONS")]


def tile_tests(results, only=None):
    tests = ROOT / "tests" / "tile"
    files = [SOURCES / f for f in TILE_RTL] + [tests / "icg_cell.sv", ROOT / "tb" / "fakeram_256x128.sv",
                                                   tests / "virus_check.sv", tests / "clock_gate_check.sv",
                                                   tests / "tb_tile.sv", ROOT / "tests" / "formal" / "assumptions.sv"]
    binary = verilate("tile", "tb_tile", files, ["+define+PROOF_SPEED_CLEARS=%d" % speed_clears()])
    cases = [
        ("tile 32 cells, split in the middle, host ends", 32, 16, (0, 1, 1, 0), 2, {}),
        ("tile 40 cells, split in lane 0, wall ends", 40, 12, (1, 0, 0, 1), 1, {}),
        ("tile 40 cells, split in lane 1", 40, 27, (0, 1, 0, 1), 1, {}),
        ("tile 48 cells, one runner", 48, 48, (1, 0, 0, 0), 1, {}),
        ("tile 8 cells, row readiness", 8, 4, (0, 1, 1, 0), 2, {}),
        ("tile 16 cells, split in lane 0, row readiness", 16, 3, (1, 0, 1, 0), 2, {}),
        ("tile 24 cells, dt after the stages, dt gate", 24, 12, (0, 1, 1, 0), 2, {"late_dt": 900}),
        ("tile 24 cells, stage-2 ghosts late, ghost stall", 24, 12, (0, 0, 0, 0), 2, {"late_ghost": 1500}),
        ("tile 256 cells, two runners of 128", 256, 128, (0, 1, 1, 0), 1, {}),
        ("tile 24 cells, March test and virus between runs", 24, 12, (0, 1, 1, 0), 1, {"bist": True}),
        ("tile 32 cells, partner ends looped back across both runners", 32, 16, (2, 2, 2, 2), 2,
         {"partners": {0: (3, False), 3: (0, False), 1: (2, False), 2: (1, False)}}),
        ("tile 40 cells, one runner, partner end with negated velocity", 40, 40, (2, 0, 0, 0), 2,
         {"partners": {0: (3, True)}}),
        # End 0 of a stage waits for end 3 of the stage before, the last row that a single lane writes. The row is
        # written 284 cycles after the sweep issues its iteration, and its ghost returns through the port and the
        # loopback within 34 cycles, so each stage of the second, queued step adds 9 idle frames to its 257.
        ("tile 256 cells, one runner, end 0 from end 3, queued steps", 256, 256, (2, 0, 0, 1), 2,
         {"partners": {0: (3, False)}, "queued": True, "step_cycles": 2 * (257 + 9) * 32}),
        # The stage-1 ghost of end 3 comes 1,500 cycles after both stages are queued, so the first stage waits
        # before its last cells and writes its last rows frames after the others, while the second stage starts
        # at once. The second stage must then wait for those rows where its slope items read them.
        ("tile 8 cells, one runner, stage-1 ghost of end 3 late", 8, 8, (1, 0, 0, 0), 2,
         {"late_ghost": 1500, "late_version": 0}),
        # Only end 2's stage-2 ghost is late, so the second stage waits at the face-only iteration of the runner
        # split, after its first cells.
        ("tile 24 cells, stage-2 ghost of end 2 late, split stall", 24, 12, (0, 0, 0, 0), 2,
         {"late_ghost": 1500, "late_ends": (2,)}),
        ("tile 16 cells, slope row written during the speed pass", 16, 8, (0, 1, 1, 0), 1, {"busy_write": True}),
    ]
    for index, (name, cells, split, kinds, steps, options) in enumerate(cases):
        if only and only not in name:
            continue
        if binary is None:
            results.append((name, False, "build failed"))
            continue
        commands = BUILD / ("tile%d.cmd" % index)
        tile_commands(commands, cells, split, kinds, steps, seed=index + 7, **options)
        ok, text = run(binary, ["+commands=%s" % commands] + virus_arguments(), BUILD / ("tile%d.log" % index))
        results.append((name, ok, text.strip().splitlines()[-14:] if not ok else ""))


# At three lanes the segments are cut at CELLS * 171 // 512 and twice that (10 and 20 of 32 cells, 13 and 26
# of 40). The first case has the runner split inside the middle segment; the second has no split, so both faces
# between segments lie inside one runner, and it runs two steps; in the third the split is the first cut. The
# fourth is a full tile. The partner cases follow, and at two lanes the periodic runners split in the middle read
# ends 0 and 3 from ends 1 and 2, the rows that the stage before writes last.
PERIODIC = {0: (1, False), 1: (0, False), 2: (3, False), 3: (2, False)}
PARTNER_CASES = [
    ("32 cells, partner ends looped back across both runners", 32, 16, (2, 2, 2, 2), 2,
     {"partners": {0: (3, False), 3: (0, False), 1: (2, False), 2: (1, False)}}),
    ("40 cells, one runner, partner end with negated velocity", 40, 40, (2, 0, 0, 0), 2,
     {"partners": {0: (3, True)}}),
]
LANE_COUNT_CASES = {
    1: [("32 cells, one step", 32, 12, (0, 1, 1, 0), 1, {})],
    2: [("32 cells, one step", 32, 12, (0, 1, 1, 0), 1, {}),
        ("256 cells, two runners, two steps", 256, 128, (0, 1, 1, 0), 2, {})] + PARTNER_CASES + [
        ("32 cells, two periodic runners", 32, 16, (2, 2, 2, 2), 2, {"partners": PERIODIC}),
        ("8 cells, one runner, row readiness", 8, 8, (1, 0, 0, 1), 2, {}),
        ("16 cells, split in lane 0, row readiness", 16, 3, (1, 0, 1, 0), 2, {})],
    3: [("32 cells, one step", 32, 12, (0, 1, 1, 0), 1, {}),
        ("40 cells, one runner, two steps", 40, 40, (1, 0, 0, 1), 2, {}),
        ("32 cells, split at the first cut, two steps", 32, 10, (1, 0, 0, 1), 2, {}),
        ("256 cells, two runners, two steps", 256, 128, (0, 1, 1, 0), 2, {})] + PARTNER_CASES,
}


def mismatch_test(results):
    """The package's LANES overridden to 2 around the committed one-lane schedule must stop the build."""
    tests = ROOT / "tests" / "tile"
    name = "tile at LANES = 2 around the committed one-lane schedule: the build stops"
    files = [SOURCES / f for f in TILE_RTL]
    files += [tests / "icg_cell.sv", ROOT / "tb" / "fakeram_256x128.sv", tests / "clock_gate_check.sv",
              tests / "tb_tile.sv"]
    folder = BUILD / "mismatch"
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--lint-only", "-Wno-fatal", "-Werror-USERFATAL", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_tile", "+define+FVS_LANES=2"] + [str(f) for f in files]
    done = subprocess.run(command, capture_output=True, text=True, cwd=folder)
    stopped = done.returncode != 0 and "lane schedule generated for" in done.stdout + done.stderr
    results.append((name, stopped, "" if stopped else (done.stdout + done.stderr).strip().splitlines()[-4:]))


def lane_count_tests(results, counts=(2, 3)):
    """Other lane counts: generate their schedule, build the lanes and the tile with the package's LANES
    overridden and run short cases."""
    tests = ROOT / "tests" / "tile"
    for lanes in counts:
        cases = LANE_COUNT_CASES.get(lanes, LANE_COUNT_CASES[1])
        names = ["tile at LANES = %d, %s" % (lanes, case[0]) for case in cases]
        folder = BUILD / ("lanes%d" % lanes)
        folder.mkdir(parents=True, exist_ok=True)
        done = subprocess.run([sys.executable, str(ROOT / "model" / "schedule.py"), "--lanes", str(lanes),
                               "--out", str(folder)], capture_output=True, text=True)
        if done.returncode != 0:
            for name in names:
                results.append((name, False, done.stdout.strip().splitlines()[-1:]))
            continue
        lane_tests(results, lanes, folder, folder)
        files = [folder / f if f in GENERATED else SOURCES / f for f in TILE_RTL]
        files += [tests / "icg_cell.sv", ROOT / "tb" / "fakeram_256x128.sv", tests / "clock_gate_check.sv",
                  tests / "tb_tile.sv"]
        binary = verilate("tile_lanes%d" % lanes, "tb_tile", files, ["+define+FVS_LANES=%d" % lanes])
        for index, (name, (_, cells, split, kinds, steps, options)) in enumerate(zip(names, cases)):
            if binary is None:
                results.append((name, False, "build failed"))
                continue
            suffix = "" if index == 0 else str(index)
            commands = folder / ("tile%s.cmd" % suffix)
            tile_commands(commands, cells, split, kinds, steps, seed=lanes + index, **options)
            ok, text = run(binary, ["+commands=%s" % commands], folder / ("tile%s.log" % suffix))
            results.append((name, ok, text.strip().splitlines()[-6:] if not ok else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", help="run the tests whose name holds this text")
    parser.add_argument("--build", type=pathlib.Path, help="folder of the builds and logs")
    parser.add_argument("--lanes", type=int, action="append",
                        help="run only the short case at this lane count (repeatable)")
    parser.add_argument("--no-lane-counts", action="store_true",
                        help="leave out the short cases at other lane counts")
    parser.add_argument("--rtl", type=pathlib.Path, help="folder of the RTL under test, for a check of the tests")
    args = parser.parse_args()
    global BUILD, SOURCES
    if args.build:
        BUILD = args.build.resolve()
    if args.rtl:
        SOURCES = args.rtl.resolve()
    BUILD.mkdir(parents=True, exist_ok=True)
    results = []
    if args.lanes:
        mismatch_test(results)
        lane_count_tests(results, tuple(args.lanes))
        args.no_lane_counts = True
        args.only = args.only or "LANES"
    if not args.only or args.only.startswith("lane"):
        lane_tests(results)
    if not args.only or args.only.startswith("tile"):
        tile_tests(results, args.only)
    if (not args.only or "LANES" in args.only) and not args.no_lane_counts:
        lane_count_tests(results)
    if args.only:
        results = [r for r in results if args.only in r[0]]
    passed = sum(1 for _, ok, _ in results if ok)
    failed = len(results) - passed
    for name, ok, detail in results:
        print("%s %s %s" % ("PASS" if ok else "FAIL", name, detail if detail else ""))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
