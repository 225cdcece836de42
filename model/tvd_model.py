"""Bit-exact reference model of tvd_top.

Arrays are indexed [y, x] in group image coordinates and hold int64 values.
The functions take numpy arrays or plain integers wherever that makes sense.
"""

import math
from dataclasses import dataclass

import numpy as np

PASS_WORDS = 1024
GROUP_BEATS = 1024
NODE_COUNT = 31

ADDRESS_SIGMA_SHIFT = 0x20
ADDRESS_TAU_SHIFT = 0x21
ADDRESS_ITERATIONS = 0x22
ADDRESS_OVERLAP = 0x23

RESET_NODE = 0x1000
RESET_SIGMA_SHIFT = 10
RESET_TAU_SHIFT = 6
RESET_ITERATIONS = 8
RESET_OVERLAP = 8

P_MIN = -131072
P_MAX = 131071
P_ONE = 16384
U_MAX = 65535


def group_shape(tile_cols=32):
    rows = PASS_WORDS // tile_cols
    return 2 * rows, 2 * tile_cols


def sat(x, lo, hi):
    return np.minimum(np.maximum(x, lo), hi)


def floor_log2(x):
    x = np.asarray(x, dtype=np.int64)
    k = np.zeros_like(x)
    for j in range(1, 40):
        k += x >= (1 << j)
    return k


# reciprocal square root

def rsqrt_table():
    return np.array(
        [min(65535, math.floor(65536 / math.sqrt((j + 32 + 0.5) / 32) + 0.5)) for j in range(96)],
        dtype=np.int64,
    )


RSQRT_TABLE = rsqrt_table()


def project(q1, q2):
    q1 = np.asarray(q1, dtype=np.int64)
    q2 = np.asarray(q2, dtype=np.int64)
    h1 = q1 >> 2
    h2 = q2 >> 2
    n = h1 * h1 + h2 * h2
    outside = n > (1 << 24)

    # n = 2^31 exactly (both h at -32768) gives k = 31, E = 6 and i = 64, which still indexes the table
    k = floor_log2(np.maximum(n, 1))
    E = np.where(outside, (k - 24) & ~1, 0)
    i = (n >> (24 + E - 5)) & 127
    T = RSQRT_TABLE[np.where(outside, i - 32, 0)]
    r = T >> (E // 2)

    inside1 = sat(q1, -P_ONE, P_ONE)
    inside2 = sat(q2, -P_ONE, P_ONE)
    scaled1 = sat((h1 * r) >> 14, -P_ONE, P_ONE)
    scaled2 = sat((h2 * r) >> 14, -P_ONE, P_ONE)
    return np.where(outside, scaled1, inside1), np.where(outside, scaled2, inside2)


# weight unit

def weight(f, nodes):
    N = np.asarray(nodes, dtype=np.int64)
    fc = np.maximum(np.asarray(f, dtype=np.int64), 2)
    k = floor_log2(fc)
    b = (fc >> (k - 1)) & 1
    seg = 2 * (k - 1) + b
    S = (2 + b) << (k - 1)
    o = fc - S
    frac = o << (15 - k)
    a = N[seg] + (((N[seg + 1] - N[seg]) * frac) >> 14)
    a = sat(a, 0, 65535)
    if a.ndim == 0:
        return int(a)
    return a


def segment_starts():
    starts = []
    for k in range(1, 16):
        for b in (0, 1):
            starts.append((2 + b) << (k - 1))
    starts.append(65536)
    return starts


# step sizes

def effective_steps(sigma_shift, tau_shift):
    t_eff = min(tau_shift, 12)
    s_eff = min(max(sigma_shift, t_eff + 3), 15)
    return s_eff, t_eff


# iteration pass

def iterate(u, ubar, p1, p2, f, a, s_eff, t_eff, first, trace=None):
    f = np.asarray(f, dtype=np.int64)
    a = np.asarray(a, dtype=np.int64)
    if first:
        u = f.copy()
        ubar = f.copy()
        p1 = np.zeros_like(f)
        p2 = np.zeros_like(f)
    else:
        u = np.asarray(u, dtype=np.int64)
        ubar = np.asarray(ubar, dtype=np.int64)
        p1 = np.asarray(p1, dtype=np.int64)
        p2 = np.asarray(p2, dtype=np.int64)

    # dual
    g1 = np.zeros_like(ubar)
    g2 = np.zeros_like(ubar)
    g1[:, :-1] = ubar[:, 1:] - ubar[:, :-1]
    g2[:-1, :] = ubar[1:, :] - ubar[:-1, :]
    d1 = (g1 << 14) >> s_eff
    d2 = (g2 << 14) >> s_eff
    q1 = sat(p1 + d1, P_MIN, P_MAX)
    q2 = sat(p2 + d2, P_MIN, P_MAX)
    pn1, pn2 = project(q1, q2)

    # primal
    here1 = pn1.copy()
    here2 = pn2.copy()
    here1[:, -1] = 0
    here2[-1, :] = 0
    left1 = np.zeros_like(here1)
    above2 = np.zeros_like(here2)
    left1[:, 1:] = here1[:, :-1]
    above2[1:, :] = here2[:-1, :]
    div = (here1 - left1) + (here2 - above2)
    v = u + ((div << t_eff) >> 14)
    vc = sat(v, 0, U_MAX)
    dd = f - vc
    m = (np.abs(dd) * a + 32768) >> 16
    u_new = np.where(dd >= 0, vc + m, vc - m)
    ubar_new = sat(2 * u_new - u, 0, U_MAX)

    if trace is not None:
        trace.update(g1=g1, g2=g2, sum1=p1 + d1, sum2=p2 + d2, q1=q1, q2=q2, pn1=pn1, pn2=pn2,
                     div=div, v=v, dd=dd, m=m, u=u_new, ubar=ubar_new, ubar_raw=2 * u_new - u)
    return u_new, ubar_new, pn1, pn2


def crop(u, overlap):
    height, width = u.shape
    return u[overlap:height - overlap, overlap:width - overlap]


# group settings

@dataclass(frozen=True)
class GroupSettings:
    nodes: tuple = (RESET_NODE,) * NODE_COUNT
    sigma_shift: int = RESET_SIGMA_SHIFT
    tau_shift: int = RESET_TAU_SHIFT
    iterations: int = RESET_ITERATIONS
    overlap: int = RESET_OVERLAP

    @property
    def steps(self):
        return effective_steps(self.sigma_shift, self.tau_shift)

    @property
    def passes(self):
        return max(self.iterations, 1)

    @property
    def crop_width(self):
        return min(self.overlap & ~1, 12)


def denoise(f, settings, traces=None):
    f = np.asarray(f, dtype=np.int64)
    a = weight(f, settings.nodes)
    s_eff, t_eff = settings.steps
    u = ubar = p1 = p2 = None
    for count in range(settings.passes):
        trace = None if traces is None else {}
        u, ubar, p1, p2 = iterate(u, ubar, p1, p2, f, a, s_eff, t_eff, count == 0, trace)
        if traces is not None:
            traces.append(trace)
    return u


# stream beats

def pack(pixels):
    word = 0
    for k, value in enumerate(pixels):
        word |= (int(value) & 0xFFFF) << (16 * k)
    return word


def unpack(tdata):
    return [(tdata >> (16 * k)) & 0xFFFF for k in range(4)]


def group_beats(pixels):
    flat = np.asarray(pixels, dtype=np.int64).reshape(-1)
    count = flat.size // 4
    beats = []
    for index in range(count):
        beats.append((pack(flat[4 * index:4 * index + 4]), 0, int(index == count - 1)))
    return beats


def config_beats(writes, tuser_every_beat=False):
    beats = []
    for index, (address, value) in enumerate(writes):
        tdata = (address & 0xFF) | ((value & 0xFFFF) << 32)
        tuser = int(index == 0 or tuser_every_beat)
        beats.append((tdata, tuser, int(index == len(writes) - 1)))
    return beats


def unload_beats(u):
    return [(tdata, int(index == 0), tlast) for index, (tdata, _, tlast) in enumerate(group_beats(u))]


class Block:
    def __init__(self, tile_cols=32):
        if tile_cols not in (16, 32):
            raise ValueError("TILE_COLS must be 16 or 32")
        self.tile_cols = tile_cols
        self.height, self.width = group_shape(tile_cols)
        self.reset()

    def reset(self):
        self.nodes = [RESET_NODE] * NODE_COUNT
        self.sigma_shift = RESET_SIGMA_SHIFT
        self.tau_shift = RESET_TAU_SHIFT
        self.iterations = RESET_ITERATIONS
        self.overlap = RESET_OVERLAP
        self.framing_error = False
        self.address_error = False
        self.groups = []
        self.state = "idle"
        self.pixels = None
        self.count = 0
        self.settings = None

    def write_register(self, address, value):
        value &= 0xFFFF
        if address < NODE_COUNT:
            self.nodes[address] = value
        elif address == ADDRESS_SIGMA_SHIFT:
            self.sigma_shift = value & 0xF
        elif address == ADDRESS_TAU_SHIFT:
            self.tau_shift = value & 0xF
        elif address == ADDRESS_ITERATIONS:
            self.iterations = value & 0xF
        elif address == ADDRESS_OVERLAP:
            self.overlap = value & 0xF
        else:
            self.address_error = True

    def shadow_settings(self):
        return GroupSettings(tuple(self.nodes), self.sigma_shift, self.tau_shift, self.iterations, self.overlap)

    def push(self, tdata, tuser, tlast):
        if self.state == "idle":
            if tuser:
                self.state = "config"
            else:
                self.state = "pixels"
                self.pixels = np.zeros(self.height * self.width, dtype=np.int64)
                self.count = 0
                self.settings = self.shadow_settings()

        if self.state == "config":
            self.write_register(tdata & 0xFF, (tdata >> 32) & 0xFFFF)
            if tlast:
                self.state = "idle"
            return []

        if self.state == "drop":
            if tlast:
                self.state = "idle"
            return []

        self.pixels[4 * self.count:4 * self.count + 4] = unpack(tdata)
        self.count += 1
        if self.count == GROUP_BEATS:
            self.state = "idle" if tlast else "drop"
        elif tlast:
            self.state = "idle"
        else:
            return []

        # early tlast leaves the missing pixels at f = 0
        if self.count < GROUP_BEATS or not tlast:
            self.framing_error = True
        return self.finish_group()

    def finish_group(self):
        f = self.pixels.reshape(self.height, self.width)
        u = denoise(f, self.settings)
        self.groups.append((self.settings, f, self.count))
        self.pixels = None
        return unload_beats(crop(u, self.settings.crop_width))

    def run(self, beats):
        output = []
        for tdata, tuser, tlast in beats:
            output.extend(self.push(tdata, tuser, tlast))
        return output
