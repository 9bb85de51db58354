import math

import numpy as np


# DOUBLE-PRECISION SOLVER

def half_slopes(left, middle, right):
    dl = middle - left
    dr = right - middle
    limited = np.where(dl * dr > 0, np.where(np.abs(dl) <= np.abs(dr), dl, dr), 0.0)
    return limited / 2


def physical_flux(rho, u, p, gamma):
    energy = p / (gamma - 1) + rho * u * u / 2
    state = np.stack([rho, rho * u, energy], axis=-1)
    flux = np.stack([rho * u, rho * u * u + p, u * (energy + p)], axis=-1)
    return state, flux


def hllc(left, right, gamma):
    """HLLC flux with Davis wave speeds (Toro, Riemann Solvers, section 10.4, variant with p_LR)."""
    rho_l, u_l, p_l = left.T
    rho_r, u_r, p_r = right.T
    c_l = np.sqrt(gamma * p_l / rho_l)
    c_r = np.sqrt(gamma * p_r / rho_r)
    s_l = np.minimum(u_l - c_l, u_r - c_r)
    s_r = np.maximum(u_l + c_l, u_r + c_r)
    m_l = rho_l * (s_l - u_l)
    m_r = rho_r * (s_r - u_r)
    s_star = (p_r - p_l + m_l * u_l - m_r * u_r) / (m_l - m_r)
    p_lr = p_l + m_l * (s_star - u_l)
    state_l, flux_l = physical_flux(rho_l, u_l, p_l, gamma)
    state_r, flux_r = physical_flux(rho_r, u_r, p_r, gamma)
    contact = np.stack([np.zeros_like(s_star), np.ones_like(s_star), s_star], axis=-1)

    def star_flux(s_k, state, flux):
        numerator = s_star[:, None] * (s_k[:, None] * state - flux) + (s_k * p_lr)[:, None] * contact
        return numerator / (s_k - s_star)[:, None]

    result = np.where((s_star >= 0)[:, None], star_flux(s_l, state_l, flux_l), star_flux(s_r, state_r, flux_r))
    result = np.where((s_l >= 0)[:, None], flux_l, result)
    result = np.where((s_r <= 0)[:, None], flux_r, result)
    return result, np.maximum(np.abs(s_l), np.abs(s_r))


class Runner:
    """One runner of n cells between two ghost cells, in double precision.

    The ends are "wall" or a callable that returns the host's (rho, u, p) for a
    step number.
    """

    def __init__(self, face_areas, rho, u, p, gamma, left="wall", right="wall"):
        self.face_areas = np.asarray(face_areas, dtype=float)
        self.area = (self.face_areas[:-1] + self.face_areas[1:]) / 2
        self.darea = self.face_areas[1:] - self.face_areas[:-1]
        self.gamma = gamma
        self.ends = (left, right)
        rho, u, p = (np.asarray(x, dtype=float) for x in (rho, u, p))
        state, _ = physical_flux(rho, u, p, gamma)
        self.q = state * self.area[:, None]
        self.wave = 0.0

    def primitives(self, q):
        rho = q[:, 0] / self.area
        u = q[:, 1] / q[:, 0]
        p = (self.gamma - 1) * (q[:, 2] - q[:, 1] * u / 2) / self.area
        return np.stack([rho, u, p], axis=-1)

    def ghost(self, end, w, step):
        source = self.ends[end]
        if source == "wall":
            cell = w[0] if end == 0 else w[-1]
            return np.array([cell[0], -cell[1], cell[2]])
        return np.asarray(source(step), dtype=float)

    def residual(self, q, step):
        w = self.primitives(q)
        padded = np.vstack([self.ghost(0, w, step), w, self.ghost(1, w, step)])
        slopes = half_slopes(padded[:-2], padded[1:-1], padded[2:])
        slopes = np.vstack([np.zeros(3), slopes, np.zeros(3)])
        left = padded[:-1] + slopes[:-1]
        right = padded[1:] - slopes[1:]
        flux, wave = hllc(left, right, self.gamma)
        flux = flux * self.face_areas[:, None]
        self.wave = max(self.wave, float(np.max(wave)))
        result = flux[:-1] - flux[1:]
        result[:, 1] += w[:, 2] * self.darea
        return result

    def step(self, dt, dx, step=0):
        lam = dt / dx
        self.wave = 0.0
        predicted = self.q + lam * self.residual(self.q, step)
        self.q = (self.q + predicted) / 2 + lam / 2 * self.residual(predicted, step)
        return self.wave


# EXACT RIEMANN SOLVER

def _pressure_function(p, rho_k, p_k, c_k, gamma):
    if p > p_k:
        a = 2 / ((gamma + 1) * rho_k)
        b = (gamma - 1) / (gamma + 1) * p_k
        root = math.sqrt(a / (p + b))
        return (p - p_k) * root, root * (1 - (p - p_k) / (2 * (b + p)))
    ratio = p / p_k
    value = 2 * c_k / (gamma - 1) * (ratio ** ((gamma - 1) / (2 * gamma)) - 1)
    return value, ratio ** (-(gamma + 1) / (2 * gamma)) / (rho_k * c_k)


def star_state(left, right, gamma):
    """Pressure and velocity between the waves, by Newton iteration (Toro, section 4.3)."""
    rho_l, u_l, p_l = left
    rho_r, u_r, p_r = right
    c_l = math.sqrt(gamma * p_l / rho_l)
    c_r = math.sqrt(gamma * p_r / rho_r)
    p = max(1e-12, (p_l + p_r) / 2 - (u_r - u_l) * (rho_l + rho_r) * (c_l + c_r) / 8)
    for _ in range(100):
        f_l, d_l = _pressure_function(p, rho_l, p_l, c_l, gamma)
        f_r, d_r = _pressure_function(p, rho_r, p_r, c_r, gamma)
        change = (f_l + f_r + u_r - u_l) / (d_l + d_r)
        new = max(1e-12, p - change)
        if abs(new - p) < 1e-15 * (new + p):
            p = new
            break
        p = new
    f_l, _ = _pressure_function(p, rho_l, p_l, c_l, gamma)
    f_r, _ = _pressure_function(p, rho_r, p_r, c_r, gamma)
    return p, (u_l + u_r + f_r - f_l) / 2


def sample(left, right, gamma, speed, p_star, u_star):
    """State at x/t = speed (Toro, section 4.5)."""
    g = gamma
    if speed <= u_star:
        rho_k, u_k, p_k = left
        sign = 1.0
    else:
        rho_k, u_k, p_k = right
        sign = -1.0
    c_k = math.sqrt(g * p_k / rho_k)
    # Mirror the right side so that one set of formulas serves both.
    s, u_k, u_s = sign * speed, sign * u_k, sign * u_star
    if p_star > p_k:
        shock = u_k - c_k * math.sqrt((g + 1) / (2 * g) * p_star / p_k + (g - 1) / (2 * g))
        if s < shock:
            return rho_k, sign * u_k, p_k
        ratio = p_star / p_k
        rho = rho_k * (ratio + (g - 1) / (g + 1)) / ((g - 1) / (g + 1) * ratio + 1)
        return rho, sign * u_s, p_star
    head = u_k - c_k
    c_star = c_k * (p_star / p_k) ** ((g - 1) / (2 * g))
    tail = u_s - c_star
    if s < head:
        return rho_k, sign * u_k, p_k
    if s > tail:
        return rho_k * (p_star / p_k) ** (1 / g), sign * u_s, p_star
    c = 2 / (g + 1) * (c_k + (g - 1) / 2 * (u_k - s))
    u = 2 / (g + 1) * (c_k + (g - 1) / 2 * u_k + s)
    rho = rho_k * (c / c_k) ** (2 / (g - 1))
    return rho, sign * u, p_k * (c / c_k) ** (2 * g / (g - 1))


def exact_riemann(left, right, gamma, x, x0, t):
    p_star, u_star = star_state(left, right, gamma)
    states = [sample(left, right, gamma, (position - x0) / t, p_star, u_star) for position in x]
    return np.array(states)
