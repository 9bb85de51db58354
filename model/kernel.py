"""Operation list of one lane iteration: a new face flux and the update of one cell."""

# Each entry is (result, operation, operands). Operand names are earlier
# results or the inputs below; a leading '-' negates the operand, a leading
# '|' takes its magnitude. The schedule generator maps every entry to a
# unit and a cycle, and the reference model evaluates the same list.
#
# Operations and the units that may run them:
#   fma   RN(a*b + c)                 fma unit
#   mul   RN(a*b), an fma with c=-0   fma unit
#   sum   RN(a + b)                   adder, or fma unit as fma(a, 1.0, b)
#   half  RN((a + b) / 2)             adder; with b = -0 also fma unit as mul(a, 0.5)
#   min   max                         adder
#   sel   flag ? b : a                adder; flag is the sign bit of a result
#   div   RN(a / b)                   shared unit
#   sqrtg RN(sqrt(RN(gamma * a)))     shared unit
#
# Inputs of an iteration:
#   L_rho L_u L_p L_hrho L_hu L_hp   left side of the new face (row or ghost)
#   R_rho R_u R_p R_hrho R_hu R_hp   right side of the new face
#   face_area                        area of the new face
#   own_p own_darea                  pressure and area difference of the updated cell
#   cons_0 cons_1 cons_2 cons_area   conservative row of the updated cell
#   carry_0 carry_1 carry_2          flux of the other face, from the previous iteration
#   lam                              lambda (stage 1) or lambda/2 (stage 2)
#   gm1 igm1                         gamma - 1 and 1/(gamma - 1)
#   zero negzero                     +0 and -0

FACE = [
    # reconstruction from stored half-slopes
    ("rL", "sum", ("L_rho", "L_hrho")),
    ("uL", "sum", ("L_u", "L_hu")),
    ("pL", "sum", ("L_p", "L_hp")),
    ("rR", "sum", ("R_rho", "-R_hrho")),
    ("uR", "sum", ("R_u", "-R_hu")),
    ("pR", "sum", ("R_p", "-R_hp")),

    # sound speeds
    ("tL", "div", ("pL", "rL")),
    ("tR", "div", ("pR", "rR")),
    ("cL", "sqrtg", ("tL",)),
    ("cR", "sqrtg", ("tR",)),

    # Davis wave speeds; SL and SR feed the tile's wave-speed maximum
    ("aL", "sum", ("uL", "-cL")),
    ("aR", "sum", ("uR", "-cR")),
    ("SL", "min", ("aL", "aR")),
    ("bL", "sum", ("uL", "cL")),
    ("bR", "sum", ("uR", "cR")),
    ("SR", "max", ("bL", "bR")),

    # contact speed
    ("dL", "sum", ("SL", "-uL")),
    ("dR", "sum", ("SR", "-uR")),
    ("mL", "mul", ("rL", "dL")),
    ("mR", "mul", ("rR", "dR")),
    ("dp", "sum", ("pR", "-pL")),
    ("n1", "fma", ("mL", "uL", "dp")),
    ("num", "fma", ("-mR", "uR", "n1")),
    ("den", "sum", ("mL", "-mR")),
    ("Ss", "div", ("num", "den")),
    ("eL", "sum", ("Ss", "-uL")),
    ("pLR", "fma", ("mL", "eL", "pL")),

    # upwind side K: right when S* < 0
    ("rK", "sel", ("Ss", "rL", "rR")),
    ("uK", "sel", ("Ss", "uL", "uR")),
    ("pK", "sel", ("Ss", "pL", "pR")),
    ("SK", "sel", ("Ss", "SL", "SR")),
    ("vK", "sel", ("Ss", "SL", "-SR")),

    # state and flux of side K
    ("ru", "mul", ("rK", "uK")),
    ("pe", "mul", ("pK", "igm1")),
    ("hu", "half", ("uK", "negzero")),
    ("EK", "fma", ("ru", "hu", "pe")),
    ("f2", "fma", ("ru", "uK", "pK")),
    ("up", "mul", ("uK", "pK")),
    ("f3", "fma", ("uK", "EK", "up")),

    # coefficients with the face area folded in
    ("ds", "sum", ("SK", "-Ss")),
    ("q", "div", ("face_area", "ds")),
    ("sq", "mul", ("Ss", "q")),
    ("w", "mul", ("SK", "q")),
    ("as", "mul", ("w", "Ss")),
    ("cs", "mul", ("w", "pLR")),

    # supersonic faces take (0, A, 0): vK >= 0 there
    ("ca", "sel", ("vK", "zero", "as")),
    ("cb", "sel", ("vK", "face_area", "-sq")),
    ("cc", "sel", ("vK", "zero", "cs")),

    # area-weighted flux of the new face
    ("x0", "mul", ("ca", "rK")),
    ("F0", "fma", ("cb", "ru", "x0")),
    ("x1", "fma", ("ca", "ru", "cc")),
    ("F1", "fma", ("cb", "f2", "x1")),
    ("x2", "mul", ("ca", "EK")),
    ("y2", "fma", ("cc", "Ss", "x2")),
    ("F2", "fma", ("cb", "f3", "y2")),
]

# Residual of the updated cell. The up-sweeping lane computes the cell's
# right face and carries the left one; the down-sweeping lane the reverse.
RESIDUAL_UP = [
    ("R0", "sum", ("carry_0", "-F0")),
    ("g1", "sum", ("carry_1", "-F1")),
    ("R1", "fma", ("own_p", "own_darea", "g1")),
    ("R2", "sum", ("carry_2", "-F2")),
]

RESIDUAL_DOWN = [
    ("R0", "sum", ("F0", "-carry_0")),
    ("g1", "sum", ("F1", "-carry_1")),
    ("R1", "fma", ("own_p", "own_darea", "g1")),
    ("R2", "sum", ("F2", "-carry_2")),
]

# Stage update and primitive row. Stage 1 writes H = (Qn + Q*)/2 to cons and
# stage 2 writes Qn+1; both write the primitive row of Q.
UPDATE = [
    ("Q0", "fma", ("lam", "R0", "cons_0")),
    ("Q1", "fma", ("lam", "R1", "cons_1")),
    ("Q2", "fma", ("lam", "R2", "cons_2")),
    ("H0", "half", ("cons_0", "Q0")),
    ("H1", "half", ("cons_1", "Q1")),
    ("H2", "half", ("cons_2", "Q2")),
    ("rho", "div", ("Q0", "cons_area")),
    ("u", "div", ("Q1", "Q0")),
    ("hq", "half", ("Q1", "negzero")),
    ("e", "fma", ("-hq", "u", "Q2")),
    ("ge", "mul", ("gm1", "e")),
    ("p", "div", ("ge", "cons_area")),
]

# Results that leave the lane
CARRY = ("F0", "F1", "F2")
WAVE = ("SL", "SR")
PRIM_ROW = ("rho", "u", "p")
CONS_ROW_STAGE1 = ("H0", "H1", "H2")
CONS_ROW_STAGE2 = ("Q0", "Q1", "Q2")


def operations(direction):
    """The whole iteration for direction 'up' or 'down'."""
    residual = RESIDUAL_UP if direction == "up" else RESIDUAL_DOWN
    return FACE + residual + UPDATE
