#!/usr/bin/env python3
# ============================================================================
# bwca_model.py : bit-accurate packet-level model of Algieba-BWCA
# ============================================================================

import argparse
import collections
import os
import random
import re
import sys

# ============================================================================
# Sizes and formats
# ============================================================================

NUM_ELEMENTS    = 32
NUM_LAYERS      = 4
NUM_SYMBOLS     = 14
NUM_SUBCARRIERS = 12
NUM_RE          = 168
RECORD_BEATS    = 5

MSG_UPLANE = 0x00
MSG_CPLANE = 0x02
MSG_CONFIG = 0x40

PACKET_LENGTH = {MSG_UPLANE: 44, MSG_CPLANE: 156, MSG_CONFIG: 28}

SAMPLE_W  = 16
P_W       = 54
P_GUARD   = 8
P_GUARD_DELTA = 1024
PI_W      = 38
R_W       = 18
K_W       = 18
KS_W      = 4
KS_MAX    = 14
OBS_K_W   = NUM_LAYERS * (2 * K_W + KS_W)
W_W       = 23
E_W       = 24
G_W       = 42
ERRPOW_MAX = 65535
R_MAX      = (1 << (R_W - 1)) - 1

Config = collections.namedtuple(
    "Config", "rb_tag lambda_ ilambda delta t_pass t_warn")

DEFAULT_CONFIG = Config(rb_tag=0x0000, lambda_=129761, ilambda=33099,
                        delta=4194304, t_pass=16, t_warn=256)

LAMBDA_RANGE  = (65536, 131072)
ILAMBDA_RANGE = (32768, 65536)
DELTA_RANGE   = (1, 33554431)


# ============================================================================
# Integer helpers
# ============================================================================

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Saturations(collections.Counter):
    """Saturation events per quantity, with the largest magnitude seen before clamping."""

    def __init__(self):
        super().__init__()
        self.peaks = collections.Counter()

    def observe(self, name, value):
        if abs(value) > self.peaks[name]:
            self.peaks[name] = abs(value)


def sat(value, bits, name, counts):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if isinstance(counts, Saturations):
        counts.observe(name, value)
    if value > high:
        counts[name] += 1
        return high
    if value < low:
        counts[name] += 1
        return low
    return value


# ============================================================================
# Block floating point
# ============================================================================

def compress_prb(samples):
    """Smallest exponent whose rounded 9-bit mantissas fit, as (exponent, mantissas, clipped)."""
    for exponent in range(8):
        half = (1 << exponent) >> 1
        mantissas = [(value + half) >> exponent for value in samples]
        if all(-256 <= m <= 255 for m in mantissas):
            return exponent, mantissas, 0
    clipped = sum(1 for m in mantissas if m > 255 or m < -256)
    return 7, [min(255, max(-256, m)) for m in mantissas], clipped


def decompress(exponent, mantissas):
    return [m << exponent for m in mantissas]


def pack_mantissas(mantissas):
    bits = 0
    for m in mantissas:
        bits = (bits << 9) | (m & 0x1FF)
    return bits.to_bytes(9 * len(mantissas) // 8, "big")


def unpack_mantissas(data, count):
    bits = int.from_bytes(data, "big")
    total = 9 * count
    return [to_signed(bits >> (total - 9 * (m + 1)), 9) for m in range(count)]


# ============================================================================
# Integer RLS
# ============================================================================

def initial_p(delta):
    """P = delta I, with delta in Q5.20 carried to the P_GUARD further
    fraction bits of P (Q25.28)."""
    return {"diag": [delta << P_GUARD] * NUM_LAYERS,
            "off": {(i, j): (0, 0) for i in range(NUM_LAYERS)
                    for j in range(i + 1, NUM_LAYERS)}}


def p_entry(p, i, j):
    if i == j:
        return p["diag"][i], 0
    if i < j:
        return p["off"][(i, j)]
    real, imag = p["off"][(j, i)]
    return real, -imag


def gain(recip, pi, counts):
    """K of every layer as (real mantissa, imaginary mantissa, shift), with the
    smallest shift up to KS_MAX that brings both parts into the mantissa."""
    low = -(1 << (K_W - 1))
    high = (1 << (K_W - 1)) - 1
    k = []
    for real, imag in pi:
        raw_real = (recip * real) >> 21
        raw_imag = (recip * imag) >> 21
        shift = 0
        while shift < KS_MAX and not (low <= raw_real >> shift <= high
                                      and low <= raw_imag >> shift <= high):
            shift += 1
        if isinstance(counts, Saturations):
            counts.observe("k raw", raw_real)
            counts.observe("k raw", raw_imag)
            counts.observe("k shift", shift)
        k.append((sat(raw_real >> shift, K_W, "k", counts),
                  sat(raw_imag >> shift, K_W, "k", counts), shift))
    return k


def guarded(cfg):
    """P keeps its guard bits for a delta below 2^-10. From 2^-10 up, Q and P'
    are floored at 2^-20, so that P holds what Q25.20 held."""
    return cfg.delta < P_GUARD_DELTA


def coarse(value):
    return (value >> P_GUARD) << P_GUARD


def q_word(ilambda, value, fine, counts):
    q = sat((ilambda * value) >> 15, P_W, "q", counts)
    return q if fine else coarse(q)


def next_p(q, product, shift, fine, counts):
    """P' from Q and the sum of K LP products, whose K has the given shift."""
    if fine:
        return sat(q - ((product << P_GUARD) >> (14 - shift)), P_W, "p", counts)
    return coarse(sat(q - ((product >> (14 - shift)) << P_GUARD), P_W, "p", counts))


def gain_step(p, u, cfg, counts):
    """One recursion on P with layer samples u, giving (P', K, G)."""
    pi = []
    for i in range(NUM_LAYERS):
        sum_real = 0
        sum_imag = 0
        for j in range(NUM_LAYERS):
            p_real, p_imag = p_entry(p, i, j)
            u_real, u_imag = u[j]
            sum_real += p_real * u_real - p_imag * u_imag
            sum_imag += p_real * u_imag + p_imag * u_real
        pi.append((sat(sum_real >> (15 + P_GUARD), PI_W, "pi", counts),
                   sat(sum_imag >> (15 + P_GUARD), PI_W, "pi", counts)))

    quad = sum(pi[i][0] * u[i][0] + pi[i][1] * u[i][1] for i in range(NUM_LAYERS))
    gamma = cfg.lambda_ * 8 + (quad >> 15)
    if isinstance(counts, Saturations):
        counts.observe("gamma", gamma)
    if not -(1 << (G_W - 1)) <= gamma < (1 << (G_W - 1)):
        counts["gamma"] += 1
    if gamma <= (1 << 18):
        counts["r"] += 1
        recip = R_MAX
    else:
        recip = min(R_MAX, (1 << 35) // gamma)

    ilambda = cfg.ilambda
    lp = [(sat((ilambda * real) >> 15, PI_W, "lp", counts),
           sat((ilambda * imag) >> 15, PI_W, "lp", counts)) for real, imag in pi]
    k = gain(recip, pi, counts)

    fine = guarded(cfg)
    diag = []
    for i in range(NUM_LAYERS):
        q = q_word(ilambda, p["diag"][i], fine, counts)
        diag.append(next_p(q, k[i][0] * lp[i][0] + k[i][1] * lp[i][1], k[i][2], fine, counts))
    off = {}
    for (i, j), (p_real, p_imag) in p["off"].items():
        q_real = q_word(ilambda, p_real, fine, counts)
        q_imag = q_word(ilambda, p_imag, fine, counts)
        off[(i, j)] = (next_p(q_real, k[i][0] * lp[j][0] + k[i][1] * lp[j][1], k[i][2], fine, counts),
                       next_p(q_imag, k[i][1] * lp[j][0] - k[i][0] * lp[j][1], k[i][2], fine, counts))
    return {"diag": diag, "off": off}, k, gamma


def lane_step(w, u, x, k, counts):
    """A priori error and update of one element, giving the new weights."""
    y_real = sum(w[l][0] * u[l][0] - w[l][1] * u[l][1] for l in range(NUM_LAYERS))
    y_imag = sum(w[l][0] * u[l][1] + w[l][1] * u[l][0] for l in range(NUM_LAYERS))
    e_real = sat(x[0] * 32 - (y_real >> 15), E_W, "e", counts)
    e_imag = sat(x[1] * 32 - (y_imag >> 15), E_W, "e", counts)
    new = []
    for l in range(NUM_LAYERS):
        k_real, k_imag, shift = k[l]
        new.append((sat(w[l][0] + ((e_real * k_real + e_imag * k_imag) >> (14 - shift)),
                        W_W, "w", counts),
                    sat(w[l][1] + ((e_imag * k_real - e_real * k_imag) >> (14 - shift)),
                        W_W, "w", counts)))
    return new


def score(weight, configured, cfg):
    d_real = weight[0] - configured[0] * 32
    d_imag = weight[1] - configured[1] * 32
    err_pow = min((d_real * d_real + d_imag * d_imag) >> 24, ERRPOW_MAX)
    if err_pow <= cfg.t_pass:
        return err_pow, 0
    if err_pow <= cfg.t_warn:
        return err_pow, 1
    return err_pow, 2


def analyze(u, x, cfg, counts=None, trace=None):
    """Integer RLS over the 168 REs of one RB, giving final W[e][l] as (re, im)."""
    if counts is None:
        counts = Saturations()
    p = initial_p(cfg.delta)
    weights = [[(0, 0)] * NUM_LAYERS for _ in range(NUM_ELEMENTS)]
    for n in range(NUM_RE):
        p, k, gamma = gain_step(p, u[n], cfg, counts)
        for e in range(NUM_ELEMENTS):
            weights[e] = lane_step(weights[e], u[n], x[e][n], k, counts)
        if trace is not None:
            trace.append((n, u[n], k, gamma, p))
    return weights


# ============================================================================
# Record format
# ============================================================================

def record_beats(element, weights, configured, cfg, rb_count, err_count):
    """The five beats of one element's record, with the layer scores."""
    layers = [score(weights[l], configured[l], cfg) for l in range(NUM_LAYERS)]
    grade = max(g for _, g in layers)
    header = (cfg.rb_tag & 0xFFFF) | (element << 16) | (grade << 24) \
        | ((rb_count & 0xFFFF) << 32) | ((err_count & 0xFFFF) << 48)
    beats = [header]
    for l, (err_pow, layer_grade) in enumerate(layers):
        real, imag = weights[l]
        beats.append((real & 0x7FFFFF) | ((imag & 0x7FFFFF) << 23)
                     | (err_pow << 46) | (layer_grade << 62))
    return beats, layers, grade


# ============================================================================
# Packet checks
# ============================================================================

class Packet:
    def __init__(self, beats, first_beat):
        self.beats = beats
        self.first_beat = first_beat
        self.data = b"".join(tdata.to_bytes(32, "little") for _, _, tdata in beats)
        self.kind = None
        self.reason = None

    def field(self, start, size):
        return int.from_bytes(self.data[start:start + size], "big")


def shape_ok(beats, length):
    count = (length + 31) // 32
    if len(beats) != count:
        return False
    if any(tkeep != 0xFFFFFFFF for _, tkeep, _ in beats[:-1]):
        return False
    return beats[-1][1] == (1 << (length - 32 * (count - 1))) - 1


def classify(packet):
    """Fill packet.kind and its fields, or packet.reason when malformed."""
    data = packet.data
    if data[0] != 0x10:
        packet.reason = "revision"
        return
    msg = data[1]
    if msg not in PACKET_LENGTH:
        packet.reason = "message type"
        return
    length = PACKET_LENGTH[msg]
    if not shape_ok(packet.beats, length):
        packet.reason = "length or tkeep"
        return
    if packet.field(2, 2) != length - 4:
        packet.reason = "payload size"
        return
    eaxc = packet.field(4, 2)

    if msg == MSG_CONFIG:
        lambda_ = packet.field(12, 4)
        ilambda = packet.field(16, 4)
        delta = packet.field(20, 4)
        if eaxc != 0 or packet.field(10, 2) != 0 \
                or not LAMBDA_RANGE[0] <= lambda_ <= LAMBDA_RANGE[1] \
                or not ILAMBDA_RANGE[0] <= ilambda <= ILAMBDA_RANGE[1] \
                or not DELTA_RANGE[0] <= delta <= DELTA_RANGE[1]:
            packet.reason = "configuration field"
            return
        packet.kind = "config"
        packet.config = Config(packet.field(8, 2), lambda_, ilambda, delta,
                               packet.field(24, 2), packet.field(26, 2))
        return

    if data[8] != 0x10:
        packet.reason = "data direction"
        return

    if msg == MSG_CPLANE:
        if eaxc >= NUM_LAYERS or data[12] != 1 or data[13] != 1 or data[19] != 1 \
                or data[21] & 0x0F != NUM_SYMBOLS or not data[22] & 0x80 \
                or data[24] != 0x01 or data[25] != 33 or data[26] != 0x00:
            packet.reason = "C-plane field"
            return
        packet.kind = "cplane"
        packet.layer = eaxc
        packet.weights = [(to_signed(packet.field(27 + 4 * e, 2), 16),
                           to_signed(packet.field(29 + 4 * e, 2), 16))
                          for e in range(NUM_ELEMENTS)]
        return

    if eaxc < NUM_LAYERS:
        stream = eaxc
    elif 32 <= eaxc < 32 + NUM_ELEMENTS:
        stream = eaxc - 32 + NUM_LAYERS
    else:
        packet.reason = "eAxC"
        return
    comp = data[16]
    if data[15] != 1 or comp >> 4 or comp & 0x0F > 7:
        packet.reason = "U-plane field"
        return
    exponent = comp & 0x0F
    samples = decompress(exponent, unpack_mantissas(data[17:44], 24))
    packet.kind = "uplane"
    packet.stream = stream
    packet.symbol = data[11] & 0x3F
    packet.samples = [(samples[2 * c], samples[2 * c + 1]) for c in range(NUM_SUBCARRIERS)]


def expected_packet(position):
    """Kind and index of fill packet number position (0 to 507)."""
    if position < NUM_LAYERS:
        return "cplane", position, None
    symbol, stream = divmod(position - NUM_LAYERS, NUM_LAYERS + NUM_ELEMENTS)
    return "uplane", stream, symbol


FILL_PACKETS = NUM_LAYERS + NUM_SYMBOLS * (NUM_LAYERS + NUM_ELEMENTS)


# ============================================================================
# Block
# ============================================================================

class Fill:
    def __init__(self, buffer, config, first_beat):
        self.buffer = buffer
        self.config = config
        self.first_beat = first_beat
        self.position = 1
        self.configured = [[None] * NUM_LAYERS for _ in range(NUM_ELEMENTS)]
        self.u = [[None] * NUM_LAYERS for _ in range(NUM_RE)]
        self.x = [[None] * NUM_RE for _ in range(NUM_ELEMENTS)]

    def take_cplane(self, packet):
        for e, weight in enumerate(packet.weights):
            self.configured[e][packet.layer] = weight

    def take_uplane(self, packet):
        for c, sample in enumerate(packet.samples):
            n = NUM_SUBCARRIERS * packet.symbol + c
            if packet.stream < NUM_LAYERS:
                self.u[n][packet.stream] = sample
            else:
                self.x[packet.stream - NUM_LAYERS][n] = sample


class Block:
    """Packet-level state of ingest, sequencer and record path after a core reset."""

    def __init__(self, trace=False):
        self.current = DEFAULT_CONFIG
        self.fill = None
        self.next_buffer = 0
        self.err_count = 0
        self.rb_count = 0
        self.records = []
        self.rbs = []
        self.events = []
        self.counts = Saturations()
        self.trace = trace

    def count_error(self, packet, outcome):
        self.err_count = min(self.err_count + 1, 0xFFFF)
        self.events.append((packet.first_beat, outcome, packet.reason))

    def discard(self):
        self.fill = None

    def start_fill(self, packet):
        self.fill = Fill(self.next_buffer, self.current, packet.first_beat)
        self.fill.take_cplane(packet)

    def packet(self, packet):
        classify(packet)
        fill = self.fill

        if packet.kind is None:
            self.count_error(packet, "malformed")
            self.discard()
            return

        if packet.kind == "config":
            if fill is not None:
                fill.config = packet.config
            else:
                self.current = packet.config
            return

        if packet.kind == "cplane" and packet.layer == 0:
            if fill is not None:
                packet.reason = "C-plane layer 0 during a fill"
                self.count_error(packet, "fill discarded")
                self.discard()
            self.start_fill(packet)
            return

        if fill is None:
            packet.reason = "no fill"
            self.count_error(packet, "dropped")
            return

        kind, index, symbol = expected_packet(fill.position)
        if packet.kind == "uplane" and kind == "uplane" and packet.symbol != symbol:
            packet.reason = "symbol"
        elif packet.kind != kind:
            packet.reason = "order"
        elif (packet.layer if kind == "cplane" else packet.stream) != index:
            packet.reason = "order"
        if packet.reason is not None:
            self.count_error(packet, "fill discarded")
            self.discard()
            return

        if kind == "cplane":
            fill.take_cplane(packet)
        else:
            fill.take_uplane(packet)
        fill.position += 1
        if fill.position == FILL_PACKETS:
            self.complete(fill, packet.first_beat + len(packet.beats) - 1)

    def complete(self, fill, last_beat):
        self.fill = None
        self.current = fill.config
        self.next_buffer ^= 1
        trace = [] if self.trace else None
        weights = analyze(fill.u, fill.x, fill.config, self.counts, trace)
        first_record = len(self.records)
        grades = []
        for e in range(NUM_ELEMENTS):
            beats, layers, grade = record_beats(e, weights[e], fill.configured[e],
                                                fill.config, self.rb_count, self.err_count)
            for b, data in enumerate(beats):
                self.records.append((int(b == RECORD_BEATS - 1), data))
            grades.append((grade, layers))
        self.rbs.append({"first_beat": fill.first_beat, "last_beat": last_beat,
                         "first_record": first_record,
                         "buffer": fill.buffer, "config": fill.config,
                         "rb_count": self.rb_count, "err_count": self.err_count,
                         "u": fill.u, "x": fill.x, "configured": fill.configured,
                         "weights": weights, "grades": grades, "trace": trace})
        self.rb_count = (self.rb_count + 1) & 0xFFFF


def split_packets(beats):
    packets = []
    current = []
    first = 0
    for index, beat in enumerate(beats):
        if not current:
            first = index
        current.append(beat)
        if beat[0]:
            packets.append(Packet(current, first))
            current = []
    return packets, current


def run(beats, trace=False):
    """Model the block on a beat list of (tlast, tkeep, tdata) from a core reset."""
    block = Block(trace)
    packets, tail = split_packets(beats)
    for packet in packets:
        block.packet(packet)
    block.unfinished = len(tail)
    return block


# ============================================================================
# Case files
# ============================================================================

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def read_stream(path):
    beats = []
    for value in read_hex(path):
        beats.append((value >> 288, (value >> 256) & 0xFFFFFFFF, value & ((1 << 256) - 1)))
    return beats


def stream_lines(beats):
    return ["%01x%08x%064x" % beat for beat in beats]


def record_lines(records):
    return ["%01x%016x" % record for record in records]


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check_case(directory):
    """Rerun the model on a case's stream and compare with its expected files."""
    beats = read_stream(os.path.join(directory, "stream.hex"))
    block = run(beats)
    failures = []
    expected_records = read_hex(os.path.join(directory, "records.hex"))
    got_records = [(tlast << 64) | data for tlast, data in block.records]
    if got_records != expected_records:
        failures.append("records differ (%d expected, %d modelled)"
                        % (len(expected_records), len(got_records)))
    meta = read_hex(os.path.join(directory, "meta.hex"))
    rb_lines = read_hex(os.path.join(directory, "rbs.hex"))
    if meta != [len(beats), len(block.records), len(rb_lines), block.err_count]:
        failures.append("meta.hex differs: %s" % meta)
    starts = [line >> 32 for line in rb_lines]
    record_starts = [line & 0xFFFFFFFF for line in rb_lines if line & 0xFFFFFFFF != 0xFFFFFFFF]
    if record_starts != [rb["first_record"] for rb in block.rbs]:
        failures.append("rbs.hex record indices differ")
    if starts != sorted(starts) or (starts and starts[0] != 0):
        failures.append("rbs.hex beat indices out of order")
    for rb in block.rbs:
        group = max(i for i, start in enumerate(starts) if start <= rb["first_beat"])
        if rb_lines[group] & 0xFFFFFFFF != rb["first_record"]:
            failures.append("RB at beat %d has the wrong group" % rb["first_beat"])
    if block.unfinished:
        failures.append("%d beats after the last tlast" % block.unfinished)
    return block, failures


# ============================================================================
# Unit checks
# ============================================================================

def check_bfp(rng):
    failures = 0
    for trial in range(2000):
        scale = rng.choice([1, 30, 300, 3000, 20000, 32767])
        samples = [rng.randint(-scale - 1, scale) for _ in range(24)]
        if trial == 0:
            samples[0] = 32767
        if trial == 1:
            samples = [-32768] + [0] * 23
        exponent, mantissas, clipped = compress_prb(samples)
        data = pack_mantissas(mantissas)
        if len(data) != 27 or unpack_mantissas(data, 24) != mantissas:
            failures += 1
        restored = decompress(exponent, mantissas)
        step = 1 << exponent
        for value, back in zip(samples, restored):
            if not clipped and abs(value - back) > step // 2:
                failures += 1
            if not -32768 <= back <= 32767:
                failures += 1
        if exponent > 0 and not clipped:
            smaller = exponent - 1
            half = (1 << smaller) >> 1
            if all(-256 <= (v + half) >> smaller <= 255 for v in samples):
                failures += 1
        again = compress_prb(restored)
        if decompress(again[0], again[1]) != restored:
            failures += 1
    first_bit = pack_mantissas([-256] + [0] * 23)
    if first_bit[0] != 0x80 or any(first_bit[1:]):
        failures += 1
    if pack_mantissas([0] * 23 + [1])[-1] != 0x01:
        failures += 1
    if compress_prb([32767] + [0] * 23) != (7, [255] + [0] * 23, 1):
        failures += 1
    return failures


def random_observations(rng, scale):
    u = []
    for _ in range(NUM_RE):
        u.append([(rng.choice([-1, 1]) * scale, rng.choice([-1, 1]) * scale)
                  for _ in range(NUM_LAYERS)])
    x = [[(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(NUM_RE)]
         for _ in range(NUM_ELEMENTS)]
    return u, x


def positive_definite(matrix):
    size = len(matrix)
    lower = [[0j] * size for _ in range(size)]
    for i in range(size):
        for j in range(i + 1):
            total = matrix[i][j] - sum(lower[i][m] * lower[j][m].conjugate() for m in range(j))
            if i == j:
                if total.real <= 0:
                    return False
                lower[i][i] = complex(total.real ** 0.5)
            else:
                lower[i][j] = total / lower[j][j]
    return True


def check_hermitian(rng, cfg, scale):
    """P kept as its upper triangle must stay Hermitian and positive definite,
    and the lower triangle computed by the same rule must match its mirror
    within the rounding of K."""
    failures = 0
    worst = 0
    bound = 0
    largest_shift = 0
    counts = collections.Counter()
    u, _ = random_observations(rng, scale)
    p = initial_p(cfg.delta)
    for n in range(NUM_RE):
        full = [[p_entry(p, i, j) for j in range(NUM_LAYERS)] for i in range(NUM_LAYERS)]
        for i in range(NUM_LAYERS):
            if full[i][i][1] != 0:
                failures += 1
            for j in range(NUM_LAYERS):
                if full[j][i] != (full[i][j][0], -full[i][j][1]):
                    failures += 1
        if not positive_definite([[complex(*entry) for entry in row] for row in full]):
            failures += 1

        new, k, _ = gain_step(p, u[n], cfg, counts)
        lp = []
        for i in range(NUM_LAYERS):
            real = sum(full[i][j][0] * u[n][j][0] - full[i][j][1] * u[n][j][1]
                       for j in range(NUM_LAYERS)) >> (15 + P_GUARD)
            imag = sum(full[i][j][0] * u[n][j][1] + full[i][j][1] * u[n][j][0]
                       for j in range(NUM_LAYERS)) >> (15 + P_GUARD)
            lp.append(((cfg.ilambda * real) >> 15, (cfg.ilambda * imag) >> 15))
        shift = max(shift for _, _, shift in k)
        largest_shift = max(largest_shift, shift)
        largest = max(abs(part) for value in lp for part in value)
        allowed = (4 * largest << (shift + P_GUARD)) // 2 ** 14 + (4 << (shift + P_GUARD))
        bound = max(bound, allowed)
        for i in range(NUM_LAYERS):
            for j in range(i):
                fine = guarded(cfg)
                scratch = collections.Counter()
                q_real = q_word(cfg.ilambda, full[i][j][0], fine, scratch)
                q_imag = q_word(cfg.ilambda, full[i][j][1], fine, scratch)
                direct_real = next_p(q_real, k[i][0] * lp[j][0] + k[i][1] * lp[j][1], k[i][2],
                                     fine, scratch)
                direct_imag = next_p(q_imag, k[i][1] * lp[j][0] - k[i][0] * lp[j][1], k[i][2],
                                     fine, scratch)
                mirror_real, mirror_imag = p_entry(new, i, j)
                difference = max(abs(direct_real - mirror_real), abs(direct_imag - mirror_imag))
                worst = max(worst, difference)
                if difference > allowed:
                    failures += 1
        p = new
    if sum(counts.values()):
        failures += 1
    return failures, worst, bound, largest_shift


def check_saturation():
    failures = 0
    counts = collections.Counter()
    if sat(1 << 30, 26, "t", counts) != (1 << 25) - 1 or sat(-(1 << 30), 26, "t", counts) != -(1 << 25):
        failures += 1
    if sat((1 << 25) - 1, 26, "t", counts) != (1 << 25) - 1 or counts["t"] != 2:
        failures += 1

    # full-scale P and samples drive PI past Q17.20, and P at its limit drives Q
    cfg = DEFAULT_CONFIG._replace(delta=DELTA_RANGE[1])
    full = (1 << (P_W - 1)) - 1
    counts = collections.Counter()
    gain_step({"diag": [full] * NUM_LAYERS, "off": {key: (full, -full) for key in initial_p(0)["off"]}},
              [(32767, 32767)] * NUM_LAYERS, cfg, counts)
    if counts["pi"] == 0:
        failures += 1
    counts = collections.Counter()
    gain_step({"diag": [full] * NUM_LAYERS, "off": initial_p(0)["off"]},
              [(0, 0)] * NUM_LAYERS, cfg, counts)
    if counts["q"] != 4 or counts["p"] or counts["pi"]:
        failures += 1

    # lambda below 1/4 of a negative quadratic form takes the reciprocal clamp
    counts = collections.Counter()
    negative = {"diag": [-(1 << (24 + P_GUARD))] * NUM_LAYERS,
                "off": {key: (0, 0) for key in initial_p(0)["off"]}}
    _, k, gamma = gain_step(negative, [(16384, 0)] * NUM_LAYERS, cfg, counts)
    if gamma > (1 << 18) or counts["r"] != 1:
        failures += 1

    # a weight pushed past Q2.20 and an error past Q3.20
    counts = collections.Counter()
    w = [((1 << 22) - 10, 0)] + [(0, 0)] * 3
    new = lane_step(w, [(32767, 0)] * NUM_LAYERS, (-32768, 0), [(1 << 16, 0, 0)] * NUM_LAYERS,
                    counts)
    if counts["w"] == 0 or new[0][0] != -(1 << 22):
        failures += 1
    counts = collections.Counter()
    lane_step([(-(1 << 22), 0)] * NUM_LAYERS, [(32767, 0)] * NUM_LAYERS, (32767, 0),
              [(0, 0, 0)] * NUM_LAYERS, counts)
    if counts["e"] != 1:
        failures += 1

    # err_pow saturates at 65535 and grades follow t_pass and t_warn
    if score(((1 << 22) - 1, 0), (-32768, 0), DEFAULT_CONFIG) != (65535, 2):
        failures += 1
    for weight, expected in [(1 << 14, (16, 0)), (17000, (17, 1)),
                             (65600, (256, 1)), (65800, (258, 2))]:
        if score((weight, 0), (0, 0), DEFAULT_CONFIG) != expected:
            failures += 1
    return failures


def check_gain_shift():
    """K takes the smallest shift at which both parts fit the mantissa, and
    clamps only at the largest shift."""
    failures = 0
    high = (1 << (K_W - 1)) - 1
    low = -(1 << (K_W - 1))
    limit = 1 << (K_W - 1 + KS_MAX)

    # raw K, the K expected and whether the mantissa clamps
    table = [((high, low), (high, low, 0), 0),
             ((high + 1, 0), (1 << 16, 0, 1), 0),
             ((0, low - 1), (0, -(1 << 16) - 1, 1), 0),
             ((5, -7 << 20), (0, -7 << 14, 6), 0),
             ((limit - 1, 3), (high, 0, KS_MAX), 0),
             ((-limit, limit - 1), (low, high, KS_MAX), 0),
             ((limit, -limit - 1), (high, low, KS_MAX), 2)]

    # R of 2^16 makes the raw parts PI / 32
    for (raw_real, raw_imag), expected, clamps in table:
        counts = Saturations()
        k = gain(1 << 16, [(raw_real << 5, raw_imag << 5)], counts)
        if k != [expected] or counts["k"] != clamps:
            failures += 1
        if counts.peaks["k shift"] != expected[2] \
                or counts.peaks["k raw"] != max(abs(raw_real), abs(raw_imag)):
            failures += 1

    # a shifted K updates W as its value KM 2^S
    counts = Saturations()
    u = [(1000, -2000)] * NUM_LAYERS
    x = (1234, -4321)
    shifted = lane_step([(0, 0)] * NUM_LAYERS, u, x, [(-301, 77, 9)] * NUM_LAYERS, counts)
    e_real, e_imag = x[0] * 32, x[1] * 32
    k_real, k_imag = -301 << 9, 77 << 9
    expected = ((e_real * k_real + e_imag * k_imag) >> 14,
                (e_imag * k_real - e_real * k_imag) >> 14)
    if shifted != [expected] * NUM_LAYERS or sum(counts.values()):
        failures += 1
    return failures


def package_value(text, name, found):
    """A localparam of the package, as a number or as an expression of
    localparams already read."""
    match = re.search(r"\b%s\s*=\s*([^;]+);" % name, text)
    if match is None:
        return None
    expression = match.group(1).strip()
    literal = re.fullmatch(r"(?:\d+'(h|d))?([0-9A-Fa-f_]+)", expression)
    if literal is not None:
        return int(literal.group(2).replace("_", ""), 16 if literal.group(1) == "h" else 10)
    expression = re.sub(r"\b[A-Za-z_]\w*\b",
                        lambda word: str(found.get(word.group(0), word.group(0))), expression)
    if not re.fullmatch(r"[0-9\s()+*-]+", expression):
        return None
    return eval(expression, {"__builtins__": {}})


def check_package(path):
    """The defaults of the shared package must equal the model's."""
    if not os.path.exists(path):
        return 1, "package not found at %s" % path
    with open(path) as handle:
        text = handle.read()
    expected = {"DEFAULT_RB_TAG": DEFAULT_CONFIG.rb_tag, "DEFAULT_LAMBDA": DEFAULT_CONFIG.lambda_,
                "DEFAULT_ILAMBDA": DEFAULT_CONFIG.ilambda, "DEFAULT_DELTA": DEFAULT_CONFIG.delta,
                "DEFAULT_T_PASS": DEFAULT_CONFIG.t_pass, "DEFAULT_T_WARN": DEFAULT_CONFIG.t_warn,
                "NUM_ELEMENTS": NUM_ELEMENTS, "NUM_LAYERS": NUM_LAYERS, "NUM_RE": NUM_RE,
                "P_W": P_W, "P_GUARD": P_GUARD, "P_GUARD_DELTA": P_GUARD_DELTA, "PI_W": PI_W, "G_W": G_W, "R_W": R_W, "K_W": K_W, "KS_W": KS_W,
                "KS_MAX": KS_MAX, "OBS_K_W": OBS_K_W, "W_W": W_W, "E_W": E_W}
    failures = []
    found = {}
    for name, value in expected.items():
        got = package_value(text, name, found)
        if got is None:
            failures.append(name + " missing")
            continue
        found[name] = got
        if got != value:
            failures.append("%s is %d, model %d" % (name, got, value))
    return len(failures), ", ".join(failures) or "defaults and widths agree"


def self_test():
    rng = random.Random(20240611)
    total = 0
    result = check_bfp(rng)
    print("BFP round trip             %s" % ("pass" if result == 0 else "FAIL (%d)" % result))
    total += result
    result, worst, bound, _ = check_hermitian(rng, DEFAULT_CONFIG, 9792)
    print("Hermitian P                %s (direct lower triangle within %d LSB of the mirror,"
          " K rounding allows %d)" % ("pass" if result == 0 else "FAIL (%d)" % result, worst, bound))
    total += result
    low_lambda = DEFAULT_CONFIG._replace(lambda_=65536, ilambda=65536, delta=DELTA_RANGE[1])
    result, worst, bound, shift = check_hermitian(rng, low_lambda, 32)
    print("Hermitian P, K shifted     %s (lambda 0.5, samples of 32 LSB, K shifts up to %d,"
          " within %d LSB, K rounding allows %d)"
          % ("pass" if result == 0 else "FAIL (%d)" % result, shift, worst, bound))
    total += result
    small_delta = DEFAULT_CONFIG._replace(lambda_=104858, ilambda=40960, delta=2)
    result, worst, bound, shift = check_hermitian(rng, small_delta, 512)
    print("Hermitian P, guard bits    %s (lambda 0.8, delta 2 LSBs, samples of 512 LSB,"
          " within %d LSB, K rounding allows %d)"
          % ("pass" if result == 0 else "FAIL (%d)" % result, worst, bound))
    total += result
    result = check_saturation()
    print("saturation counts          %s" % ("pass" if result == 0 else "FAIL (%d)" % result))
    total += result
    result = check_gain_shift()
    print("K mantissa and shift       %s" % ("pass" if result == 0 else "FAIL (%d)" % result))
    total += result
    package = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "bwca_pkg.sv")
    result, text = check_package(package)
    print("package constants          %s (%s)" % ("pass" if result == 0 else "FAIL", text))
    total += result
    return total


# ============================================================================
# Command line
# ============================================================================

def write_trace(block, path):
    """Per observation u(n), k(n) and G of every analyzed RB, in the lane pin layouts."""
    lines = []
    for index, rb in enumerate(block.rbs):
        for n, u, k, gamma, _ in rb["trace"]:
            u_word = 0
            k_word = 0
            for l in range(NUM_LAYERS):
                u_word |= ((u[l][0] & 0xFFFF) | ((u[l][1] & 0xFFFF) << 16)) << (32 * l)
                k_word |= ((k[l][0] & 0x3FFFF) | ((k[l][1] & 0x3FFFF) << 18)
                           | (k[l][2] << 36)) << (40 * l)
            lines.append("%d %d %032x %040x %011x" % (index, n, u_word, k_word,
                                                       gamma & ((1 << G_W) - 1)))
        for e in range(NUM_ELEMENTS):
            for l in range(NUM_LAYERS):
                real, imag = rb["weights"][e][l]
                lines.append("%d w %d %d %012x" % (index, e, l,
                                                   (real & 0x7FFFFF) | ((imag & 0x7FFFFF) << 23)))
    write_lines(path, lines)


def main():
    parser = argparse.ArgumentParser(description="Algieba-BWCA bit-accurate model")
    parser.add_argument("cases", nargs="*", help="case folders to check against their files")
    parser.add_argument("--self-test", action="store_true", help="run the unit checks")
    parser.add_argument("--trace", metavar="FILE", help="write u, k and G of the first case")
    args = parser.parse_args()
    failures = 0
    if args.self_test:
        failures += self_test()
    for directory in args.cases:
        if not os.path.isfile(os.path.join(directory, "stream.hex")):
            print("%-12s FAIL: not a case folder" % directory)
            failures += 1
            continue
        block, problems = check_case(directory)
        saturations = sum(block.counts.values())
        print("%-12s %3d RBs analyzed, %4d records, error count %5d, saturations %d  %s"
              % (os.path.basename(os.path.normpath(directory)), len(block.rbs),
                 len(block.records) // RECORD_BEATS, block.err_count, saturations,
                 "pass" if not problems else "FAIL: " + "; ".join(problems)))
        failures += len(problems)
        if args.trace and directory == args.cases[0]:
            write_trace(run(read_stream(os.path.join(directory, "stream.hex")), trace=True),
                        args.trace)
    if not args.self_test and not args.cases:
        parser.print_help()
        return 2
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
