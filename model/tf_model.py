# ============================================================================
# tf_model.py : bit-exact reference model of Pasubio-TF
# ============================================================================

import math

SLOTS = 6
HYPOTHESES = 3
NO_DROP = 7
SLOT_BITS = 66

KIND_RESULT = 0x00
KIND_CUT = 0x01
KIND_INTERVAL = 0x03
KIND_HITS = 0x04

MIN_SPACING = 6

RECIP = {4: 65536, 5: 52429, 6: 43691}

# Register widths, bits of the data word that are kept
REGISTER_BITS = {
    "pt_thresh": 15,
    "cut_rphi": 11,
    "cut_rz": 11,
    "cut_t": 11,
    "cut_tres": 14,
}


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def sat_s(x, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    return max(low, min(high, x))


def min_u(x, m):
    return min(x, m)


def asr(x, k):
    # Python's >> on integers is the floor of x / 2^k, negative values included
    return x >> k


def k6(x):
    return asr(x * 10923, 16)


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed_bits(word, low, width):
    value = bits(word, low, width)
    if value >= 1 << (width - 1):
        value -= 1 << width
    return value


def put_bits(value, low, width):
    mask = (1 << width) - 1
    return (value & mask) << low


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

class Config:
    """Registers, velocity table and macro contents seen by the fitter.

    Macro words that were never loaded are None, and reading one raises an
    error, so a case that misses a constant is caught in the generator.
    """

    def __init__(self):
        self.pt_thresh = 0
        self.cut_rphi = 2047
        self.cut_rz = 2047
        self.cut_t = 2047
        self.cut_tres = (1 << 14) - 1
        self.vel = [[0] * HYPOTHESES for _ in range(64)]
        self.cal = [[None] * 256 for _ in range(SLOTS)]
        self.pre = [None] * 64
        self.fit = [[None] * 256 for _ in range(12)]

    def read_cal(self, layer, module):
        word = self.cal[layer][module]
        if word is None:
            raise KeyError("calibration word %d of layer %d not loaded" % (module, layer))
        return word

    def read_pre(self, address):
        word = self.pre[address]
        if word is None:
            raise KeyError("pre-estimate word %d not loaded" % address)
        return word

    def read_fit(self, macro, address):
        word = self.fit[macro][address]
        if word is None:
            raise KeyError("fit word %d of macro %d not loaded" % (address, macro))
        return word


# ----------------------------------------------------------------------------
# Word layouts
# ----------------------------------------------------------------------------

def pack_cal_word(dphi, dz, dt):
    return put_bits(dphi, 0, 12) | put_bits(dz, 12, 12) | put_bits(dt, 24, 8)


def unpack_cal_word(word):
    return signed_bits(word, 0, 12), signed_bits(word, 12, 12), signed_bits(word, 24, 8)


PRE_FIELDS = ("A_c", "A_p", "A_t", "B_t", "A_z", "B_z")


def pack_pre_words(coef, offsets, radii, weights, reserved=(0, 0)):
    """coef[name][slot], offsets (OFF_c, OFF_p, OFF_t, OFF_z), radii R'_j,
    weights w_j and the reserved bits of words 2 and 3."""
    words = [0, 0, 0, 0]
    for w in range(3):
        for i in range(2):
            slot = 2 * w + i
            for n, name in enumerate(PRE_FIELDS):
                words[w] |= put_bits(coef[name][slot], 96 * i + 16 * n, 16)
    words[0] |= put_bits(offsets[0], 192, 32) | put_bits(offsets[1], 224, 32)
    words[1] |= put_bits(offsets[2], 192, 32) | put_bits(offsets[3], 224, 32)
    words[2] |= put_bits(reserved[0], 192, 64)
    for j in range(SLOTS):
        words[3] |= put_bits(radii[j], 12 * j, 12)
        words[3] |= put_bits(weights[j], 72 + 16 * j, 16)
    words[3] |= put_bits(reserved[1], 168, 88)
    return words


def unpack_pre_words(words):
    coef = {name: [0] * SLOTS for name in PRE_FIELDS}
    for w in range(3):
        for i in range(2):
            slot = 2 * w + i
            for n, name in enumerate(PRE_FIELDS):
                coef[name][slot] = signed_bits(words[w], 96 * i + 16 * n, 16)
    offsets = (signed_bits(words[0], 192, 32), signed_bits(words[0], 224, 32),
               signed_bits(words[1], 192, 32), signed_bits(words[1], 224, 32))
    radii = [bits(words[3], 12 * j, 12) for j in range(SLOTS)]
    weights = [signed_bits(words[3], 72 + 16 * j, 16) for j in range(SLOTS)]
    return coef, offsets, radii, weights


def pack_fit_word(coefficients, exponent):
    word = put_bits(exponent, 60, 4)
    for j in range(SLOTS):
        word |= put_bits(coefficients[j], 10 * j, 10)
    return word


def unpack_fit_word(word):
    return [signed_bits(word, 10 * j, 10) for j in range(SLOTS)], bits(word, 60, 4)


def fit_address(region, momentum_bin, pattern):
    return (region << 4) | (momentum_bin << 3) | pattern


# ----------------------------------------------------------------------------
# Candidate word
# ----------------------------------------------------------------------------

def pack_candidate(region, slots):
    """slots[k] is None for an empty slot, a dict with module, phi, z, r, t
    for a valid one, or a dict with 'junk' (the 66-bit slot value, valid bit
    forced to 0) for an invalid slot carrying arbitrary bits."""
    word = put_bits(region, 0, 4)
    for k, hit in enumerate(slots):
        if hit is None:
            continue
        base = 4 + SLOT_BITS * k
        if "junk" in hit:
            word |= put_bits(hit["junk"] & ~1, base, SLOT_BITS)
            continue
        assert 0 <= hit["module"] < 256
        assert -(1 << 15) <= hit["phi"] < 1 << 15
        assert -(1 << 15) <= hit["z"] < 1 << 15
        assert 0 <= hit["r"] < 1 << 12
        assert -(1 << 12) <= hit["t"] < 1 << 12
        slot = (1 | put_bits(hit["module"], 1, 8) | put_bits(hit["phi"], 9, 16)
                | put_bits(hit["z"], 25, 16) | put_bits(hit["r"], 41, 12)
                | put_bits(hit["t"], 53, 13))
        word |= slot << base
    return word


def unpack_candidate(hit_data):
    region = bits(hit_data, 0, 4)
    slots = []
    for k in range(SLOTS):
        slot = bits(hit_data, 4 + SLOT_BITS * k, SLOT_BITS)
        slots.append({
            "valid": bits(slot, 0, 1),
            "module": bits(slot, 1, 8),
            "phi": signed_bits(slot, 9, 16),
            "z": signed_bits(slot, 25, 16),
            "r": bits(slot, 41, 12),
            "t": signed_bits(slot, 53, 13),
        })
    return region, slots


# ----------------------------------------------------------------------------
# Result word
# ----------------------------------------------------------------------------

RESULT_FIELDS = (
    ("qpt", 0, 16), ("phi0", 16, 16), ("cot", 32, 16), ("z0", 48, 16),
    ("t0", 64, 16), ("chi2_rphi", 80, 11), ("chi2_rz", 91, 11),
    ("chi2_t", 102, 11), ("hyp", 113, 2), ("mask", 115, 6),
    ("dropped", 121, 3), ("region", 124, 4),
)

SIGNED_RESULT_FIELDS = ("qpt", "phi0", "cot", "z0", "t0")


def pack_result(fields):
    word = 0
    for name, low, width in RESULT_FIELDS:
        word |= put_bits(fields[name], low, width)
    return word


def unpack_result(word):
    fields = {}
    for name, low, width in RESULT_FIELDS:
        if name in SIGNED_RESULT_FIELDS:
            fields[name] = signed_bits(word, low, width)
        else:
            fields[name] = bits(word, low, width)
    return fields


# ----------------------------------------------------------------------------
# Fit steps
# ----------------------------------------------------------------------------

def hit_mask(slots):
    return sum(slot["valid"] << k for k, slot in enumerate(slots))


def missing_pattern(mask):
    for k in range(SLOTS):
        if not (mask >> k) & 1:
            return k + 1
    return 0


def calibrate(config, slots):
    hits = []
    for k, slot in enumerate(slots):
        if not slot["valid"]:
            hits.append({"valid": 0, "phi": 0, "z": 0, "r": 0, "t": 0})
            continue
        dphi, dz, dt = unpack_cal_word(config.read_cal(k, slot["module"]))
        hits.append({
            "valid": 1,
            "phi": sat_s(slot["phi"] + dphi, 16),
            "z": sat_s(slot["z"] + dz, 16),
            "r": slot["r"],
            "t": sat_s(slot["t"] + dt, 13),
        })
    return hits


FILL_PAIRS = {0: (1, 2), 5: (3, 4)}


def fill_pair(k):
    return FILL_PAIRS.get(k, (k - 1, k + 1))


def fill_missing(hits, pattern, radii, weights):
    if pattern == 0:
        return
    k = pattern - 1
    a, b = fill_pair(k)
    w = weights[k]
    hits[k]["phi"] = sat_s(hits[a]["phi"] + asr(w * (hits[b]["phi"] - hits[a]["phi"]), 13), 16)
    hits[k]["z"] = sat_s(hits[a]["z"] + asr(w * (hits[b]["z"] - hits[a]["z"]), 13), 16)
    hits[k]["r"] = radii[k]
    hits[k]["t"] = 0


def pre_estimate(hits, coef, offsets):
    sum_c = offsets[0]
    sum_p = offsets[1]
    sum_t = offsets[2]
    sum_z = offsets[3]
    for j, hit in enumerate(hits):
        sum_c += coef["A_c"][j] * hit["phi"]
        sum_p += coef["A_p"][j] * hit["phi"]
        sum_t += coef["A_t"][j] * hit["z"] + coef["B_t"][j] * hit["r"]
        sum_z += coef["A_z"][j] * hit["z"] + coef["B_z"][j] * hit["r"]
    return {
        "c": sat_s(asr(sum_c, 12), 16),
        "phi0": sat_s(asr(sum_p, 12), 16),
        "cot": sat_s(asr(sum_t, 12), 16),
        "z0": sat_s(asr(sum_z, 12), 16),
    }


def momentum_bin(c_pre, pt_thresh):
    return 1 if abs(c_pre) >= pt_thresh else 0


def transform(hits, pre, radii):
    c = pre["c"]
    cot = pre["cot"]
    res_phi = [0] * SLOTS
    res_z = [0] * SLOTS
    path_base = [0] * SLOTS
    for j, hit in enumerate(hits):
        if not hit["valid"]:
            continue
        r = hit["r"]
        ideal = radii[j]
        dr = r - ideal
        u = sat_s(asr(r * c, 9), 16)
        sq = asr(u * u, 16)
        cube = asr(sq * u, 16)
        phi_t = sat_s(hit["phi"] + asr(dr * c, 9) + k6(cube), 16)
        v = sat_s(asr(cot * r, 9), 16)
        z_t = sat_s(hit["z"] - asr(cot * dr, 9) - k6(asr(v * sq, 16)), 16)
        res_phi[j] = sat_s(phi_t - (pre["phi0"] - asr(ideal * c, 9)), 16)
        res_z[j] = sat_s(z_t - (pre["z0"] + asr(cot * ideal, 9)), 16)
        path_base[j] = r + k6(asr(r * sq, 16))
    return res_phi, res_z, path_base


def fit_row(word, residuals):
    coefficients, exponent = unpack_fit_word(word)
    return asr(sum(coefficients[j] * residuals[j] for j in range(SLOTS)), exponent)


def final_fit(config, region, momentum, pattern, pre, res_phi, res_z):
    address = fit_address(region, momentum, pattern)
    out = [[0] * 6 for _ in range(2)]
    for column, residuals in enumerate((res_phi, res_z)):
        for row in range(6):
            out[column][row] = fit_row(config.read_fit(6 * column + row, address), residuals)
    chi2 = []
    for column in range(2):
        total = sum(sat_s(out[column][row], 10) ** 2 for row in range(2, 6))
        chi2.append(min_u(asr(total, 6), 2047))
    return {
        "out": out,
        "qpt": sat_s(pre["c"] + out[0][0], 16),
        "phi0": sat_s(pre["phi0"] + out[0][1], 16),
        "cot": sat_s(pre["cot"] + out[1][0], 16),
        "z0": sat_s(pre["z0"] + out[1][1], 16),
        "chi2_rphi": chi2[0],
        "chi2_rz": chi2[1],
    }


SQRT_TABLE = [math.isqrt((1 << 18) * (64 + i * i)) for i in range(65)]


def slope_factor(cot):
    a = min_u(abs(cot), 32767)
    index = a >> 9
    low = SQRT_TABLE[index]
    high = SQRT_TABLE[index + 1]
    return low + asr((high - low) * (a & 511), 9)


INVERSE_SLOPE_TABLE = [(1 << 24) // SQRT_TABLE[i] for i in range(64)]


def velocity_bin(qpt, cot):
    a = min_u(abs(cot), 32767)
    inverse_momentum = asr(abs(qpt) * INVERSE_SLOPE_TABLE[a >> 9], 12)
    return min_u(inverse_momentum >> 9, 63)


def time_variant(count, s1, s2):
    recip = RECIP[count]
    t0 = asr(s1 * recip, 18)
    chi = min_u(asr((count * s2 - s1 * s1) * recip, 18), 65535)
    return t0, chi


def hypothesis_fit(samples, cut_tres):
    """samples: list of (slot, x) for the valid hits, in slot order."""
    count = len(samples)
    s1 = sum(x for _, x in samples)
    s2 = sum(x * x for _, x in samples)

    slot_max, x_max = samples[0]
    slot_min, x_min = samples[0]
    for slot, x in samples[1:]:
        if x > x_max:
            slot_max, x_max = slot, x
        if x < x_min:
            slot_min, x_min = slot, x

    t0_all, chi_all = time_variant(count, s1, s2)
    t0_nomax, chi_nomax = time_variant(count - 1, s1 - x_max, s2 - x_max * x_max)
    t0_nomin, chi_nomin = time_variant(count - 1, s1 - x_min, s2 - x_min * x_min)

    dp = x_max - t0_all
    dm = t0_all - x_min
    if max(dp, dm) > cut_tres:
        if dp >= dm:
            t0, chi, dropped = t0_nomax, chi_nomax, slot_max
        else:
            t0, chi, dropped = t0_nomin, chi_nomin, slot_min
    else:
        t0, chi, dropped = t0_all, chi_all, NO_DROP
    return {
        "t0": t0, "chi": chi, "dropped": dropped,
        "x": samples, "x_max": (slot_max, x_max), "x_min": (slot_min, x_min),
        "t0_all": t0_all, "chi_all": chi_all, "dp": dp, "dm": dm,
    }


def time_fit(config, hits, path_base, fit):
    g = slope_factor(fit["cot"])
    vbin = velocity_bin(fit["qpt"], fit["cot"])
    lengths = [asr(path_base[j] * g, 12) for j in range(SLOTS)]
    hypotheses = []
    for h in range(HYPOTHESES):
        velocity = config.vel[vbin][h]
        samples = [(j, sat_s(hits[j]["t"] - asr(lengths[j] * velocity, 16), 14))
                   for j in range(SLOTS) if hits[j]["valid"]]
        hypotheses.append(hypothesis_fit(samples, config.cut_tres))
    return {"g": g, "vbin": vbin, "lengths": lengths, "hypotheses": hypotheses}


def select(config, fit, time):
    best = 0
    for h in range(1, HYPOTHESES):
        if time["hypotheses"][h]["chi"] < time["hypotheses"][best]["chi"]:
            best = h
    chosen = time["hypotheses"][best]
    chi2_t = min_u(chosen["chi"], 2047)
    passed = (fit["chi2_rphi"] <= config.cut_rphi and fit["chi2_rz"] <= config.cut_rz
              and chi2_t <= config.cut_t)
    return best, chi2_t, passed


# ----------------------------------------------------------------------------
# One accepted candidate
# ----------------------------------------------------------------------------

def front_end(config, hit_data):
    """Calibration, fill, pre-estimate and transform of an accepted candidate."""
    region, slots = unpack_candidate(hit_data)
    mask = hit_mask(slots)
    pattern = missing_pattern(mask)
    coef, offsets, radii, weights = unpack_pre_words(
        [config.read_pre(4 * region + w) for w in range(4)])

    hits = calibrate(config, slots)
    fill_missing(hits, pattern, radii, weights)
    pre = pre_estimate(hits, coef, offsets)
    momentum = momentum_bin(pre["c"], config.pt_thresh)
    res_phi, res_z, path_base = transform(hits, pre, radii)
    return {
        "region": region, "mask": mask, "pattern": pattern, "hits": hits,
        "radii": radii, "weights": weights, "pre": pre, "bin": momentum,
        "res_phi": res_phi, "res_z": res_z, "path_base": path_base,
    }


def fit_candidate(config, hit_data):
    state = front_end(config, hit_data)
    fit = final_fit(config, state["region"], state["bin"], state["pattern"],
                    state["pre"], state["res_phi"], state["res_z"])
    time = time_fit(config, state["hits"], state["path_base"], fit)
    hyp, chi2_t, passed = select(config, fit, time)
    chosen = time["hypotheses"][hyp]
    fields = {
        "qpt": fit["qpt"], "phi0": fit["phi0"], "cot": fit["cot"], "z0": fit["z0"],
        "t0": chosen["t0"], "chi2_rphi": fit["chi2_rphi"], "chi2_rz": fit["chi2_rz"],
        "chi2_t": chi2_t, "hyp": hyp, "mask": state["mask"],
        "dropped": chosen["dropped"], "region": state["region"],
    }
    state.update({"fit": fit, "time": time, "fields": fields, "passed": passed,
                  "word": pack_result(fields)})
    return state


# ----------------------------------------------------------------------------
# Admission and counters
# ----------------------------------------------------------------------------

COUNTER_NAMES = ("accepted", "stopped", "interval", "hits", "cut", "results")


def run_case(config, candidates):
    """candidates: list of (gap, hit_data) with the fitter running throughout.
    Returns one (kind, result word) per candidate and the six counters."""
    counters = dict.fromkeys(COUNTER_NAMES, 0)
    expected = []
    cycle = 0
    last_accepted = None
    for index, (gap, hit_data) in enumerate(candidates):
        if index > 0:
            cycle += gap
        if last_accepted is not None and cycle - last_accepted < MIN_SPACING:
            counters["interval"] += 1
            expected.append((KIND_INTERVAL, 0))
            continue
        _, slots = unpack_candidate(hit_data)
        if bin(hit_mask(slots)).count("1") < 5:
            counters["hits"] += 1
            expected.append((KIND_HITS, 0))
            continue
        last_accepted = cycle
        counters["accepted"] += 1
        state = fit_candidate(config, hit_data)
        if state["passed"]:
            counters["results"] += 1
            expected.append((KIND_RESULT, state["word"]))
        else:
            counters["cut"] += 1
            expected.append((KIND_CUT, 0))
    return expected, [counters[name] for name in COUNTER_NAMES]
