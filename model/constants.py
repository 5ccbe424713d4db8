# ============================================================================
# constants.py : detector simulation and constant training for Pasubio-TF
# ============================================================================

import math

import numpy as np

import tf_model as tf

# ----------------------------------------------------------------------------
# Detector and units
# ----------------------------------------------------------------------------

FIELD_T = 3.8
LIGHT_MM_PER_NS = 299.792458
CURVATURE_PER_QPT = 0.299792458 * FIELD_T / 2.0 / 1000.0    # q/(2 rho) in 1/mm per GeV^-1
CURVATURE_UNIT = 2.0 ** -24                                  # qpt field, 1/mm
PHI_UNIT = 2.0 ** -16
COT_UNIT = 2.0 ** -12
Z_UNIT = 1.0 / 16.0
R_UNIT = 0.5
T_UNIT = 1.0 / 64.0

IDEAL_RADII_MM = (230.0, 350.0, 500.0, 680.0, 860.0, 1080.0)
MODULES_AROUND = (20, 28, 40, 54, 68, 84)
STAGGER_MM = 4.0
RING_LENGTH_MM = 250.0
SECTOR_HALF_WIDTH = 0.39
PHI_ACCEPTANCE = 0.49
MODULE_HALF_SPAN = 0.62
Z0_RANGE_MM = 150.0

MASSES_GEV = (0.13957, 0.493677, 0.938272)
PION, KAON, PROTON = 0, 1, 2

SIGMA_RPHI_MM = 0.020
SIGMA_Z_MM = 0.30
SIGMA_T_NS = 0.012
SIGMA_T_START_NS = 0.15

QPT_MIN = 0.01
QPT_MAX = 0.5

REGIONS = 16
COT_LOW = -1.2
COT_STEP = 0.15

PT_THRESH_GEV = 10.0
CUT_TRES = 4
CHI2_UNIT = 8.0                   # a fit component of 8 counts one unit of chi-square


def region_cot_range(region):
    low = COT_LOW + COT_STEP * region
    return low, low + COT_STEP


def curvature_units(qpt):
    return CURVATURE_PER_QPT * qpt / CURVATURE_UNIT


def pt_of_curvature_units(units):
    return CURVATURE_PER_QPT / (units * CURVATURE_UNIT)


def ideal_radius_units():
    return [int(round(r / R_UNIT)) for r in IDEAL_RADII_MM]


def fill_weights(radii):
    weights = []
    for k in range(tf.SLOTS):
        a, b = tf.fill_pair(k)
        weights.append(int(round((radii[k] - radii[a]) / (radii[b] - radii[a]) * 8192)))
    return weights


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

class Geometry:
    """Six barrel layers of flat modules, staggered in and out by turns, each
    layer split into rings along z. Module numbers count the azimuthal modules
    of the sector inside each ring."""

    def __init__(self, rng):
        self.layers = []
        for layer, radius in enumerate(IDEAL_RADII_MM):
            count = MODULES_AROUND[layer]
            pitch = 2 * math.pi / count
            indices = [i for i in range(count)
                       if abs((i + 0.5) * pitch - math.pi) <= MODULE_HALF_SPAN]
            z_reach = Z0_RANGE_MM + radius * (abs(COT_LOW) + 0.1)
            rings = int(math.ceil(2 * z_reach / RING_LENGTH_MM))
            assert rings * len(indices) <= 256
            self.layers.append({
                "count": count, "pitch": pitch, "indices": indices, "rings": rings,
                "z_reach": rings * RING_LENGTH_MM / 2,
            })
        self.offsets = []
        for layer in self.layers:
            modules = layer["rings"] * len(layer["indices"])
            dphi = rng.integers(-120, 121, modules)
            dz = rng.integers(-24, 25, modules)
            dt = rng.integers(-48, 49, modules)
            self.offsets.append([(int(a), int(b), int(c)) for a, b, c in zip(dphi, dz, dt)])

    def module_plane(self, layer, index):
        geometry = self.layers[layer]
        angle = (index + 0.5) * geometry["pitch"] - math.pi
        stagger = STAGGER_MM if index % 2 == 0 else -STAGGER_MM
        return angle, IDEAL_RADII_MM[layer] + stagger

    def nearest_module(self, layer, phi):
        geometry = self.layers[layer]
        return int(math.floor((phi + math.pi) / geometry["pitch"])) % geometry["count"]

    def module_number(self, layer, index, z):
        geometry = self.layers[layer]
        if index not in geometry["indices"]:
            return None
        ring = int(math.floor((z + geometry["z_reach"]) / RING_LENGTH_MM))
        if not 0 <= ring < geometry["rings"]:
            return None
        return ring * len(geometry["indices"]) + geometry["indices"].index(index)

    def module_count(self, layer):
        return len(self.offsets[layer])


# ----------------------------------------------------------------------------
# Tracks and hits
# ----------------------------------------------------------------------------

def random_track(rng, region, qpt=None, species=None, phi0=None, cot=None):
    low, high = region_cot_range(region)
    if qpt is None:
        qpt = rng.uniform(QPT_MIN, QPT_MAX) * (1 if rng.random() < 0.5 else -1)
    if species is None:
        species = int(rng.choice(3, p=(0.6, 0.25, 0.15)))
    return {
        "qpt": qpt,
        "phi0": rng.uniform(-SECTOR_HALF_WIDTH, SECTOR_HALF_WIDTH) if phi0 is None else phi0,
        "cot": rng.uniform(low, high) if cot is None else cot,
        "z0": rng.uniform(-Z0_RANGE_MM, Z0_RANGE_MM),
        "t_start": rng.normal(0.0, SIGMA_T_START_NS),
        "species": species,
        "region": region,
    }


def inverse_beta(track):
    momentum = abs(1.0 / track["qpt"]) * math.sqrt(1 + track["cot"] ** 2)
    return math.sqrt(1 + (MASSES_GEV[track["species"]] / momentum) ** 2)


def simulate(geometry, track, rng, smear=True):
    """Hits of a track on the six layers as raw slot fields, or None when the
    track leaves the sector or the format. Raw values are uncalibrated."""
    c = CURVATURE_PER_QPT * track["qpt"]
    slope = math.sqrt(1 + track["cot"] ** 2)
    hits = []
    for layer in range(tf.SLOTS):
        if abs(IDEAL_RADII_MM[layer] * c) >= 0.95:
            return None
        phi_ideal = track["phi0"] - math.asin(IDEAL_RADII_MM[layer] * c)
        index = geometry.nearest_module(layer, phi_ideal)
        angle, distance = geometry.module_plane(layer, index)

        radius = distance
        for _ in range(6):
            phi = track["phi0"] - math.asin(radius * c)
            radius = distance / math.cos(phi - angle)
        phi = track["phi0"] - math.asin(radius * c)
        arc = math.asin(radius * c) / c if c != 0 else radius
        z = track["z0"] + arc * track["cot"]
        t = track["t_start"] + arc * slope * inverse_beta(track) / LIGHT_MM_PER_NS

        if smear:
            phi += rng.normal(0.0, SIGMA_RPHI_MM / radius)
            z += rng.normal(0.0, SIGMA_Z_MM)
            t += rng.normal(0.0, SIGMA_T_NS)
        if abs(phi) > PHI_ACCEPTANCE:
            return None
        module = geometry.module_number(layer, index, z)
        if module is None:
            return None

        dphi, dz, dt = geometry.offsets[layer][module]
        calibrated = {
            "phi": int(round(phi / PHI_UNIT)),
            "z": int(round(z / Z_UNIT)),
            "r": int(round(radius / R_UNIT)),
            "t": int(round(t / T_UNIT)),
        }
        raw = {
            "module": module,
            "phi": calibrated["phi"] - dphi,
            "z": calibrated["z"] - dz,
            "r": calibrated["r"],
            "t": calibrated["t"] - dt,
        }
        if not (abs(raw["z"]) < 32000 and abs(raw["t"]) < 4000 and abs(raw["phi"]) < 32700):
            return None
        hits.append({"raw": raw, "calibrated": calibrated})
    return hits


def junk_slot(rng):
    return int(rng.integers(0, 1 << 62)) << 4 | int(rng.integers(0, 16))


def candidate_word(track, hits, missing=None, rng=None, junk=True):
    slots = []
    for k, hit in enumerate(hits):
        if k == missing or (isinstance(missing, (set, frozenset)) and k in missing):
            slots.append({"junk": junk_slot(rng)} if junk and rng is not None else None)
        else:
            slots.append(hit["raw"])
    return tf.pack_candidate(track["region"], slots)


def truth_units(track):
    return {
        "qpt": curvature_units(track["qpt"]),
        "phi0": track["phi0"] / PHI_UNIT,
        "cot": track["cot"] / COT_UNIT,
        "z0": track["z0"] / Z_UNIT,
    }


def accepted_tracks(geometry, rng, region, count, **kwargs):
    tracks = []
    while len(tracks) < count:
        track = random_track(rng, region, **kwargs)
        hits = simulate(geometry, track, rng)
        if hits is not None:
            tracks.append((track, hits))
    return tracks


# ----------------------------------------------------------------------------
# Quantization
# ----------------------------------------------------------------------------

def quantize_linear(features, target, limit=32767, scale=4096):
    """Least-squares coefficients with 12 fraction bits and a rounding offset,
    clipping coefficients that leave 16 bits and refitting the others."""
    count = features.shape[1]
    fixed = {}
    for _ in range(count):
        free = [i for i in range(count) if i not in fixed]
        rest = target - sum(features[:, i] * fixed[i] / scale for i in fixed)
        design = np.column_stack([features[:, free], np.ones(len(target))])
        solution = np.linalg.lstsq(design, rest, rcond=None)[0]
        over = [free[n] for n in range(len(free)) if abs(solution[n] * scale) > limit]
        if not over:
            break
        for i in over:
            fixed[i] = int(math.copysign(limit, solution[free.index(i)]))
    coefficients = [0] * count
    for i in range(count):
        coefficients[i] = fixed[i] if i in fixed else int(round(solution[free.index(i)] * scale))
    exact = features.astype(np.int64) @ np.array(coefficients, dtype=np.int64)
    offset = int(round(float(np.mean(target * scale - exact)))) + scale // 2
    return coefficients, offset


def quantize_row(weights):
    """Signed 10-bit coefficients and the largest exponent that keeps them."""
    largest = max(abs(w) for w in weights)
    if largest == 0:
        return [0] * tf.SLOTS, 0
    exponent = 0
    for e in range(16):
        if round(largest * 2 ** e) <= 511:
            exponent = e
    return [int(round(w * 2 ** exponent)) for w in weights], exponent


# ----------------------------------------------------------------------------
# Training
# ----------------------------------------------------------------------------

def train_pre_estimate(samples):
    phi = np.array([[h["calibrated"]["phi"] for h in hits] for _, hits in samples], float)
    z = np.array([[h["calibrated"]["z"] for h in hits] for _, hits in samples], float)
    r = np.array([[h["calibrated"]["r"] for h in hits] for _, hits in samples], float)
    truth = [truth_units(track) for track, _ in samples]

    a_c, off_c = quantize_linear(phi, np.array([t["qpt"] for t in truth]))
    a_p, off_p = quantize_linear(phi, np.array([t["phi0"] for t in truth]))
    cot_coef, off_t = quantize_linear(np.hstack([z, r]), np.array([t["cot"] for t in truth]))
    z0_coef, off_z = quantize_linear(np.hstack([z, r]), np.array([t["z0"] for t in truth]))
    coef = {
        "A_c": a_c, "A_p": a_p,
        "A_t": cot_coef[:6], "B_t": cot_coef[6:],
        "A_z": z0_coef[:6], "B_z": z0_coef[6:],
    }
    return coef, (off_c, off_p, off_t, off_z)


def chi_rows(residuals, targets, valid):
    """Orthonormal components of the residual space left by the two fitted
    parameters, whitened by the per-slot spread of the training residuals."""
    response = np.linalg.lstsq(targets, residuals, rcond=None)[0].T
    noise = residuals - targets @ response.T
    sigma = np.sqrt(np.mean(noise ** 2, axis=0))
    whitened = response / sigma[:, None]
    basis = np.linalg.svd(whitened, full_matrices=True)[0][:, 2:]
    rows = []
    for i in range(4):
        weights = [0.0] * tf.SLOTS
        if i < basis.shape[1]:
            for n, slot in enumerate(valid):
                weights[slot] = CHI2_UNIT * basis[n, i] / sigma[n]
        rows.append(weights)
    return rows, sigma


def train_fit_rows(residuals, targets, valid):
    """Six rows of one column: the two parameter corrections by least squares
    on the transformed residuals, then four chi-square components."""
    parameters = np.linalg.lstsq(residuals, targets, rcond=None)[0].T
    rows = []
    for p in range(2):
        weights = [0.0] * tf.SLOTS
        for n, slot in enumerate(valid):
            weights[slot] = parameters[p][n]
        rows.append(weights)
    chi, sigma = chi_rows(residuals, targets, valid)
    return [quantize_row(w) for w in rows + chi], sigma


def train_region(geometry, config, region, rng, count):
    samples = accepted_tracks(geometry, rng, region, count)
    coef, offsets = train_pre_estimate(samples)
    radii = ideal_radius_units()
    reserved = (0x5A5A_0F0F_3C3C_A5A5 ^ region, 0xC3_96C3_96C3_96C3_96C3_96C3 ^ region)
    words = tf.pack_pre_words(coef, offsets, radii, fill_weights(radii), reserved)
    for w in range(4):
        config.pre[4 * region + w] = words[w]

    groups = {}
    for track, hits in samples:
        truth = truth_units(track)
        for pattern in range(7):
            missing = pattern - 1 if pattern else None
            word = candidate_word(track, hits, missing)
            state = tf.front_end(config, word)
            pre = state["pre"]
            key = (state["bin"], pattern)
            groups.setdefault(key, []).append((
                state["res_phi"], state["res_z"],
                (truth["qpt"] - pre["c"], truth["phi0"] - pre["phi0"]),
                (truth["cot"] - pre["cot"], truth["z0"] - pre["z0"])))

    sigmas = {}
    for momentum in range(2):
        for pattern in range(7):
            entries = groups.get((momentum, pattern), [])
            assert len(entries) > 40, (region, momentum, pattern, len(entries))
            valid = [j for j in range(tf.SLOTS) if j != pattern - 1]
            address = tf.fit_address(region, momentum, pattern)
            for column in range(2):
                residuals = np.array([[e[column][j] for j in valid] for e in entries], float)
                targets = np.array([e[2 + column] for e in entries], float)
                rows, sigma = train_fit_rows(residuals, targets, valid)
                sigmas[(momentum, pattern, column)] = sigma
                for row, (coefficients, exponent) in enumerate(rows):
                    config.fit[6 * column + row][address] = tf.pack_fit_word(coefficients, exponent)
    return sigmas


def velocity_table():
    table = []
    steps_per_path = R_UNIT / LIGHT_MM_PER_NS / T_UNIT * 65536
    for vbin in range(64):
        units = 512 * vbin + 256
        momentum = pt_of_curvature_units(units)
        table.append([int(round(steps_per_path * math.sqrt(1 + (m / momentum) ** 2)))
                      for m in MASSES_GEV])
    return table


def calibration_words(geometry):
    cal = [[None] * 256 for _ in range(tf.SLOTS)]
    for layer in range(tf.SLOTS):
        for module, (dphi, dz, dt) in enumerate(geometry.offsets[layer]):
            cal[layer][module] = tf.pack_cal_word(dphi, dz, dt)
    return cal


class Constants:
    def __init__(self, geometry, config, sigmas):
        self.geometry = geometry
        self.config = config
        self.sigmas = sigmas


def choose_cuts(constants, regions, rng, count):
    """Loose cut values that pass 99.8 percent of good six- and five-hit
    tracks of every species."""
    config = constants.config
    config.cut_rphi = config.cut_rz = config.cut_t = 2047
    values = {"chi2_rphi": [], "chi2_rz": [], "chi2_t": []}
    for region in regions:
        for track, hits in accepted_tracks(constants.geometry, rng, region, count):
            missing = int(rng.integers(-3, 6))
            word = candidate_word(track, hits, missing if missing >= 0 else None)
            fields = tf.fit_candidate(config, word)["fields"]
            for name in values:
                values[name].append(fields[name])
    cuts = {name: int(np.ceil(np.quantile(v, 0.998))) + 1 for name, v in values.items()}
    config.cut_rphi = min(2047, cuts["chi2_rphi"])
    config.cut_rz = min(2047, cuts["chi2_rz"])
    config.cut_t = min(2047, cuts["chi2_t"])


def build(seed=20240611, regions=range(REGIONS), tracks_per_region=2500):
    rng = np.random.default_rng(seed)
    geometry = Geometry(rng)
    config = tf.Config()
    config.pt_thresh = int(round(curvature_units(1.0 / PT_THRESH_GEV)))
    config.cut_tres = CUT_TRES
    config.vel = velocity_table()
    config.cal = calibration_words(geometry)
    sigmas = {}
    for region in regions:
        sigmas[region] = train_region(geometry, config, region, rng, tracks_per_region)
    constants = Constants(geometry, config, sigmas)
    choose_cuts(constants, list(regions)[::max(1, len(regions) // 4)], rng, 500)
    return constants
