import argparse
import sys
import time

import numpy as np

import fp32
import kernel
import reference
from fvs_model import (AREA_A, AREA_B, CELLS, CONS, DX, GAMMA, GM1, HOST, IGM1, PRIM, SLOPE, SPLIT,
                       TARGET_ALL, TARGET_TOP, TILE_CELLS, TILES, TOP_CFL_DX, TOP_DT_MAX, TOP_GHOST_SRC,
                       TOP_STEPS, WALL, Chip, boundary_packet, gas_constants, ghost_speed, register_write,
                       row_write, runner_rows, word)

GAMMA_VALUE = 1.4
LEFT = (1.0, 0.0, 1.0)
RIGHT = (0.125, 0.0, 0.1)
DIAPHRAGM = 0.5
END_TIME = 0.2
COURANT = 0.5
SPACING = 1.0 / CELLS
UNIT = 2.0 ** -24

# Smearing allowed in the bound on the scheme's error, in cells
SHOCK_WIDTH = 4
CONTACT_WIDTH = 16


def faulty_operations():
    """Right-side density reconstructed with the half-slope of the wrong sign."""
    face = [("rR", "sum", ("R_rho", "R_hrho")) if result == "rR" else (result, name, operands)
            for result, name, operands in kernel.FACE]
    return {"face": face}


def build(chip, far_field):
    gamma, gm1, igm1 = gas_constants(GAMMA_VALUE)
    for address, value in ((GAMMA, gamma), (GM1, gm1), (IGM1, igm1), (DX, word(SPACING)),
                           (TILE_CELLS, 8), (SPLIT, 8), (AREA_A, fp32.ONE), (AREA_B, fp32.ONE)):
        chip.send(register_write(TARGET_ALL, address, value))
    chip.send(register_write(0, TILE_CELLS, CELLS))
    chip.send(register_write(0, SPLIT, CELLS))

    # Tile 0 holds the tube; the others hold quiet gas whose sound speed never sets dt.
    centres = (np.arange(CELLS) + 0.5) * SPACING
    states = [tuple(word(v) for v in (LEFT if x < DIAPHRAGM else RIGHT)) for x in centres]
    quiet = [(word(1.0), fp32.ZERO, word(1e-4))] * 8
    for tile in range(TILES):
        rows = runner_rows([fp32.ONE] * (len(states) + 1), states, GAMMA_VALUE) if tile == 0 else \
            runner_rows([fp32.ONE] * 9, quiet, GAMMA_VALUE)
        for memory, memory_rows in zip((PRIM, SLOPE, CONS), rows):
            chip.send(row_write(tile, memory, 0, memory_rows))

    for end in range(4 * TILES):
        chip.send(register_write(TARGET_TOP, TOP_GHOST_SRC + end, WALL))
    if far_field:
        chip.send(register_write(TARGET_TOP, TOP_GHOST_SRC + 0, HOST))
        chip.send(register_write(TARGET_TOP, TOP_GHOST_SRC + 3, HOST))
    chip.send(register_write(TARGET_TOP, TOP_CFL_DX, fp32.mul(word(COURANT), word(SPACING))))
    chip.send(register_write(TARGET_TOP, TOP_DT_MAX, word(1.0)))
    chip.send(register_write(TARGET_TOP, TOP_STEPS, 65535))


def far_field_ghosts():
    ghosts = [(0, 0, 0, 0)] * (4 * TILES)
    for end, state in ((0, LEFT), (3, RIGHT)):
        words = tuple(word(v) for v in state)
        ghosts[end] = words + (ghost_speed(*words, GAMMA_VALUE),)
    return ghosts


def scheme_bound(exact):
    """L1 density error of a scheme that smears each jump over a fixed number of cells.

    A jump of height d spread linearly over w cells leaves an error of d w dx / 4;
    we allow twice that to cover the corners of the rarefaction as well.
    """
    rho = exact[:, 0]
    jumps = np.abs(np.diff(rho))
    contact, shock = sorted(np.argsort(jumps)[-2:])
    return (jumps[contact] * CONTACT_WIDTH + jumps[shock] * SHOCK_WIDTH) * SPACING / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ends", choices=("far-field", "wall"), default="far-field")
    parser.add_argument("--plant-fault", action="store_true",
                        help="flip the sign of one half-slope in the reconstruction, to see the check fail")
    arguments = parser.parse_args()

    began = time.time()
    chip = Chip(operations=faulty_operations() if arguments.plant_fault else None)
    build(chip, arguments.ends == "far-field")
    ghosts = far_field_ghosts()
    elapsed = 0.0
    chip.send(boundary_packet(ghosts))
    chip.start()
    while chip.running:
        steps = [entry for entry in chip.history if entry["step"] is not None and "waves" in entry]
        elapsed = sum(fp32.to_float(entry["dt"]) for entry in steps)
        if elapsed >= END_TIME or chip.step_count != len(steps):
            break
        chip.send(boundary_packet(ghosts))
    if any(tile.error for tile in chip.tiles) or chip.cfl_error:
        print("FAIL: the run stopped at step %d with an error" % chip.step_count)
        return 1

    centres = (np.arange(CELLS) + 0.5) * SPACING
    model = chip.tiles[0].memory[PRIM][:, 0].view(np.float32).astype(np.float64)
    exact = reference.exact_riemann(LEFT, RIGHT, GAMMA_VALUE, centres, DIAPHRAGM, elapsed)
    if arguments.ends == "wall":
        ends = ("wall", "wall")
    else:
        ends = (lambda step: LEFT, lambda step: RIGHT)
    double = reference.Runner(np.ones(CELLS + 1), np.where(centres < DIAPHRAGM, LEFT[0], RIGHT[0]),
                              np.zeros(CELLS), np.where(centres < DIAPHRAGM, LEFT[2], RIGHT[2]),
                              GAMMA_VALUE, *ends)
    for entry in steps:
        double.step(fp32.to_float(entry["dt"]), SPACING, entry["step"])
    double_rho = double.primitives(double.q)[:, 0]

    error_model = np.sum(np.abs(model - exact[:, 0])) * SPACING
    error_double = np.sum(np.abs(double_rho - exact[:, 0])) * SPACING
    difference = np.sum(np.abs(model - double_rho)) * SPACING
    # Four roundings of at most UNIT reach each density word a step. Over cells and
    # steps they add like a random walk, and we allow three standard deviations of it.
    rounding = 3 * np.sqrt(4 * len(steps)) * UNIT * np.sum(np.abs(exact[:, 0])) * SPACING
    smearing = scheme_bound(exact)
    bound = smearing + rounding

    print("Sod tube: %d cells, %s ends, %d steps to t = %.5f, C = %.2f, %.1f s" % (
        CELLS, arguments.ends, len(steps), elapsed, COURANT, time.time() - began))
    print("L1 density error, FP32 model against exact   %.4e" % error_model)
    print("L1 density error, double solver against exact %.4e" % error_double)
    print("L1 density difference, FP32 against double    %.4e (rounding allowance %.4e)" % (difference, rounding))
    print("bound on the error against exact              %.4e (smearing %.4e + rounding)" % (bound, smearing))
    failures = []
    if error_model > bound:
        failures.append("FP32 model error %.4e is above the bound %.4e" % (error_model, bound))
    if difference > rounding:
        failures.append("FP32 model departs from the double solver by %.4e" % difference)
    if error_double > smearing:
        failures.append("double solver error %.4e is above the smearing bound" % error_double)
    for failure in failures:
        print("FAIL: " + failure)
    if not failures:
        print("PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
