# ============================================================================
# gen_cases.py  Writes the bench's stream and expected results
# ============================================================================

import argparse
import math
import random
import sys
from pathlib import Path

from model import ecf_model as model
from model.ecf_model import Constituent

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
SEED          = 0xECF1
JETS_PER_SIZE = 14
STYLES        = ("core", "two_prong", "wrap", "wide", "diffuse", "soft")
CASES_FOLDER  = Path(__file__).resolve().parent.parent / "tests" / "cases"
BEATS_FILE    = "model_beats.hex"
RESULTS_FILE  = "model_results.hex"
GENERATOR     = "python3 -m model.gen_cases"

PILEUP_SEED         = 0xECF2
PILEUP_CONFIG_FILE  = "pileup_config.hex"
PILEUP_BEATS_FILE   = "pileup_beats.hex"
PILEUP_RESULTS_FILE = "pileup_results.hex"

# The results files above hold releases 1.0 and 1.1, in which a jet with
# error set can pass. Release 1.2 reads the same beats and configuration with
# results of its own.
ECO1_RESULTS_FILE        = "model_results_eco1.hex"
PILEUP_ECO1_RESULTS_FILE = "pileup_results_eco1.hex"

# ----------------------------------------------------------------------------
# Pileup registers
# ----------------------------------------------------------------------------
# The area grows toward both ends of eta. AREA8 (eta -128 to -113) is set to
# 255 so that rho 255 reaches the largest correction, 1016.
PILEUP_AREAS         = (6, 6, 7, 8, 10, 12, 16, 24, 255, 24, 16, 12, 10, 8, 7, 6)
PILEUP_DR2_CUT       = 1600

# Each threshold equals the c2 of some jet in its bin, which checks that the
# compare is strict
PILEUP_C2_THRESHOLDS = (-8, 120, 143, 136)


# ----------------------------------------------------------------------------
# Realistic jets
# ----------------------------------------------------------------------------
def clip(value, low, high):
    return max(low, min(high, value))


def place(rng, axis_eta, axis_phi, spread):
    eta = clip(round(axis_eta + rng.gauss(0.0, spread)), -128, 127)
    phi = round(axis_phi + rng.gauss(0.0, spread)) % 256
    return eta, phi


def share_pt(rng, size, jet_pt):
    weights = sorted((rng.expovariate(1.0) ** 2 for _ in range(size)), reverse=True)
    total = sum(weights)
    return [clip(round(jet_pt * weight / total), 1, 1023) for weight in weights]


def realistic_jet(rng, size, style):
    if size == 0:
        return []

    # Jet axis and energy scale
    axis_eta = rng.randint(-100, 100)
    axis_phi = rng.randrange(256)
    spread = rng.uniform(2.0, 7.0)
    jet_pt = math.exp(rng.uniform(math.log(150.0), math.log(3000.0)))
    if style == "wrap":
        axis_phi = rng.choice((rng.randint(251, 255), rng.randint(0, 4)))
    elif style == "wide":
        spread = rng.uniform(25.0, 50.0)
        jet_pt = rng.uniform(3000.0, 12000.0)
    elif style == "diffuse":
        spread = rng.uniform(10.0, 20.0)
        jet_pt = math.exp(rng.uniform(math.log(120.0), math.log(900.0)))
    elif style == "soft":
        jet_pt = rng.uniform(40.0, 160.0)

    pts = share_pt(rng, size, jet_pt)

    # Second prong for two-body decays
    centres = [(axis_eta, axis_phi)]
    if style == "two_prong":
        separation = rng.uniform(8.0, 30.0)
        angle = rng.uniform(0.0, 2.0 * math.pi)
        centres.append((axis_eta + separation * math.cos(angle),
                        axis_phi + separation * math.sin(angle)))

    # Softer constituents lie farther from their prong
    constituents = []
    for rank, pt in enumerate(pts):
        centre_eta, centre_phi = centres[rank % len(centres)]
        eta, phi = place(rng, centre_eta, centre_phi, spread * (0.5 + 1.5 * rank / size))
        constituents.append(Constituent(pt, eta, phi))
    return constituents


# ----------------------------------------------------------------------------
# Special jets
# ----------------------------------------------------------------------------
def special_jets():
    grid = [Constituent(1023, eta, phi) for eta in (-128, -64, 0, 64) for phi in (0, 64, 128, 192)]

    # Two hard prongs with a soft constituent beside one of them give d2 below -512.
    # The hard pT 527 rounds down to operand 16 and the soft pT 16 rounds up to 1.
    prong_a = [Constituent(527, 10, 20)] * 8
    prong_b = [Constituent(527, 10, 84)] * 7
    clamp_low = prong_a + prong_b + [Constituent(16, 11, 20)]

    # A hard core midway between two soft constituents gives the largest d2 found (321)
    hard_core = [Constituent(626, 10, 20)] * 13
    d2_high = hard_core + [Constituent(16, -15, 20), Constituent(16, 35, 20)]

    return [
        grid,
        clamp_low,
        d2_high,
        [Constituent(500, 127, 0), Constituent(400, -128, 128), Constituent(300, 0, 64)],
        [Constituent(700, -5, 3)] * 5,
        [Constituent(0, 0, 0), Constituent(0, 10, 10), Constituent(0, 20, 30), Constituent(0, 1, 2)],
        [Constituent(3, 0, 0), Constituent(2, 10, 10), Constituent(1, 20, 30)],
        [Constituent(600, 5, 5), Constituent(300, 5, 5), Constituent(200, 20, 30)],
        [Constituent(pt, 3 * pt // 100 - 10, (2 * pt) % 256) for pt in range(60, 1000, 60)],
        [Constituent(1023, 0, 250), Constituent(1023, 40, 5), Constituent(1023, -40, 120)],
        [Constituent(1000, 0, 0), Constituent(1000, 40, 0), Constituent(3, 0, 40)],
        [Constituent(1022, 0, 0), Constituent(1, 40, 0), Constituent(0, 0, 40)],
    ]


# ----------------------------------------------------------------------------
# Stream assembly
# ----------------------------------------------------------------------------
class StreamBuilder:
    def __init__(self, rng):
        self.rng = rng
        self.beats = []
        self.tag = 0

    def draw_rho(self):
        return self.rng.randrange(256)

    def header(self, count, reserved=False, rho=None):
        rho = self.draw_rho() if rho is None else rho
        high = self.rng.randrange(4) if reserved else 0
        low = self.rng.randrange(256) if reserved else 0
        self.beats.append(model.header_beat(count, self.tag, rho, high, low))
        self.tag = (self.tag + 1) & 0xFF

    def constituents(self, constituents, reserved=False):
        for constituent in constituents:
            bits = self.rng.randrange(32) if reserved else 0
            self.beats.append(model.constituent_beat(constituent, bits))

    def jet(self, constituents, count=None, reserved=False, rho=None):
        self.header(len(constituents) if count is None else count, reserved, rho)
        self.constituents(constituents, reserved)


class PileupStreamBuilder(StreamBuilder):

    # Mostly moderate rho, with some headers at 0 and some high enough to
    # clip whole soft jets
    def draw_rho(self):
        draw = self.rng.random()
        if draw < 0.06:
            return 0
        if draw < 0.18:
            return self.rng.randint(100, 255)
        return min(255, 1 + round(self.rng.expovariate(1.0 / 30.0)))


def pileup_special_jets():
    # rho 255 with AREA8 = 255 takes 1016 from every pT
    largest = [Constituent(1023, -128, 10), Constituent(1023, -120, 14), Constituent(1023, -114, 12),
               Constituent(1017, -125, 8), Constituent(1016, -116, 16), Constituent(900, -119, 9)]

    # rho 64 takes exactly AREAn, so a pT equal to it clips to 0 and one above leaves 1
    boundary = [Constituent(300, 50, 100), Constituent(200, 56, 104), Constituent(150, 60, 97),
                Constituent(9, 52, 99), Constituent(8, 55, 101), Constituent(7, -3, 102),
                Constituent(7, -10, 96), Constituent(6, 5, 100)]

    # A soft forward jet loses every constituent (PT = 0)
    soft_forward = [Constituent(pt, 112 + 3 * rank, 200 + rank) for rank, pt in enumerate((60, 40, 25, 12, 5))]

    # Two constituents survive, so E2 stays and E3 is 0
    two_left = [Constituent(400, 64, 30), Constituent(300, 70, 36), Constituent(39, 66, 28),
                Constituent(30, 72, 33), Constituent(20, 68, 31)]

    # Pairs at the cut and one count beyond it
    at_cut = [Constituent(500, 0, 0), Constituent(400, 40, 0), Constituent(300, 0, 40),
              Constituent(200, 40, 1), Constituent(100, 20, 0)]

    # Two prongs across the phi wrap, 50 counts apart, keep only their inner pairs
    prongs = [Constituent(350, -20, 250), Constituent(300, -18, 44), Constituent(200, -22, 252),
              Constituent(150, -16, 41), Constituent(90, -19, 247), Constituent(60, -21, 46)]

    # Every pair beyond the cut leaves E2 = 0
    spread = [Constituent(400, 0, 0), Constituent(300, 0, 64), Constituent(200, 64, 0), Constituent(100, 64, 64)]

    return [(largest, 255), (boundary, 64), (soft_forward, 200), (two_left, 255),
            (at_cut, 0), (prongs, 40), (spread, 30)]


def pileup_writes():
    writes = [(model.ADDRESS_C2_THR0 + index, threshold & model.WORD_MASK)
              for index, threshold in enumerate(PILEUP_C2_THRESHOLDS)]
    writes.append((model.ADDRESS_DR2_CUT, PILEUP_DR2_CUT))
    writes += [(model.ADDRESS_AREA0 + index, area) for index, area in enumerate(PILEUP_AREAS)]
    return writes


def pileup_registers(pass_on_error=False):
    registers = model.Registers(revision=model.PILEUP, pass_on_error=pass_on_error)
    return model.apply_writes(registers, pileup_writes())


def malformed_sequences(builder, rng):
    def jet(size):
        return realistic_jet(rng, size, "core")

    # Stray beats after an empty jet
    builder.jet([])
    builder.jet([])
    builder.constituents(jet(2))

    # Counts above 16
    builder.jet(jet(16), count=17)
    builder.jet(jet(16) + jet(4), count=20)
    builder.jet(jet(3), count=31)

    # Headers where a constituent is due
    builder.jet([], count=8)
    builder.jet(jet(2), count=8)
    builder.jet(jet(7), count=12)
    builder.jet(jet(15), count=16)
    builder.jet(jet(1), count=5)
    builder.jet([])


def build_stream(seed=SEED, builder_type=StreamBuilder, extra_specials=()):
    rng = random.Random(seed)
    builder = builder_type(rng)

    # A stray beat is the first beat after reset
    builder.constituents(realistic_jet(rng, 1, "core"))

    plan = [(size, STYLES[number % len(STYLES)])
            for size in range(model.MAX_COUNT + 1) for number in range(JETS_PER_SIZE)]
    rng.shuffle(plan)

    specials = [(jet, None) for jet in special_jets()] + list(extra_specials)
    special_every = len(plan) // (len(specials) + 1)
    malformed_at = len(plan) // 2

    for position, (size, style) in enumerate(plan):
        builder.jet(realistic_jet(rng, size, style), reserved=position % 7 == 3)
        if position % special_every == special_every - 1 and specials:
            constituents, rho = specials.pop(0)
            builder.jet(constituents, rho=rho)
        if position == malformed_at:
            malformed_sequences(builder, rng)

    # Descending pT is never checked
    builder.jet(sorted(realistic_jet(rng, 9, "core")))
    return builder.beats



# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def counter_notes(outcome):
    counters = outcome.counters
    return [f"JET_COUNT {counters.jet_count:08x}  RESULT_COUNT {counters.result_count:08x}"
            f"  ERROR_COUNT {counters.error_count():08x} after the stream"]


# Both releases take the same stream, so their counters must agree
def release_outcomes(beats, earlier, current):
    outcome = model.run_stream(beats, earlier)
    eco1 = model.run_stream(beats, current)
    if outcome.open_jet is not None:
        raise RuntimeError("stream ends inside a jet")
    if eco1.counters != outcome.counters:
        raise RuntimeError("the releases count the stream differently")
    return outcome, eco1


def case_files(seed=SEED):
    beats = build_stream(seed)
    outcome, eco1 = release_outcomes(beats, model.Registers(pass_on_error=True), model.Registers())

    notes = counter_notes(outcome)
    beats_text = model.format_memory_file(
        BEATS_FILE, f"Stream beats, generated by {GENERATOR}", beats)
    results_text = model.format_memory_file(
        RESULTS_FILE, f"Expected results, generated by {GENERATOR}", outcome.words(), notes)
    eco1_text = model.format_memory_file(
        ECO1_RESULTS_FILE, f"Expected results of release 1.2, generated by {GENERATOR}", eco1.words(), notes)
    return {BEATS_FILE: beats_text, RESULTS_FILE: results_text, ECO1_RESULTS_FILE: eco1_text}, outcome


def pileup_case_files(seed=PILEUP_SEED):
    beats = build_stream(seed, PileupStreamBuilder, pileup_special_jets())
    writes = pileup_writes()
    outcome, eco1 = release_outcomes(beats, pileup_registers(pass_on_error=True), pileup_registers())

    notes = counter_notes(outcome)
    config_text = model.format_config_file(
        PILEUP_CONFIG_FILE, f"Pileup register writes, generated by {GENERATOR}", writes)
    beats_text = model.format_memory_file(
        PILEUP_BEATS_FILE, f"Pileup stream beats, generated by {GENERATOR}", beats)
    results_text = model.format_memory_file(
        PILEUP_RESULTS_FILE, f"Pileup expected results, generated by {GENERATOR}", outcome.words(), notes)
    eco1_text = model.format_memory_file(
        PILEUP_ECO1_RESULTS_FILE, f"Pileup expected results of release 1.2, generated by {GENERATOR}",
        eco1.words(), notes)
    return {PILEUP_CONFIG_FILE: config_text, PILEUP_BEATS_FILE: beats_text,
            PILEUP_RESULTS_FILE: results_text, PILEUP_ECO1_RESULTS_FILE: eco1_text}, outcome


def main(arguments=None):
    parser = argparse.ArgumentParser(prog=GENERATOR, description="Write the bench's model cases.")
    parser.add_argument("--folder", type=Path, default=CASES_FOLDER)
    options = parser.parse_args(arguments)

    options.folder.mkdir(parents=True, exist_ok=True)
    for revision, (files, outcome) in ((model.BASE, case_files()), (model.PILEUP, pileup_case_files())):
        for name, text in files.items():
            (options.folder / name).write_text(text)
        counters = outcome.counters
        print(f"{revision}: {len(outcome.results)} results, JET_COUNT {counters.jet_count},"
              f" ERROR_COUNT {counters.error_count():08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
