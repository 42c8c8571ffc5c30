#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : test case generator for the Algieba-BWCA testbench
# ============================================================================

import argparse
import cmath
import collections
import math
import os
import random
import sys

# Keep the checkout free of bytecode caches.
sys.dont_write_bytecode = True

import bwca_model as model  # noqa: E402

# ============================================================================
# Signal settings
# ============================================================================

FULL_SCALE       = 32768
SYMBOL_AMPLITUDE = 9792          # 153 * 64, so both constellations are exact at exponent 6
WEIGHT_RANGE     = (0.2, 0.7)
SNR_DB           = 40.0
PEAK_LIMIT       = 0.97          # of full scale, per part, with five noise sigmas

QPSK_LEVELS  = (-SYMBOL_AMPLITUDE, SYMBOL_AMPLITUDE)
QAM16_LEVELS = (-SYMBOL_AMPLITUDE, -SYMBOL_AMPLITUDE // 3,
                SYMBOL_AMPLITUDE // 3, SYMBOL_AMPLITUDE)

CASE_NAMES = ("workload", "single", "config", "conform", "malformed", "reset", "low_lambda")


def config(tag, lambda_value=0.99, delta_value=4.0, t_pass=16, t_warn=256):
    """Configuration set with lambda and its reciprocal rounded to their formats."""
    return model.Config(rb_tag=tag, lambda_=round(lambda_value * 2 ** 17),
                        ilambda=round(2 ** 15 / lambda_value),
                        delta=round(delta_value * 2 ** 20), t_pass=t_pass, t_warn=t_warn)


def grade_of(err_pow, cfg):
    if err_pow <= cfg.t_pass:
        return 0
    return 1 if err_pow <= cfg.t_warn else 2


# ============================================================================
# RB signal
# ============================================================================

class Signal:
    """Applied and configured weights, samples and their BFP form for one RB."""

    def __init__(self, rng, perturb=None, quiet=None, edge=None):
        self.perturb = dict(perturb or {})
        self.clipped = 0
        self.redrawn = 0
        self.applied = [self.draw_element(rng) for _ in range(model.NUM_ELEMENTS)]
        self.configured = [[self.configure(rng, e, l) for l in range(model.NUM_LAYERS)]
                           for e in range(model.NUM_ELEMENTS)]

        # layer symbols, independent per layer and RE
        levels = [rng.choice([QPSK_LEVELS, QAM16_LEVELS]) for _ in range(model.NUM_LAYERS)]
        self.modulation = ["QPSK" if len(lv) == 2 else "16-QAM" for lv in levels]
        symbols = [[(rng.choice(levels[l]), rng.choice(levels[l]))
                    for l in range(model.NUM_LAYERS)] for _ in range(model.NUM_RE)]
        power = [2 * SYMBOL_AMPLITUDE ** 2 * (1.0 if len(lv) == 2 else 5.0 / 9.0)
                 for lv in levels]
        if quiet:
            self.quieten(rng, symbols, quiet)
        self.edge = None
        if edge is not None:
            self.edge = place_gamma_edge(random.Random(rng.getrandbits(32)), symbols, edge)

        # layer packets first, so the captures use what the block decompresses
        self.u_packets = {}
        self.u = [[None] * model.NUM_LAYERS for _ in range(model.NUM_RE)]
        for s in range(model.NUM_SYMBOLS):
            for l in range(model.NUM_LAYERS):
                samples = [symbols[12 * s + c][l] for c in range(model.NUM_SUBCARRIERS)]
                exponent, mantissas, restored = self.compress(samples)
                self.u_packets[(s, l)] = (exponent, mantissas)
                for c in range(model.NUM_SUBCARRIERS):
                    self.u[12 * s + c][l] = restored[c]

        # element captures at the stated SNR
        self.x_packets = {}
        self.x = [[None] * model.NUM_RE for _ in range(model.NUM_ELEMENTS)]
        for e in range(model.NUM_ELEMENTS):
            weights = self.applied[e]
            signal_power = sum(abs(weights[l]) ** 2 * power[l] for l in range(model.NUM_LAYERS))
            sigma = math.sqrt(signal_power / 10 ** (SNR_DB / 10) / 2)
            captures = []
            for n in range(model.NUM_RE):
                value = sum(weights[l] * complex(*self.u[n][l]) for l in range(model.NUM_LAYERS))
                value += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
                captures.append((self.to_sample(value.real), self.to_sample(value.imag)))
            for s in range(model.NUM_SYMBOLS):
                exponent, mantissas, restored = self.compress(captures[12 * s:12 * s + 12])
                self.x_packets[(s, e)] = (exponent, mantissas)
                for c in range(model.NUM_SUBCARRIERS):
                    self.x[e][12 * s + c] = restored[c]

    def quieten(self, rng, symbols, quiet):
        """Layer PRBs of QUIET_SYMBOL at low power, so that they travel at the
        given exponent and their samples have low bits set."""
        for layer, exponent in quiet.items():
            for c in range(model.NUM_SUBCARRIERS):
                n = model.NUM_SUBCARRIERS * QUIET_SYMBOL + c
                symbols[n][layer] = (rng.randint(-255, 255) << exponent,
                                     rng.randint(-255, 255) << exponent)

    def draw_element(self, rng):
        # redraw when the worst sum of the four layers could clip the capture
        peak = SYMBOL_AMPLITUDE * math.sqrt(2) / FULL_SCALE
        while True:
            weights = [cmath.rect(rng.uniform(*WEIGHT_RANGE), rng.uniform(-math.pi, math.pi))
                       for _ in range(model.NUM_LAYERS)]
            magnitude = sum(abs(w) for w in weights)
            noise = 5 * math.sqrt(sum(abs(w) ** 2 for w in weights) * peak ** 2 / 10 ** (SNR_DB / 10))
            if magnitude * peak + noise <= PEAK_LIMIT:
                return weights
            self.redrawn += 1

    def configure(self, rng, element, layer):
        weight = self.applied[element][layer]
        target = self.perturb.get((element, layer))
        if target == "max":
            weight = -0.9 * weight / abs(weight)
        elif target is not None:
            weight += cmath.rect(math.sqrt(target / 65536.0), rng.uniform(-math.pi, math.pi))
        return (self.to_sample(weight.real * FULL_SCALE, count=False),
                self.to_sample(weight.imag * FULL_SCALE, count=False))

    def to_sample(self, value, count=True):
        sample = int(math.floor(value + 0.5))
        if not -32768 <= sample <= 32767:
            if count:
                self.clipped += 1
            sample = max(-32768, min(32767, sample))
        return sample

    def compress(self, samples):
        flat = [part for sample in samples for part in sample]
        exponent, mantissas, clipped = model.compress_prb(flat)
        self.clipped += clipped
        restored = model.decompress(exponent, mantissas)
        return exponent, mantissas, [(restored[2 * c], restored[2 * c + 1])
                                     for c in range(len(samples))]

    def configured_layer(self, layer):
        return [self.configured[e][layer] for e in range(model.NUM_ELEMENTS)]

    def expected_grades(self, cfg):
        grades = {}
        for (e, l), target in self.perturb.items():
            grades[(e, l)] = 2 if target == "max" else grade_of(target, cfg)
        return grades


class ExactSignal(Signal):
    """Captures that are exactly the weighted sums of the layers, with the
    weights drawn per part on the Q0.15 grid and configured as applied, and
    layers at a fixed exponent with random mantissas of up to 9 bits."""

    def __init__(self, rng, exponent, mantissa_bits=9):
        self.perturb = {}
        self.clipped = 0
        self.redrawn = 0
        self.edge = None
        weights = [[(rng.randint(-8192, 8191), rng.randint(-8192, 8191))
                    for _ in range(model.NUM_LAYERS)] for _ in range(model.NUM_ELEMENTS)]
        self.configured = weights
        self.applied = [[complex(*w) / FULL_SCALE for w in element] for element in weights]

        self.u_packets = {}
        self.u = [[None] * model.NUM_LAYERS for _ in range(model.NUM_RE)]
        half = 1 << (mantissa_bits - 1)
        for s in range(model.NUM_SYMBOLS):
            for l in range(model.NUM_LAYERS):
                mantissas = [rng.randint(-half, half - 1) for _ in range(2 * model.NUM_SUBCARRIERS)]
                self.u_packets[(s, l)] = (exponent, mantissas)
                restored = model.decompress(exponent, mantissas)
                for c in range(model.NUM_SUBCARRIERS):
                    self.u[12 * s + c][l] = (restored[2 * c], restored[2 * c + 1])

        # floor of the exact sum, then the smallest exponent that fits
        self.x_packets = {}
        self.x = [[None] * model.NUM_RE for _ in range(model.NUM_ELEMENTS)]
        for e in range(model.NUM_ELEMENTS):
            captures = []
            for n in range(model.NUM_RE):
                real = sum(weights[e][l][0] * self.u[n][l][0] - weights[e][l][1] * self.u[n][l][1]
                           for l in range(model.NUM_LAYERS))
                imag = sum(weights[e][l][0] * self.u[n][l][1] + weights[e][l][1] * self.u[n][l][0]
                           for l in range(model.NUM_LAYERS))
                captures.append((real >> 15, imag >> 15))
            for s in range(model.NUM_SYMBOLS):
                exponent_x, mantissas, restored = self.compress(captures[12 * s:12 * s + 12])
                self.x_packets[(s, e)] = (exponent_x, mantissas)
                for c in range(model.NUM_SUBCARRIERS):
                    self.x[e][12 * s + c] = restored[c]


# ============================================================================
# Gamma at a rounding edge
# ============================================================================

QUIET_SYMBOL   = 12
EDGE_RE        = model.NUM_RE - 1
EDGE_CARRY_BIT = 10
EDGE_TRIALS    = 2000000


def restored_layers(symbols):
    """Layer samples as the block decompresses them, for every RE."""
    u = [[None] * model.NUM_LAYERS for _ in range(model.NUM_RE)]
    for s in range(model.NUM_SYMBOLS):
        for l in range(model.NUM_LAYERS):
            flat = [part for c in range(model.NUM_SUBCARRIERS)
                    for part in symbols[model.NUM_SUBCARRIERS * s + c][l]]
            exponent, mantissas, _ = model.compress_prb(flat)
            restored = model.decompress(exponent, mantissas)
            for c in range(model.NUM_SUBCARRIERS):
                u[model.NUM_SUBCARRIERS * s + c][l] = (restored[2 * c], restored[2 * c + 1])
    return u


def recip_of(gamma):
    if gamma <= 1 << 18:
        return model.R_MAX
    return min(model.R_MAX, (1 << 35) // gamma)


def gain_of(pi, recip):
    return model.gain(recip, pi, model.Saturations())


def lane_shares(p, u, cfg):
    """pi and the share of the gamma sum that each multiplier lane forms,
    Re(conj(u_m) pi_m), with LAMBDA 2^18 in lane 0."""
    counts = model.Saturations()
    pi = []
    for i in range(model.NUM_LAYERS):
        sum_real = 0
        sum_imag = 0
        for j in range(model.NUM_LAYERS):
            p_real, p_imag = model.p_entry(p, i, j)
            sum_real += p_real * u[j][0] - p_imag * u[j][1]
            sum_imag += p_real * u[j][1] + p_imag * u[j][0]
        pi.append((model.sat(sum_real >> (15 + model.P_GUARD), model.PI_W, "pi", counts),
                   model.sat(sum_imag >> (15 + model.P_GUARD), model.PI_W, "pi", counts)))
    shares = [pi[m][0] * u[m][0] + pi[m][1] * u[m][1] for m in range(model.NUM_LAYERS)]
    shares[0] += cfg.lambda_ << 18
    return pi, shares, sum(counts.values())


def edge_of(p, u, cfg):
    """G and the gains that G + 1 would give, when the lane shares of the
    last observation put their sum within 2^11 of the next step of G, with
    bit 10 set in an odd number of shares 0 to 2, no carry into it from them
    and bit 10 of share 3 clear. A wrong carry out of that bit then moves G by
    one, and G + 1 gives another R and another K."""
    pi, shares, saturated = lane_shares(p, u, cfg)
    if saturated:
        return None
    total = sum(shares)
    bit = EDGE_CARRY_BIT
    if (total & 0x7FFF) + (2 << bit) < 1 << 15:
        return None
    half = shares[0] ^ shares[1] ^ shares[2]
    carry = ((shares[0] & shares[1]) | (shares[0] & shares[2]) | (shares[1] & shares[2])) << 1
    if not (half >> bit) & 1 or (carry >> bit) & 1 or (shares[3] >> bit) & 1:
        return None
    gamma = total >> 15
    if recip_of(gamma) == recip_of(gamma + 1):
        return None
    gain = gain_of(pi, recip_of(gamma))
    bumped = gain_of(pi, recip_of(gamma + 1))
    if gain == bumped:
        return None
    return gamma, bumped


def place_gamma_edge(rng, symbols, cfg):
    """Choose the layer samples of the last RE so that G sits at the edge of
    edge_of, keeping each sample on the grid of its PRB's exponent."""
    u = restored_layers(symbols)
    p = model.initial_p(cfg.delta)
    counts = model.Saturations()
    for n in range(EDGE_RE):
        p, _, _ = model.gain_step(p, u[n], cfg, counts)
    symbol = EDGE_RE // model.NUM_SUBCARRIERS
    grid = []
    for l in range(model.NUM_LAYERS):
        flat = [part for c in range(model.NUM_SUBCARRIERS)
                for part in symbols[model.NUM_SUBCARRIERS * symbol + c][l]]
        exponent = model.compress_prb(flat)[0]
        grid.append((exponent, SYMBOL_AMPLITUDE >> exponent))
    for _ in range(EDGE_TRIALS):
        candidate = [(rng.randint(-limit, limit) << exponent, rng.randint(-limit, limit) << exponent)
                     for exponent, limit in grid]
        found = edge_of(p, candidate, cfg)
        if found is not None:
            symbols[EDGE_RE] = candidate
            return found
    raise RuntimeError("no layer samples put G at a rounding edge")


def bumped_weights(rb):
    """Final weights of an RB when G of its last observation is one higher,
    and that G."""
    cfg = rb["config"]
    counts = model.Saturations()
    p = model.initial_p(cfg.delta)
    weights = [[(0, 0)] * model.NUM_LAYERS for _ in range(model.NUM_ELEMENTS)]
    for n in range(model.NUM_RE):
        p_next, gain, gamma = model.gain_step(p, rb["u"][n], cfg, counts)
        if n == EDGE_RE:
            pi = lane_shares(p, rb["u"][n], cfg)[0]
            gain = gain_of(pi, recip_of(gamma + 1))
            edge = gamma
        p = p_next
        for e in range(model.NUM_ELEMENTS):
            weights[e] = model.lane_step(weights[e], rb["u"][n], rb["x"][e][n], gain, counts)
    return weights, edge


# ============================================================================
# Packets
# ============================================================================

class Packets:
    """Packet builder with per-eAxC sequence IDs and a slot counter."""

    def __init__(self):
        self.sequence = collections.Counter()
        self.slot = 0

    def header(self, message, eaxc, length):
        sequence = self.sequence[(message, eaxc)]
        self.sequence[(message, eaxc)] += 1
        return bytearray([0x10, message]) + (length - 4).to_bytes(2, "big") \
            + eaxc.to_bytes(2, "big") + bytes([sequence & 0xFF, 0x80])

    def timing(self, symbol):
        frame = (self.slot // 20) & 0xFF
        subframe = (self.slot // 2) % 10
        slot = self.slot % 2
        return bytes([frame, (subframe << 4) | (slot >> 2), ((slot & 3) << 6) | symbol])

    def uplane(self, eaxc, symbol, exponent, mantissas):
        data = self.header(model.MSG_UPLANE, eaxc, 44)
        data += bytes([0x10]) + self.timing(symbol)
        data += bytes([0x00, 0x10, 0x00, 0x01, exponent])
        data += model.pack_mantissas(mantissas)
        return data

    def cplane(self, layer, weights):
        data = self.header(model.MSG_CPLANE, layer, 156)
        data += bytes([0x10]) + self.timing(0)
        data += bytes([1, 1, 0x00, 0x00, 0x00, 0x10, 0x00, 1, 0xFF, 0xF0 | model.NUM_SYMBOLS,
                       0x80, layer + 1, 0x01, 33, 0x00])
        for real, imag in weights:
            data += (real & 0xFFFF).to_bytes(2, "big") + (imag & 0xFFFF).to_bytes(2, "big")
        data += bytes([0x00])
        return data

    def config(self, cfg):
        data = self.header(model.MSG_CONFIG, 0, 28)
        data += cfg.rb_tag.to_bytes(2, "big") + bytes(2)
        data += cfg.lambda_.to_bytes(4, "big") + cfg.ilambda.to_bytes(4, "big")
        data += cfg.delta.to_bytes(4, "big")
        data += cfg.t_pass.to_bytes(2, "big") + cfg.t_warn.to_bytes(2, "big")
        return data

    def rb(self, signal):
        """The 508 packets of one RB in order, as byte strings."""
        packets = []
        for l in range(model.NUM_LAYERS):
            packets.append(self.cplane(l, [signal.configured[e][l]
                                           for e in range(model.NUM_ELEMENTS)]))
        for s in range(model.NUM_SYMBOLS):
            for l in range(model.NUM_LAYERS):
                packets.append(self.uplane(l, s, *signal.u_packets[(s, l)]))
            for e in range(model.NUM_ELEMENTS):
                packets.append(self.uplane(32 + e, s, *signal.x_packets[(s, e)]))
        self.slot += 1
        return packets


def position(symbol, stream):
    """Index in an RB's packet list of the U-plane packet of a symbol and stream
    (layers 0 to 3, then elements as 4 + e)."""
    return model.NUM_LAYERS + symbol * (model.NUM_LAYERS + model.NUM_ELEMENTS) + stream


def to_beats(data, tkeep=None, tlast=None):
    """Beats of a packet, with optional per-beat tkeep and tlast overrides."""
    count = (len(data) + 31) // 32
    beats = []
    for index in range(count):
        chunk = bytes(data[32 * index:32 * index + 32])
        keep = (1 << len(chunk)) - 1
        chunk = chunk.ljust(32, b"\0")
        beats.append([int(index == count - 1), keep, int.from_bytes(chunk, "little")])
    for index, keep in (tkeep or {}).items():
        beats[index][1] = keep
    if tlast is not None:
        for beat in beats:
            beat[0] = 0
        beats[tlast][0] = 1
        beats = beats[:tlast + 1]
    return [tuple(beat) for beat in beats]


# ============================================================================
# Case builder
# ============================================================================

class Case:
    """A stream with, for every packet, the error count that it must add and,
    for every RB, whether it must give records and with which set."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.packets = Packets()
        self.beats = []
        self.intended_errors = []
        self.groups = []

    def emit(self, item, errors=0):
        beats = to_beats(item) if isinstance(item, (bytes, bytearray)) else item
        self.beats.extend(beats)
        self.intended_errors.extend([0] * (len(beats) - 1) + [errors])

    def begin(self, label, cfg=None, signal=None, records=True):
        self.groups.append({"label": label, "first_beat": len(self.beats), "cfg": cfg,
                            "signal": signal, "records": records})

    def signal(self, perturb=None, quiet=None, edge=None):
        return Signal(self.rng, perturb, quiet, edge)

    def good_rb(self, label, cfg, config_packet=None, perturb=None, mid=None, quiet=None,
                edge=False):
        """A whole RB, optionally preceded by a configuration packet and with
        packets inserted before given positions of the RB (mid)."""
        signal = self.signal(perturb, quiet, cfg if edge else None)
        self.begin(label, cfg, signal)
        if config_packet is not None:
            self.emit(self.packets.config(config_packet))
        inserts = dict(mid or {})
        for index, packet in enumerate(self.packets.rb(signal)):
            for item, errors in inserts.get(index, []):
                self.emit(item, errors)
            self.emit(packet)
        return signal


# ============================================================================
# Cases
# ============================================================================

def case_workload():
    case = Case("workload", 1001)
    cfg = config(0x0A01)
    for index in range(4):
        case.good_rb("RB %d" % index, cfg, config_packet=cfg if index == 0 else None)
    return case


def case_single():
    case = Case("single", 1002)
    case.good_rb("RB 0", model.DEFAULT_CONFIG)
    return case


# Threshold-sensitive layers: target err_pow 32, 180 and 600 grade differently
# under each of the three sets of the configuration case.
CONFIG_PERTURB = {(5, 2): 32, (13, 0): 180, (22, 3): 600}


def case_config():
    case = Case("config", 1003)
    tag1 = config(0x0001, 0.99)
    tag2 = config(0x0002, 0.90, t_pass=8, t_warn=128)
    tag3 = config(0x0003, 0.95, delta_value=2.0, t_pass=64, t_warn=1024)
    case.good_rb("A, set 1", tag1, config_packet=tag1, perturb=CONFIG_PERTURB)
    case.good_rb("B, set 2", tag2, config_packet=tag2, perturb=CONFIG_PERTURB)
    case.good_rb("C, keeps set 2", tag2, perturb=CONFIG_PERTURB)
    middle = position(6, 4 + 31) + 1
    case.good_rb("D, set 3 within its fill", tag3, perturb=CONFIG_PERTURB,
                 mid={middle: [(case.packets.config(tag3), 0)]})
    case.good_rb("E, keeps set 3", tag3, perturb=CONFIG_PERTURB)
    return case


def case_conform():
    case = Case("conform", 1004)
    cfg = config(0x00C1)
    case.good_rb("RB 0", cfg, config_packet=cfg, perturb={
        (3, 1): 64, (8, 0): 80, (10, 0): 1500, (10, 2): 80, (17, 0): 64,
        (17, 3): "max", (23, 1): 2500, (31, 3): 100})
    perturb = {(0, l): 2000 for l in range(model.NUM_LAYERS)}
    perturb.update({(15, 2): 40, (24, 1): 3000, (7, 3): "max"})
    perturb.update({(26, l): 64 for l in range(model.NUM_LAYERS)})
    case.good_rb("RB 1", cfg, perturb=perturb)
    return case


def corrupt(data, offset, value):
    data = bytearray(data)
    data[offset] = value
    return data


def malformed_uplane(packet, kind):
    """A U-plane packet broken in one way, as beats."""
    if kind == "revision":
        return to_beats(corrupt(packet, 0, 0x20))
    if kind == "message type":
        return to_beats(corrupt(packet, 1, 0x01))
    if kind == "payload size":
        return to_beats(corrupt(packet, 3, 41))
    if kind == "tlast early":
        return to_beats(packet, tkeep={0: 0xFFFFFFFF}, tlast=0)
    if kind == "tlast late":
        return to_beats(bytes(packet) + bytes(32), tkeep={1: 0xFFFFFFFF})
    if kind == "short last beat":
        return to_beats(packet, tkeep={1: 0x000007FF})
    if kind == "tkeep hole":
        return to_beats(packet, tkeep={0: 0xFFFFFFDF})
    if kind == "last beat not contiguous":
        return to_beats(packet, tkeep={1: 0x00001FF7})
    if kind == "exponent 8":
        return to_beats(corrupt(packet, 16, 0x08))
    if kind == "udCompParam reserved":
        return to_beats(corrupt(packet, 16, 0x10 | packet[16]))
    if kind == "data direction":
        return to_beats(corrupt(packet, 8, 0x90))
    if kind == "eAxC outside both ranges":
        return to_beats(corrupt(corrupt(packet, 4, 0), 5, 20))
    if kind == "symbol":
        return to_beats(corrupt(packet, 11, (packet[11] & 0xC0) | ((packet[11] + 1) & 0x3F)))
    if kind == "numPrbu 2":
        return to_beats(corrupt(packet, 15, 2))
    raise ValueError(kind)


CPLANE_FAULTS = {
    "numberOfSections 2":  (12, 2),
    "sectionType 3":       (13, 3),
    "numPrbc 2":           (19, 2),
    "numSymbol 13":        (21, 0xF0 | 13),
    "ef 0":                (22, 0x00),
    "extType 2":           (24, 0x02),
    "extLen 32":           (25, 32),
    "bfwCompHdr 0x91":     (26, 0x91),
    "C-plane eAxC 5":      (5, 5),
    "C-plane direction":   (8, 0x00),
}


def bad_config(cfg, field):
    packets = Packets()
    data = packets.config(cfg)
    if field == "lambda low":
        data[12:16] = (65535).to_bytes(4, "big")
    elif field == "lambda high":
        data[12:16] = (131073).to_bytes(4, "big")
    elif field == "inverse lambda high":
        data[16:20] = (65537).to_bytes(4, "big")
    elif field == "inverse lambda low":
        data[16:20] = (32767).to_bytes(4, "big")
    elif field == "delta 0":
        data[20:24] = bytes(4)
    elif field == "delta high":
        data[20:24] = (33554432).to_bytes(4, "big")
    elif field == "reserved":
        data[11] = 0x01
    elif field == "address":
        data[5] = 0x01
    elif field == "payload size":
        data[3] = 25
    else:
        raise ValueError(field)
    return data


def broken_rb(case, label, cut, faulty, resume=None, trailing=2):
    """An RB cut at packet number cut by a faulty packet, made from the RB's
    packet list and counted once, then a few packets from number resume on
    (cut + 1 unless given), each dropped and counted with no fill."""
    signal = case.signal()
    case.begin(label, records=False)
    packets = case.packets.rb(signal)
    for packet in packets[:cut]:
        case.emit(packet)
    case.emit(faulty(packets), 1)
    resume = cut + 1 if resume is None else resume
    for packet in packets[resume:resume + trailing]:
        case.emit(packet, 1)
    return packets


def case_malformed():
    case = Case("malformed", 1005)
    base = config(0x0E00)
    case.good_rb("good 0", base, config_packet=base)

    # packets with no fill in progress
    case.emit(case.packets.uplane(32 + 3, 0, 0, [0] * 24), 1)
    case.emit(case.packets.cplane(2, [(0, 0)] * model.NUM_ELEMENTS), 1)
    case.emit(corrupt(case.packets.uplane(1, 0, 0, [0] * 24), 0, 0x11), 1)
    for field in ("lambda low", "inverse lambda high", "delta 0", "reserved", "address"):
        case.emit(bad_config(base._replace(rb_tag=0x0BAD), field), 1)
    case.good_rb("good 1", base)

    # U-plane faults at varied places of the fill
    faults = ["revision", "message type", "payload size", "tlast early", "tlast late",
              "short last beat", "tkeep hole", "last beat not contiguous", "exponent 8",
              "udCompParam reserved", "data direction", "eAxC outside both ranges",
              "symbol", "numPrbu 2"]
    for index, kind in enumerate(faults):
        cut = position(index % 3, (7 * index + 5) % (model.NUM_LAYERS + model.NUM_ELEMENTS))
        broken_rb(case, "U-plane %s" % kind, cut,
                  lambda packets, cut=cut, kind=kind: malformed_uplane(packets[cut], kind))
        if index % 4 == 3:
            case.good_rb("good after %s" % kind, base)
    case.good_rb("good after U-plane faults", base)

    # C-plane faults on layers 1 to 3, and on layer 0, which then starts no fill
    for index, (kind, (offset, value)) in enumerate(CPLANE_FAULTS.items()):
        layer = 1 + index % 3
        broken_rb(case, "C-plane %s" % kind, layer,
                  lambda packets, layer=layer, offset=offset, value=value:
                  to_beats(corrupt(packets[layer], offset, value)))
        if index % 4 == 3:
            case.good_rb("good after %s" % kind, base)
    broken_rb(case, "C-plane layer 0 numSymbol 13", 0,
              lambda packets: to_beats(corrupt(packets[0], 21, 0xF0 | 13)), trailing=5)
    case.good_rb("good after C-plane faults", base)

    # configuration faults within a fill discard it
    for index, field in enumerate(("lambda high", "inverse lambda low", "delta high",
                                   "payload size")):
        cut = position(index, 10 + index)
        broken_rb(case, "configuration %s within a fill" % field, cut,
                  lambda packets, field=field: bad_config(base._replace(rb_tag=0x0BAD), field),
                  resume=cut)

    # a good set written within a fill that is later discarded is dropped with it
    dropped = config(0x0BAD, 0.90, t_pass=0, t_warn=0)
    case_signal = case.signal()
    case.begin("set within a discarded fill", records=False)
    packets = case.packets.rb(case_signal)
    for packet in packets[:position(0, 20)]:
        case.emit(packet)
    case.emit(case.packets.config(dropped))
    for packet in packets[position(0, 20):position(1, 8)]:
        case.emit(packet)
    case.emit(malformed_uplane(packets[position(1, 8)], "exponent 8"), 1)
    case.good_rb("good keeps the set before the discarded fill", base)

    # order faults: two elements swapped, a repeated packet, a layer left out
    cut = position(7, 4 + 5)
    packets = broken_rb(case, "elements 5 and 6 swapped", cut,
                        lambda packets: packets[cut + 1], resume=cut, trailing=1)
    for packet in packets[cut + 2:cut + 4]:
        case.emit(packet, 1)
    cut = position(2, 4 + 17)
    broken_rb(case, "repeated packet", cut + 1, lambda packets: packets[cut],
              resume=cut + 1, trailing=1)
    cut = position(3, 2)
    broken_rb(case, "layer 2 of symbol 3 left out", cut, lambda packets: packets[cut + 1],
              resume=cut + 2, trailing=1)
    case.good_rb("good after order faults", base)

    # fills cut short by the next C-plane layer 0, which is counted once and starts
    # a good fill: after C-plane layer 2, and with only the last packet missing
    for label, count in (("fill cut after C-plane layer 2", 3),
                         ("last packet missing", model.FILL_PACKETS - 1)):
        case_signal = case.signal()
        case.begin(label, records=False)
        for packet in case.packets.rb(case_signal)[:count]:
            case.emit(packet)
        signal = case.signal()
        case.begin("good after %s" % label, base, signal)
        rb = case.packets.rb(signal)
        case.emit(rb[0], 1)
        for packet in rb[1:]:
            case.emit(packet)

    # the last packet of an RB malformed, then a stray layer packet, then a good RB
    last = model.FILL_PACKETS - 1
    broken_rb(case, "last packet malformed", last,
              lambda packets: malformed_uplane(packets[last], "numPrbu 2"), trailing=0)
    case.emit(case.packets.uplane(0, 0, 0, [0] * 24), 1)
    case.good_rb("good at the end", base)

    # A C-plane layer 0 that restarts a fill and fails at a later beat is
    # counted once. The next C-plane layer 0 then finds no fill in progress.
    for label, beats in (("restart with a tkeep hole in beat 2", {"tkeep": {2: 0xFFFFFFDF}}),
                         ("restart with tlast on beat 3", {"tlast": 3})):
        case_signal = case.signal()
        case.begin(label, records=False)
        packets = case.packets.rb(case_signal)
        for packet in packets[:position(1, 6)]:
            case.emit(packet)
        case.emit(to_beats(case.packets.cplane(0, case_signal.configured_layer(0)), **beats), 1)

    # Low-power layers travel at small exponents, and the last observation puts
    # G at a rounding edge.
    case.good_rb("good with quiet layers and G at an edge", base, quiet={1: 3, 3: 1}, edge=True)
    return case


def case_reset():
    case = Case("reset", 1006)
    sets = [config(0x5201), config(0x5202, 0.97), config(0x5203, 0.99, delta_value=8.0),
            config(0x5204, 0.95, t_pass=32, t_warn=512)]
    perturbs = [{(2, 0): 80}, {(9, 3): 2000}, {(18, 1): 100, (18, 2): 3000}, {(30, 0): 300}]
    for index, (cfg, perturb) in enumerate(zip(sets, perturbs)):
        case.good_rb("RB %d" % index, cfg, config_packet=cfg, perturb=perturb)
    return case


# Lambda 0.8 with layers at about -24 dBFS: the inverse covariance reaches
# several hundred, far above delta. Lambda 0.85 with layers at about -42 dBFS,
# and lambda 0.5 at the largest delta with layers at about -24 dBFS, drive
# |k| past 30 and P past 7000, beyond Q3.14 and Q13.20. Lambda 0.8 at a delta
# of 2 LSBs (2^-19), with layers at about -36 dBFS, needs P to grow from a
# start below 2^15 / (ILAMBDA - 2^15) LSBs of Q5.20.
LOW_LAMBDA = (
    (model.Config(rb_tag=0x0F04, lambda_=104858, ilambda=40960, delta=4194304,
                  t_pass=16, t_warn=256), 3),
    (model.Config(rb_tag=0x0F05, lambda_=111411, ilambda=38551, delta=4194304,
                  t_pass=16, t_warn=256), 0),
    (model.Config(rb_tag=0x0F06, lambda_=65536, ilambda=65536, delta=33554431,
                  t_pass=16, t_warn=256), 3),
    (model.Config(rb_tag=0x0F07, lambda_=104858, ilambda=40960, delta=2,
                  t_pass=16, t_warn=256), 1))


def case_low_lambda():
    case = Case("low_lambda", 1007)
    for index, (cfg, exponent) in enumerate(LOW_LAMBDA):
        signal = ExactSignal(case.rng, exponent)
        case.begin("RB %d" % index, cfg, signal)
        case.emit(case.packets.config(cfg))
        for packet in case.packets.rb(signal):
            case.emit(packet)
    return case


BUILDERS = {"workload": case_workload, "single": case_single, "config": case_config,
            "conform": case_conform, "malformed": case_malformed, "reset": case_reset,
            "low_lambda": case_low_lambda}


# ============================================================================
# Consistency of stream, model and intent
# ============================================================================

def evaluate(case):
    """Run the model on the case's stream and hold it to what the case intends."""
    block = model.run(case.beats)
    problems = []
    if block.unfinished:
        problems.append("stream ends inside a packet")

    cumulative = []
    total = 0
    for errors in case.intended_errors:
        total += errors
        cumulative.append(total)
    if block.err_count != min(total, 0xFFFF):
        problems.append("error count %d, intended %d" % (block.err_count, total))

    starts = [group["first_beat"] for group in case.groups]
    for group in case.groups:
        group["rb"] = None
    for rb in block.rbs:
        index = max(i for i, start in enumerate(starts) if start <= rb["first_beat"])
        group = case.groups[index]
        if group["rb"] is not None:
            problems.append("%s gave two RBs" % group["label"])
        group["rb"] = rb
    for group in case.groups:
        rb = group["rb"]
        if (rb is not None) != group["records"]:
            problems.append("%s: records %s, intended %s"
                            % (group["label"], rb is not None, group["records"]))
            continue
        if rb is None:
            continue
        signal = group["signal"]
        if rb["config"] != group["cfg"]:
            problems.append("%s: set %s, intended %s" % (group["label"], rb["config"], group["cfg"]))
        if rb["err_count"] != cumulative[rb["last_beat"]]:
            problems.append("%s: header error count %d, intended %d"
                            % (group["label"], rb["err_count"], cumulative[rb["last_beat"]]))
        if rb["u"] != signal.u or rb["x"] != signal.x or rb["configured"] != signal.configured:
            problems.append("%s: parsed samples differ from the generated ones" % group["label"])
        if signal.edge is not None:
            weights, gamma = bumped_weights(rb)
            if gamma != signal.edge[0]:
                problems.append("%s: G %d at the edge, %d intended" % (group["label"], gamma,
                                                                      signal.edge[0]))
            if weights == rb["weights"]:
                problems.append("%s: G + 1 at the last observation changes no weight"
                                % group["label"])
        expected = signal.expected_grades(rb["config"])
        for e in range(model.NUM_ELEMENTS):
            for l in range(model.NUM_LAYERS):
                grade = rb["grades"][e][1][l][1]
                if grade != expected.get((e, l), 0):
                    problems.append("%s: element %d layer %d grade %d, intended %d"
                                    % (group["label"], e, l, grade, expected.get((e, l), 0)))
    return block, problems


def summarize(case, block):
    rbs = [group for group in case.groups if group["rb"] is not None]
    element_grades = collections.Counter()
    layer_grades = collections.Counter()
    worst_error = 0.0
    worst_pass = 0
    worst_margin = None
    clipped = sum(group["signal"].clipped for group in rbs)
    for group in rbs:
        rb = group["rb"]
        signal = group["signal"]
        for e in range(model.NUM_ELEMENTS):
            grade, layers = rb["grades"][e]
            element_grades[grade] += 1
            for l, (err_pow, layer_grade) in enumerate(layers):
                layer_grades[layer_grade] += 1
                estimate = complex(*rb["weights"][e][l]) / 2 ** 20
                worst_error = max(worst_error, abs(estimate - signal.applied[e][l]))
                if (e, l) not in signal.perturb:
                    worst_pass = max(worst_pass, err_pow)
                    margin = rb["config"].t_pass - err_pow
                else:
                    cfg = rb["config"]
                    margin = min(abs(err_pow - cfg.t_pass), abs(err_pow - cfg.t_warn))
                    if signal.perturb[(e, l)] == "max":
                        margin = None
                if margin is not None:
                    worst_margin = margin if worst_margin is None else min(worst_margin, margin)
    return {"groups": len(case.groups), "rbs": len(rbs), "records": len(block.records) // 5,
            "err_count": block.err_count, "worst_error": worst_error, "worst_pass": worst_pass,
            "worst_margin": worst_margin, "element_grades": element_grades,
            "layer_grades": layer_grades, "saturations": sum(block.counts.values()),
            "clipped": clipped, "beats": len(case.beats)}


# ============================================================================
# Files
# ============================================================================

def write_case(case, block, directory):
    os.makedirs(directory, exist_ok=True)
    model.write_lines(os.path.join(directory, "stream.hex"), model.stream_lines(case.beats))
    model.write_lines(os.path.join(directory, "records.hex"), model.record_lines(block.records))
    lines = []
    for group in case.groups:
        first_record = group["rb"]["first_record"] if group["rb"] is not None else 0xFFFFFFFF
        lines.append("%08x%08x" % (group["first_beat"], first_record))
    model.write_lines(os.path.join(directory, "rbs.hex"), lines)
    model.write_lines(os.path.join(directory, "meta.hex"),
                      ["%08x" % value for value in (len(case.beats), len(block.records),
                                                    len(case.groups), block.err_count)])


def build(name):
    case = BUILDERS[name]()
    block, problems = evaluate(case)
    return case, block, problems


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="Algieba-BWCA test case generator")
    parser.add_argument("cases", nargs="*", default=list(CASE_NAMES), help="cases to build")
    parser.add_argument("--out", default=os.path.join(here, "..", "tests", "cases"),
                        help="folder that receives one folder per case")
    args = parser.parse_args()

    failures = 0
    print("%-10s %6s %4s %4s %7s %6s %9s %5s %6s %4s  %-11s %s"
          % ("Case", "Beats", "RBs", "Rec", "Records", "Errors", "Max |dw|", "Pass",
             "Margin", "Sat", "Elements", "Layers"))
    for name in args.cases:
        case, block, problems = build(name)
        directory = os.path.join(args.out, name)
        write_case(case, block, directory)
        problems += model.check_case(directory)[1]
        stats = summarize(case, block)
        if stats["saturations"] or stats["clipped"]:
            problems.append("saturations %s, clipped samples %d"
                            % (dict(block.counts), stats["clipped"]))
        elements = stats["element_grades"]
        layers = stats["layer_grades"]
        print("%-10s %6d %4d %4d %7d %6d %9.5f %5d %6s %4d  %-11s %s"
              % (name, stats["beats"], stats["groups"], stats["rbs"], stats["records"],
                 stats["err_count"], stats["worst_error"], stats["worst_pass"],
                 stats["worst_margin"], stats["saturations"],
                 "%d/%d/%d" % (elements[0], elements[1], elements[2]),
                 "%d/%d/%d" % (layers[0], layers[1], layers[2])))
        for problem in problems:
            print("  FAIL %s" % problem)
        failures += len(problems)
    print("RBs in the stream, Rec RBs with records, Max |dw| largest weight error against the")
    print("applied weights, Pass largest err_pow of a layer meant to pass, Margin smallest")
    print("distance of an err_pow from a threshold that decides its grade, Sat saturations,")
    print("grades 0/1/2 of elements and layers.")
    print("result: %s" % ("pass" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
