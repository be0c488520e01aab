"""Bit-accurate reference model of otfs_demod."""

import math

ROWS = 32
COLUMNS = 16
CELLS = ROWS * COLUMNS

UNIFORM = (64, 64, 64, 64)
POINT_VARIANCE = 1 << 21
VARIANCE_LIMIT = (1 << 28) - 1
VARIANCE_MINIMUM = 1024


def round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return high if value > high else low if value < low else value


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# tables
PHASE_C = [round_away(1024 * math.cos(2 * math.pi * t / 512)) for t in range(512)]
PHASE_S = [round_away(1024 * math.sin(2 * math.pi * t / 512)) for t in range(512)]
TWIDDLE_C = [round_away(16384 * math.cos(2 * math.pi * m / 16)) for m in range(16)]
TWIDDLE_S = [round_away(16384 * math.sin(2 * math.pi * m / 16)) for m in range(16)]
EXP_TABLE = [round_away(255 * math.exp(-i / 16)) for i in range(128)]
RECIP_TABLE = {m: (2 * 65536 + m) // (2 * m) for m in range(128, 256)}
LLR_TABLE = [min(31, math.floor(4 * math.log((256 + u) / (256 - u)) + 0.5)) for u in range(256)]


def phase_index(cell_delay, path_delay, doppler, symbol_doppler):
    """Phase index of an edge, with the Doppler as a signed integer."""
    theta = doppler * (cell_delay - path_delay)
    if cell_delay < path_delay:
        theta -= 32 * symbol_doppler
    return theta % 512


# Doppler transform
def transform(samples):
    assert len(samples) == CELLS
    y = [None] * CELLS
    for l in range(ROWS):
        row_i = [signed(samples[l + 32 * n], 12) for n in range(16)]
        row_q = [signed(samples[l + 32 * n] >> 16, 12) for n in range(16)]
        for k in range(COLUMNS):
            acc_i = 0
            acc_q = 0
            for n in range(16):
                m = (n * k) & 15
                c = TWIDDLE_C[m]
                s = TWIDDLE_S[m]
                acc_i += row_i[n] * c + row_q[n] * s
                acc_q += row_q[n] * c - row_i[n] * s
            y[16 * l + k] = (saturate(rnd(acc_i, 14), 16), saturate(rnd(acc_q, 14), 16))
    return y


# path list words
def path_words(frame_number, noise, paths):
    assert 0 <= noise < 1 << 16 and len(paths) <= 4
    words = [(1 << 63) | (noise << 8) | (frame_number & 0xFF)]
    for delay, doppler, gain_i, gain_q in list(paths) + [(0, 0, 0, 0)] * (4 - len(paths)):
        assert 0 <= delay < 32 and -8 <= doppler < 8
        assert -2048 <= gain_i < 2048 and -2048 <= gain_q < 2048
        words.append(((gain_q & 0xFFF) << 32) | ((gain_i & 0xFFF) << 16) | ((doppler & 15) << 8) | delay)
    return words


def parse_path_words(words):
    assert len(words) == 5 and words[0] >> 63 == 1
    noise = (words[0] >> 8) & 0xFFFF
    paths = []
    for word in words[1:]:
        assert word >> 63 == 0
        paths.append((word & 31, signed(word >> 8, 4), signed(word >> 16, 12), signed(word >> 32, 12)))
    return noise, paths


def iteration_count(field):
    """Iterations as the CONTROL field gives them: 0 or above 8 means 8."""
    return 8 if field == 0 or field > 8 else field


# edge tables
def build_edges(paths):
    """Per-edge coefficients, indexed by cell and by symbol (both 16 l + k).

    The same edge serves both passes, so its coefficient is formed once per frame.
    """
    cell_edges = [[] for _ in range(CELLS)]
    symbol_edges = [[None] * 4 for _ in range(CELLS)]
    for slot, (path_delay, doppler, gain_i, gain_q) in enumerate(paths):
        power = rnd(gain_i * gain_i + gain_q * gain_q, 10)
        assert 0 <= power < 1 << 14
        for l in range(ROWS):
            symbol_delay = (l - path_delay) % ROWS
            for k in range(COLUMNS):
                symbol_doppler = (k - doppler) % COLUMNS
                theta = phase_index(l, path_delay, doppler, symbol_doppler)
                c = PHASE_C[theta]
                s = PHASE_S[theta]
                coefficient_i = rnd(gain_i * c - gain_q * s, 10)
                coefficient_q = rnd(gain_i * s + gain_q * c, 10)
                assert -4096 <= coefficient_i < 4096 and -4096 <= coefficient_q < 4096
                cell = 16 * l + k
                symbol = 16 * symbol_delay + symbol_doppler
                cell_edges[cell].append((symbol, coefficient_i, coefficient_q, power))
                symbol_edges[symbol][slot] = (cell, coefficient_i, coefficient_q, power)
    return cell_edges, symbol_edges


def symbol_statistics(belief):
    p0, p1, p2, p3 = belief
    mean_i = 4 * (p0 + p1 - p2 - p3)
    mean_q = 4 * (p0 - p1 - p2 + p3)
    return mean_i, mean_q, max(0, POINT_VARIANCE - mean_i * mean_i - mean_q * mean_q)


# message-passing detector
def detect(y, header_and_paths, iterations=8, damping=12, trace=None):
    noise, paths = parse_path_words(header_and_paths)
    assert 0 <= damping <= 15
    count = iteration_count(iterations)
    noise_variance = 64 * noise
    floor = max(noise_variance, VARIANCE_MINIMUM)
    cell_edges, symbol_edges = build_edges(paths)
    keep = 16 - damping
    recip = RECIP_TABLE
    exp_table = EXP_TABLE

    beliefs = [UNIFORM] * CELLS
    for _ in range(count):
        statistics = [symbol_statistics(belief) for belief in beliefs]

        # observation pass
        observed = [None] * CELLS
        saturated_residuals = 0
        for cell in range(CELLS):
            sum_i = 0
            sum_q = 0
            sum_nu = 0
            for symbol, coefficient_i, coefficient_q, power in cell_edges[cell]:
                mean_i, mean_q, variance = statistics[symbol]
                sum_i += (coefficient_i * mean_i - coefficient_q * mean_q + 512) >> 10
                sum_q += (coefficient_i * mean_q + coefficient_q * mean_i + 512) >> 10
                sum_nu += (power * variance + 512) >> 10
            y_i, y_q = y[cell]
            residual_i = saturate(y_i - sum_i, 18)
            residual_q = saturate(y_q - sum_q, 18)
            saturated_residuals += (residual_i != y_i - sum_i) + (residual_q != y_q - sum_q)
            observed[cell] = (residual_i, residual_q, min(VARIANCE_LIMIT, sum_nu + noise_variance))

        # variable pass
        written = [None] * CELLS
        smallest = None
        floored = 0
        saturated_steps = 0
        saturated_scores = 0
        for symbol in range(CELLS):
            mean_i, mean_q, variance = statistics[symbol]
            score_1 = 0
            score_2 = 0
            for cell, coefficient_i, coefficient_q, power in symbol_edges[symbol]:
                residual_i, residual_q, cell_variance = observed[cell]
                z_i = ((residual_i * coefficient_i + residual_q * coefficient_q + 512) >> 10) + ((power * mean_i + 512) >> 10)
                z_q = ((residual_q * coefficient_i - residual_i * coefficient_q + 512) >> 10) + ((power * mean_q + 512) >> 10)
                v = cell_variance - ((power * variance + 512) >> 10)
                if v < floor:
                    v = floor
                    floored += 1
                assert v >= VARIANCE_MINIMUM, "zero divisor on symbol %d" % symbol
                if smallest is None or v < smallest:
                    smallest = v
                exponent = v.bit_length() - 8
                reciprocal = recip[v >> exponent]
                product_1 = ((z_i + z_q) * reciprocal) >> (exponent + 1)
                product_2 = ((z_i - z_q) * reciprocal) >> (exponent + 1)
                step_1 = saturate(product_1, 16)
                step_2 = saturate(product_2, 16)
                saturated_steps += (step_1 != product_1) + (step_2 != product_2)
                total_1 = score_1 + step_1
                total_2 = score_2 + step_2
                score_1 = saturate(total_1, 16)
                score_2 = saturate(total_2, 16)
                saturated_scores += (score_1 != total_1) + (score_2 != total_2)

            # point probabilities
            top = max(abs(score_1), abs(score_2))
            weights = (exp_table[min(top - score_1, 127)], exp_table[min(top - score_2, 127)],
                       exp_table[min(top + score_1, 127)], exp_table[min(top + score_2, 127)])
            total = weights[0] + weights[1] + weights[2] + weights[3]
            shift = 2 if total >= 512 else 1 if total >= 256 else 0
            reciprocal = recip[total >> shift]
            half = 1 << (7 + shift)
            old = beliefs[symbol]
            written[symbol] = tuple(
                (damping * min(255, (weight * reciprocal + half) >> (8 + shift)) + keep * previous + 8) >> 4
                for weight, previous in zip(weights, old))

        beliefs = written
        if trace is not None:
            trace.append({
                "obs": {(cell >> 4, cell & 15): observed[cell] for cell in range(CELLS)},
                "beliefs": {(symbol >> 4, symbol & 15): beliefs[symbol] for symbol in range(CELLS)},
                "min_v": smallest,
                "floored": floored,
                "saturated": {"residual": saturated_residuals, "step": saturated_steps, "score": saturated_scores},
            })

    return [beliefs[16 * (q & 31) + (q >> 5)] for q in range(CELLS)]


# LLR output
def llr(difference):
    value = LLR_TABLE[min(abs(difference), 255)]
    return value if difference > 0 else -value


def llr_beats(beliefs):
    beats = []
    for q, (p0, p1, p2, p3) in enumerate(beliefs):
        llr_b0 = llr((p0 + p1) - (p2 + p3))
        llr_b1 = llr((p0 + p3) - (p1 + p2))
        beats.append(((q == 0) << 12) | ((llr_b1 & 63) << 6) | (llr_b0 & 63))
    return beats


def _crc_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ 0xEDB88320 if value & 1 else value >> 1
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def signature(beats):
    crc = 0xFFFFFFFF
    for beat in beats:
        for byte in (beat & 0xFF, (beat >> 8) & 0xFF):
            crc = (crc >> 8) ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


def demodulate(samples, header_and_paths, control=0x1C8):
    """LLR beats of one frame for a CONTROL value (enable, damping, iterations)."""
    beliefs = detect(transform(samples), header_and_paths, control & 15, (control >> 4) & 15)
    return llr_beats(beliefs)
