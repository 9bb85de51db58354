import argparse
import math
import sys
import time

import numpy as np

import fp32
import kernel
from fvs_model import (AREA_A, AREA_B, CELLS, CONS, DX, GAMMA, GM1, IGM1, PRIM, SLOPE, SPLIT, TARGET_ALL,
                       TARGET_TOP, TILE_CELLS, TILES, TOP_CFL_DX, TOP_DT_MAX, TOP_GHOST_SRC, TOP_STEPS,
                       WALL, Chip, boundary_packet, gas_constants, register_write, row_write,
                       runner_rows, word)

GAMMA_VALUE = 1.4
SPACING = 0.005
COURANT = 0.8
UNIT = 2.0 ** -24


class RecordingChip(Chip):
    """The machine model, keeping what a mass budget needs from every stage."""

    def __init__(self, **options):
        super().__init__(**options)
        self.stages = []

    def _stage(self, stage, parity, values):
        waves = super()._stage(stage, parity, values)
        lam = [tile.lam[parity][stage - 1] for tile in self.tiles]
        self.stages.append((stage, self.last_stage["face"], self.last_stage["update"], lam))
        return waves


def faulty_operations():
    """The down-sweeping lane forms its mass residual with the up-sweeping lane's operand order."""
    residual = [("R0", "sum", ("carry_0", "-F0")) if result == "R0" else (result, name, operands)
                for result, name, operands in kernel.RESIDUAL_DOWN]
    return {"down": residual}


def build(chip):
    gamma, gm1, igm1 = gas_constants(GAMMA_VALUE)
    for address, value in ((GAMMA, gamma), (GM1, gm1), (IGM1, igm1), (DX, word(SPACING)),
                           (TILE_CELLS, CELLS), (SPLIT, CELLS // 2)):
        chip.send(register_write(TARGET_ALL, address, value))
    half = CELLS // 2
    for tile in range(TILES):
        memories = ([], [], [])
        for runner in range(2):
            phase = tile + 0.5 * runner
            areas = [word(1e-3 * (1 + 0.4 * math.sin(math.pi * k / half + phase)
                                  + 0.1 * math.cos(5 * math.pi * k / half)))
                     for k in range(half + 1)]
            states = []
            for k in range(half):
                centre = (k + 0.5) / half
                pulse = math.exp(-((centre - 0.3 - 0.05 * tile) / 0.08) ** 2)
                states.append((word(1.2 * (1 + 0.1 * pulse)), word(5.0 * math.sin(2 * math.pi * centre)),
                               word(1e5 * (1 + 0.15 * pulse))))
            for memory, rows in zip(memories, runner_rows(areas, states, GAMMA_VALUE)):
                memory.extend(rows)
            chip.send(register_write(tile, AREA_A if runner == 0 else AREA_B, areas[0]))
        for memory, rows in zip((PRIM, SLOPE, CONS), memories):
            chip.send(row_write(tile, memory, 0, rows))
    for end in range(4 * TILES):
        chip.send(register_write(TARGET_TOP, TOP_GHOST_SRC + end, WALL))
    chip.send(register_write(TARGET_TOP, TOP_CFL_DX, fp32.mul(word(COURANT), word(SPACING))))
    chip.send(register_write(TARGET_TOP, TOP_DT_MAX, word(1.0)))


def runner_masses(chip):
    masses = []
    for tile in chip.tiles:
        mass = tile.memory[CONS][:, 0].view(np.float32).astype(np.float64)
        masses.append(math.fsum(mass[:CELLS // 2]))
        masses.append(math.fsum(mass[CELLS // 2:]))
    return np.array(masses)


def to_double(words):
    return np.asarray(words, dtype=np.uint32).view(np.float32).astype(np.float64)


def step_budget(chip, runner_of_cell, runner_of_face, wall_sign):
    """Wall mass flux and rounding bound of the last step, for every runner.

    A wall face carries mass, because its ghost has zero slope while the end
    cell's velocity slope is not zero. Heun's step moves the runner mass by
    lambda/2 times the wall fluxes of both stages. Every other change comes from
    the roundings of Q*, H, Qn+1 and R0, each at most UNIT of its magnitude.
    """
    runners = 2 * TILES
    flux = np.zeros(runners)
    bound = np.zeros(runners)
    for stage, face, update, lam_words in chip.stages[-2:]:
        lam = to_double(update["lam"])
        face_lam = to_double(lam_words)[chip.layout.face_tile] / (2 if stage == 1 else 1)
        np.add.at(flux, runner_of_face, to_double(face["F0"]) * wall_sign * face_lam)
        terms = np.abs(to_double(update["Q0"])) + np.abs(lam * to_double(update["R0"]))
        if stage == 1:
            terms += np.abs(to_double(update["H0"]))
        np.add.at(bound, runner_of_cell, UNIT * terms)
    return flux, bound


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--steps", type=int, default=300)
    parser.add_argument("--plant-fault", action="store_true",
                        help="form the mass residual of the down-sweeping lane in the wrong order, to see the check fail")
    arguments = parser.parse_args()

    began = time.time()
    chip = RecordingChip(operations=faulty_operations() if arguments.plant_fault else None)
    build(chip)
    chip.send(register_write(TARGET_TOP, TOP_STEPS, arguments.steps))
    ghosts = [(0, 0, 0, 0)] * (4 * TILES)
    initial = runner_masses(chip)
    chip.send(boundary_packet(ghosts))
    chip.start()

    layout = chip.layout
    half = CELLS // 2
    runner_of_cell = 2 * layout.cell_tile + (layout.cell_index >= half)
    wall = (layout.face_left >= layout.count) | (layout.face_right >= layout.count)
    face_runner = np.zeros(len(wall), dtype=int)
    for tile in range(TILES):
        faces = layout.faces_of(tile)
        face_runner[faces[: half + 1]] = 2 * tile
        face_runner[faces[half + 1:]] = 2 * tile + 1
    wall_sign = np.where(layout.face_left >= layout.count, 1.0, -1.0) * wall

    expected = np.zeros_like(initial)
    bound = np.zeros_like(initial)
    worst = 0.0
    failures = []
    masses = initial
    for step in range(arguments.steps):
        if step:
            chip.send(boundary_packet(ghosts))
        if chip.step_count != step + 1:
            failures.append("step %d stopped the run with tile errors %s" % (
                step, [tile.index for tile in chip.tiles if tile.error]))
            break
        flux, rounding = step_budget(chip, runner_of_cell, face_runner, wall_sign)
        expected += flux
        bound += rounding
        masses = runner_masses(chip)
        residual = np.abs(masses - initial - expected)
        allowed = bound + 2.0 ** -50 * initial
        worst = max(worst, float(np.max(residual / allowed)))
        if not failures and np.any(residual > allowed):
            failures.append("mass changed beyond the rounding bound at step %d" % step)
        chip.stages.clear()

    drift = (masses - initial) / initial
    leak = expected / initial
    print("closed ducts: %d runners of %d cells, %d steps, %.1f s" % (2 * TILES, half, chip.step_count,
                                                                   time.time() - began))
    print("largest mass drift             %.3e of the runner mass" % np.max(np.abs(drift)))
    print("largest wall flux total        %.3e" % np.max(np.abs(leak)))
    print("largest unexplained change     %.3e" % np.max(np.abs(drift - leak)))
    print("rounding bound at the end      %.3e" % np.max(bound / initial))
    print("worst ratio to the bound       %.3f" % worst)
    for failure in failures:
        print("FAIL: " + failure)
    if not failures:
        print("PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
