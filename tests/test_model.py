#!/usr/bin/env python3
# ============================================================================
# test_model.py : physics checks of the reference model
# ============================================================================

import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                "model"))

import constants as phys
import tf_model as tf

CASE_ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
CASES = ("workload", "spacing", "fill", "ties", "cuts", "reload", "extremes")

REGIONS = (2, 7, 8, 13)
CENTRAL_REGIONS = (7, 8)
TRACKS = 150
SEED = 99

_constants = None


def trained():
    global _constants
    if _constants is None:
        _constants = phys.build()
    return _constants


def tracks_at(rng, pt, count, species=phys.PION, regions=REGIONS):
    constants = trained()
    result = []
    for n in range(count):
        charge = 1 if n % 2 else -1
        region = regions[n % len(regions)]
        result += phys.accepted_tracks(constants.geometry, rng, region, 1,
                                       qpt=charge / pt, species=species)
    return result


def fit(track, hits, missing=None):
    return tf.fit_candidate(trained().config, phys.candidate_word(track, hits, missing))


def report(label, value, limit, passed):
    print("  %-46s %10.4f   limit %8.4f   %s" % (label, value, limit, "ok" if passed else "FAIL"))
    return passed


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def test_six_hit_resolution():
    rng = np.random.default_rng(SEED)
    ok = True
    print("six-hit fits, pions, regions %s" % (REGIONS,))
    for pt, qpt_limit in ((2.0, 0.005), (20.0, 0.01)):
        errors = {"qpt": [], "phi0": [], "cot": [], "z0": []}
        for track, hits in tracks_at(rng, pt, TRACKS):
            fields = fit(track, hits)["fields"]
            truth = phys.truth_units(track)
            errors["qpt"].append(fields["qpt"] / truth["qpt"] - 1)
            errors["phi0"].append((fields["phi0"] - truth["phi0"]) * phys.PHI_UNIT * 1e3)
            errors["cot"].append((fields["cot"] - truth["cot"]) * phys.COT_UNIT)
            errors["z0"].append((fields["z0"] - truth["z0"]) * phys.Z_UNIT)
        rms = {name: float(np.sqrt(np.mean(np.square(v)))) for name, v in errors.items()}
        bias = float(np.mean(errors["qpt"]))
        ok &= report("%g GeV q/pT relative rms" % pt, rms["qpt"], qpt_limit, rms["qpt"] < qpt_limit)
        ok &= report("%g GeV q/pT relative bias" % pt, bias, 0.005, abs(bias) < 0.005)
        ok &= report("%g GeV phi0 rms (mrad)" % pt, rms["phi0"], 0.2, rms["phi0"] < 0.2)
        ok &= report("%g GeV cot(theta) rms" % pt, rms["cot"], 0.002, rms["cot"] < 0.002)
        ok &= report("%g GeV z0 rms (mm)" % pt, rms["z0"], 0.5, rms["z0"] < 0.5)
    assert ok


def test_five_hit_against_six_hit():
    rng = np.random.default_rng(SEED + 1)
    ok = True
    print("five-hit against six-hit fits of the same track, pions")
    for pt, qpt_limit in ((2.0, 0.005), (20.0, 0.015)):
        for missing in range(tf.SLOTS):
            differences = []
            same_bin = 0
            tracks = tracks_at(rng, pt, TRACKS // 3)
            for track, hits in tracks:
                six = fit(track, hits)
                five = fit(track, hits, missing)
                differences.append(five["fields"]["qpt"] / six["fields"]["qpt"] - 1)
                same_bin += five["bin"] == six["bin"]
            rms = float(np.sqrt(np.mean(np.square(differences))))
            agreement = same_bin / len(tracks)
            ok &= report("%g GeV slot %d missing, q/pT rms to six-hit" % (pt, missing), rms,
                         qpt_limit, rms < qpt_limit)
            ok &= report("%g GeV slot %d missing, same momentum bin" % (pt, missing), agreement,
                         0.99, agreement >= 0.99)
    assert ok


def test_hypothesis_of_slow_hadrons():
    rng = np.random.default_rng(SEED + 2)
    ok = True
    print("chosen hypothesis, 2 to 3 GeV, central regions %s" % (CENTRAL_REGIONS,))
    for species, name in ((phys.PION, "pions"), (phys.KAON, "kaons"), (phys.PROTON, "protons")):
        right = 0
        count = 0
        for n in range(TRACKS):
            pt = rng.uniform(2.0, 3.0)
            track, hits = tracks_at(rng, pt, 1, species, CENTRAL_REGIONS)[0]
            count += 1
            right += fit(track, hits)["fields"]["hyp"] == species
        efficiency = right / count
        ok &= report("%s identified" % name, efficiency, 0.8, efficiency >= 0.8)
    assert ok


def test_fast_pion_ties_kaon():
    rng = np.random.default_rng(SEED + 3)
    print("pions at 50 GeV, velocity bin 0")
    ties = 0
    lightest_wins = 0
    pion = 0
    tracks = tracks_at(rng, 50.0, TRACKS)
    for track, hits in tracks:
        state = fit(track, hits)
        chi = [h["chi"] for h in state["time"]["hypotheses"]]
        hyp = state["fields"]["hyp"]
        if chi[0] == chi[1] == min(chi):
            ties += 1
            lightest_wins += hyp == 0
        pion += hyp == 0
    count = len(tracks)
    ok = report("pion and kaon tie at the best chi-square", ties / count, 0.5, ties >= count / 2)
    ok &= report("pion chosen in those ties", lightest_wins / max(ties, 1), 1.0,
                 ties > 0 and lightest_wins == ties)
    ok &= report("pion chosen", pion / count, 0.8, pion >= 0.8 * count)
    assert ok


def hex_entries(path):
    with open(path) as source:
        return [line.strip() for line in source if line.strip() and not line.startswith("//")]


def config_from_writes(entries):
    """The fitter's view after the AHB writes of a config.hex."""
    config = tf.Config()
    registers = {0x10: "pt_thresh", 0x14: "cut_rphi", 0x18: "cut_rz", 0x1C: "cut_t",
                 0x20: "cut_tres"}
    parts = {}
    for entry in entries:
        address, data = int(entry[:4], 16), int(entry[4:], 16)
        if address == 0xFFFF:
            break
        if address in registers:
            name = registers[address]
            setattr(config, name, data & ((1 << tf.REGISTER_BITS[name]) - 1))
        elif 0x1000 <= address < 0x1400:
            offset = address - 0x1000
            config.vel[offset // 16][(offset % 16) // 4] = data & 0xFFFF
        elif 0x2000 <= address < 0x3800:
            offset = address - 0x2000
            config.cal[offset // 0x400][(offset % 0x400) // 4] = data
        elif 0x4000 <= address < 0x4800:
            offset = address - 0x4000
            word, part = offset // 32, (offset % 32) // 4
            parts.setdefault(("pre", word), {})[part] = data
            if part == 7:
                assert len(parts[("pre", word)]) == 8
                config.pre[word] = sum(v << (32 * p) for p, v in parts.pop(("pre", word)).items())
        elif 0x8000 <= address < 0xE000:
            offset = address - 0x8000
            macro, word, part = offset // 0x800, (offset % 0x800) // 8, (offset % 8) // 4
            parts.setdefault(("fit", macro, word), {})[part] = data
            if part == 1:
                assert len(parts[("fit", macro, word)]) == 2
                config.fit[macro][word] = sum(v << (32 * p) for p, v in
                                              parts.pop(("fit", macro, word)).items())
        else:
            raise AssertionError("unexpected address %04x" % address)
    else:
        raise AssertionError("config.hex has no terminator")
    return config


def test_cases_replay():
    """Every case folder, replayed from its own files, gives its expectations."""
    ok = True
    print("case folders replayed from config.hex and cand.hex")
    for name in CASES:
        folder = os.path.join(CASE_ROOT, name)
        config = config_from_writes(hex_entries(os.path.join(folder, "config.hex")))
        candidates = []
        for entry in hex_entries(os.path.join(folder, "cand.hex")):
            if entry[:4] == "ffff":
                break
            candidates.append((int(entry[:4], 16), int(entry[4:], 16)))
        expected, counters = tf.run_case(config, candidates)
        written = hex_entries(os.path.join(folder, "expect.hex"))
        lines = ["%02x%032x" % pair for pair in expected] + ["ff" + "0" * 32]
        counted = [int(v, 16) for v in hex_entries(os.path.join(folder, "counters.hex"))]
        same = lines == written and counters == counted
        print("  %-10s %4d candidates   %s" % (name, len(candidates), "ok" if same else "FAIL"))
        ok &= same
    assert ok


def main():
    failed = []
    for test in (test_cases_replay, test_six_hit_resolution, test_five_hit_against_six_hit,
                 test_hypothesis_of_slow_hadrons, test_fast_pion_ties_kaon):
        try:
            test()
        except AssertionError:
            failed.append(test.__name__)
    if failed:
        print("FAILED: %s" % ", ".join(failed))
        return 1
    print("all model checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
