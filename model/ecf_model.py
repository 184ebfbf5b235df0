# ============================================================================
# ecf_model.py  Bit-exact reference model of ecf_tile
# ============================================================================

import argparse
import sys
from dataclasses import dataclass, field
from typing import List, NamedTuple, Optional

# ----------------------------------------------------------------------------
# Sizes and limits
# ----------------------------------------------------------------------------
MAX_COUNT    = 16
PAIRS        = 120
PAIR_WORDS   = 60
TRIPLES      = 560
W_MAX        = 4095
N12_LIMIT    = 4096
TERM_SHIFT   = 18
OPERAND_BITS = 8
OPERAND_MAX  = 255
D2_MIN       = -512
D2_MAX       = 511
C2_MIN       = -512
C2_MAX       = 511
AREA_ENTRIES = 16
AREA_SHIFT   = 6
LANES        = 5
LANES_RANGE  = range(4, 7)

WORD_MASK    = 0xFFFFFFFF
HALF_MASK    = 0xFFFF

# ----------------------------------------------------------------------------
# Revisions and register map
# ----------------------------------------------------------------------------
BASE   = "base"
PILEUP = "pileup"
BLOCK_IDS = {BASE: 0xECF00001, PILEUP: 0xECF00002}

ADDRESS_ID           = 0x00
ADDRESS_STATUS       = 0x01
ADDRESS_JET_COUNT    = 0x02
ADDRESS_RESULT_COUNT = 0x03
ADDRESS_ERROR_COUNT  = 0x04
ADDRESS_CONTROL      = 0x05
ADDRESS_BIN_EDGE0    = 0x08
ADDRESS_D2_THR0      = 0x0C
ADDRESS_C2_THR0      = 0x10
ADDRESS_DR2_CUT      = 0x14
ADDRESS_AREA0        = 0x20

BIN_EDGES_RESET     = (200, 400, 800)
D2_THRESHOLDS_RESET = (16, 16, 16, 16)
C2_THRESHOLDS_RESET = (16, 16, 16, 16)
DR2_CUT_RESET       = 4095
AREAS_RESET         = (0,) * AREA_ENTRIES
TAG_ENABLE_RESET    = 1


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# ----------------------------------------------------------------------------
# Stream beats
# ----------------------------------------------------------------------------
class Constituent(NamedTuple):
    pt: int
    eta: int
    phi: int


def is_header(beat):
    return (beat >> 31) & 1 == 1


def parse_header(beat):
    count = (beat >> 24) & 0x1F
    rho = (beat >> 16) & 0xFF
    tag = (beat >> 8) & 0xFF
    return count, rho, tag


def parse_constituent(beat):
    pt = (beat >> 16) & 0x3FF
    eta = to_signed(beat >> 8, 8)
    phi = beat & 0xFF
    return Constituent(pt, eta, phi)


def header_beat(count, tag, rho=0, reserved_high=0, reserved_low=0):
    return (1 << 31) | ((reserved_high & 3) << 29) | ((count & 0x1F) << 24) \
        | ((rho & 0xFF) << 16) | ((tag & 0xFF) << 8) | (reserved_low & 0xFF)


def constituent_beat(constituent, reserved=0):
    pt, eta, phi = constituent
    return ((reserved & 0x1F) << 26) | ((pt & 0x3FF) << 16) | ((eta & 0xFF) << 8) | (phi & 0xFF)


# ----------------------------------------------------------------------------
# Pair quantities
# ----------------------------------------------------------------------------
def pair_delta(first, second):
    delta_eta = first.eta - second.eta
    delta_phi = to_signed(first.phi - second.phi, 8)
    return delta_eta, delta_phi


def pair_distance(first, second):
    delta_eta, delta_phi = pair_delta(first, second)
    return min(delta_eta * delta_eta + delta_phi * delta_phi, W_MAX)


def pair_index(i, j):
    return j * (j - 1) // 2 + i


def pair_location(i, j):
    index = pair_index(i, j)
    return index >> 1, index & 1


def pair_entry(first, second):
    return (pair_distance(first, second) << 20) | (first.pt << 10) | second.pt


def pair_table(constituents):
    table = {}
    for j in range(len(constituents)):
        for i in range(j):
            table[pair_location(i, j)] = pair_entry(constituents[i], constituents[j])
    return table


def e2_sum(constituents, cut=W_MAX):
    total = 0
    for j in range(len(constituents)):
        for i in range(j):
            first, second = constituents[i], constituents[j]
            distance = pair_distance(first, second)
            if distance <= cut:
                total += first.pt * second.pt * distance
    return total


def pt_sum(constituents):
    return sum(constituent.pt for constituent in constituents)


# ----------------------------------------------------------------------------
# Area correction
# ----------------------------------------------------------------------------
def area_index(eta):
    return (eta & 0xFF) >> 4


def area_correction(rho, area):
    return (rho * area) >> AREA_SHIFT


def corrected_constituent(constituent, rho, areas):
    correction = area_correction(rho, areas[area_index(constituent.eta)])
    pt = constituent.pt - correction if constituent.pt > correction else 0
    return constituent._replace(pt=pt)


def corrected_constituents(constituents, rho, areas):
    return [corrected_constituent(constituent, rho, areas) for constituent in constituents]


# ----------------------------------------------------------------------------
# Triple terms
# ----------------------------------------------------------------------------
TRIPLE_LIST = [(i, j, k)
               for i in range(MAX_COUNT)
               for j in range(i + 1, MAX_COUNT)
               for k in range(j + 1, MAX_COUNT)]


def n12(value):
    if value < N12_LIMIT:
        return value, 0
    shift = value.bit_length() - 12
    return value >> shift, shift


def pt_scale(pt_total):
    return max(0, pt_total.bit_length() - OPERAND_BITS)


def pt_operand(pt, scale):
    return min(OPERAND_MAX, (pt + ((1 << scale) >> 1)) >> scale)


def triple_term(w_ij, w_ik, w_jk, pt_i, pt_j, pt_k, scale):
    a_i = pt_operand(pt_i, scale)
    a_j = pt_operand(pt_j, scale)
    a_k = pt_operand(pt_k, scale)

    product_a = w_ij * w_ik
    product_b = a_i * a_j
    mantissa_a, exponent_a = n12(product_a)
    product_d = product_b * a_k
    product_c = mantissa_a * w_jk
    mantissa_d, exponent_d = n12(product_d)
    mantissa_c, exponent_c = n12(product_c)

    product_t = mantissa_c * mantissa_d
    exponent = exponent_a + exponent_c + exponent_d
    return (product_t << exponent) >> TERM_SHIFT


def lane_slices(lanes):
    slice_size = -(-TRIPLES // lanes)
    return [range(lane * slice_size, min(TRIPLES, (lane + 1) * slice_size))
            for lane in range(lanes)]


def e3_lane_partials(constituents, lanes=LANES, cut=W_MAX):
    count = len(constituents)
    scale = pt_scale(pt_sum(constituents))
    partials = []
    for triples in lane_slices(lanes):
        partial = 0
        for index in triples:
            i, j, k = TRIPLE_LIST[index]
            if k >= count:
                continue
            first, second, third = constituents[i], constituents[j], constituents[k]
            w_ij = pair_distance(first, second)
            w_ik = pair_distance(first, third)
            w_jk = pair_distance(second, third)
            if max(w_ij, w_ik, w_jk) > cut:
                continue
            partial += triple_term(w_ij, w_ik, w_jk, first.pt, second.pt, third.pt, scale)
        partials.append(partial)
    return partials


def e3_sum(constituents, lanes=LANES, cut=W_MAX):
    return sum(e3_lane_partials(constituents, lanes, cut))


# ----------------------------------------------------------------------------
# Table log2 and ratio
# ----------------------------------------------------------------------------
def _fraction_entry(mantissa):
    # Rounding half up of 256*log2(1 + m/128), done in integers to stay exact:
    # f is the largest value with 2**(2f - 1) * 128**512 <= (128 + m)**512.
    power = (128 + mantissa) ** 512
    return (power.bit_length() - 3584) // 2


FRACTION_TABLE = [_fraction_entry(mantissa) for mantissa in range(128)]


def log2_table(value):
    if value <= 0:
        return 0
    top_bit = value.bit_length() - 1
    mantissa = ((value << 7) >> top_bit) & 127
    return 256 * top_bit + FRACTION_TABLE[mantissa]


def d2_offset(pt_total):
    return (TERM_SHIFT + 3 * pt_scale(pt_total)) * 256


def d2_log(e3, pt_total, e2):
    return log2_table(e3) + d2_offset(pt_total) + 3 * log2_table(pt_total) - 3 * log2_table(e2)


def d2_clamp(log_value):
    return max(D2_MIN, min(D2_MAX, log_value >> 3))


def c2_log(e3, pt_total, e2):
    return log2_table(e3) + d2_offset(pt_total) + log2_table(pt_total) - 2 * log2_table(e2)


def c2_clamp(log_value):
    return max(C2_MIN, min(C2_MAX, log_value >> 3))


def pt_bin(pt_total, bin_edges):
    return sum(1 for edge in bin_edges if pt_total >= edge)


def result_word(tag, d2, d2_pass, empty, error, c2=0, c2_pass=False):
    return ((tag & 0xFF) << 24) | ((d2 & 0x3FF) << 14) | ((c2 & 0x3FF) << 4) \
        | (int(d2_pass) << 3) | (int(c2_pass) << 2) | (int(empty) << 1) | int(error)


def unpack_result(word):
    return {
        "tag":     (word >> 24) & 0xFF,
        "d2":      to_signed(word >> 14, 10),
        "c2":      to_signed(word >> 4, 10),
        "d2_pass": (word >> 3) & 1,
        "c2_pass": (word >> 2) & 1,
        "empty":   (word >> 1) & 1,
        "error":   word & 1,
    }


# ----------------------------------------------------------------------------
# Registers and counters
# ----------------------------------------------------------------------------
class RegisterField(NamedTuple):
    name: str
    first: int
    count: int
    mask: int
    pileup_only: bool
    control_only: bool = False


REGISTER_FIELDS = (
    RegisterField("tag_enable",    ADDRESS_CONTROL,   1,            0x1,    False, True),
    RegisterField("bin_edges",     ADDRESS_BIN_EDGE0, 3,            0x3FFF, False),
    RegisterField("d2_thresholds", ADDRESS_D2_THR0,   4,            0x3FF,  False),
    RegisterField("c2_thresholds", ADDRESS_C2_THR0,   4,            0x3FF,  True),
    RegisterField("dr2_cut",       ADDRESS_DR2_CUT,   1,            0xFFF,  True),
    RegisterField("areas",         ADDRESS_AREA0,     AREA_ENTRIES, 0xFF,   True),
)


@dataclass
class Registers:
    bin_edges: tuple = BIN_EDGES_RESET
    d2_thresholds: tuple = D2_THRESHOLDS_RESET
    c2_thresholds: tuple = C2_THRESHOLDS_RESET
    dr2_cut: int = DR2_CUT_RESET
    areas: tuple = AREAS_RESET
    revision: str = BASE

    # Releases 1.0 and 1.1 give a jet with ERROR set its d2_pass and c2_pass
    # like any other jet. Release 1.2 clears both.
    pass_on_error: bool = False

    # Release 1.4 adds CONTROL. Earlier releases keep 0x05 unlisted, so it
    # reads 0 there and their tags always pass.
    control: bool = False
    tag_enable: int = TAG_ENABLE_RESET

    def pileup(self):
        return self.revision == PILEUP

    def tags_enabled(self):
        return not self.control or self.tag_enable & 1 == 1

    def edges(self):
        return tuple(edge & 0x3FFF for edge in self.bin_edges)

    def thresholds(self):
        return tuple(to_signed(threshold, 10) for threshold in self.d2_thresholds)

    def c2_limits(self):
        return tuple(to_signed(threshold, 10) for threshold in self.c2_thresholds)

    # The base revision has no cut and no area table, which gives pt' = pt
    # and enables every pair.
    def cut(self):
        return self.dr2_cut & 0xFFF if self.pileup() else W_MAX

    def area_values(self):
        if not self.pileup():
            return AREAS_RESET
        return tuple(area & 0xFF for area in self.areas)

    # Register port
    def locate(self, address):
        for register in REGISTER_FIELDS:
            if register.first <= address < register.first + register.count:
                if register.pileup_only and not self.pileup():
                    return None
                if register.control_only and not self.control:
                    return None
                return register, address - register.first
        return None

    def write(self, address, data):
        located = self.locate(address & 0xFF)
        if located is None:
            return
        register, index = located
        value = data & register.mask
        if register.count == 1:
            setattr(self, register.name, value)
            return
        values = list(getattr(self, register.name))
        values[index] = value
        setattr(self, register.name, tuple(values))

    def read(self, address, counters=None):
        address &= 0xFF
        counters = counters or Counters()
        if address == ADDRESS_ID:
            return BLOCK_IDS[self.revision]
        if address == ADDRESS_JET_COUNT:
            return counters.jet_count
        if address == ADDRESS_RESULT_COUNT:
            return counters.result_count
        if address == ADDRESS_ERROR_COUNT:
            return counters.error_count()

        # STATUS reads 0 because the model has no timing and sees the tile idle
        located = self.locate(address)
        if located is None:
            return 0
        register, index = located
        value = getattr(self, register.name)
        if register.count > 1:
            value = value[index]
        return value & register.mask


def apply_writes(registers, writes):
    for address, data in writes:
        registers.write(address, data)
    return registers


@dataclass
class Counters:
    jet_count: int = 0
    result_count: int = 0
    malformed_jets: int = 0
    stray_beats: int = 0

    def error_count(self):
        return (self.stray_beats << 16) | self.malformed_jets

    def count_jet(self):
        self.jet_count = (self.jet_count + 1) & WORD_MASK

    def count_result(self):
        self.result_count = (self.result_count + 1) & WORD_MASK

    def count_malformed(self):
        self.malformed_jets = min(self.malformed_jets + 1, HALF_MASK)

    def count_stray(self):
        self.stray_beats = min(self.stray_beats + 1, HALF_MASK)


# ----------------------------------------------------------------------------
# Jets and results
# ----------------------------------------------------------------------------
@dataclass
class Jet:
    tag: int
    rho: int
    count: int
    constituents: List[Constituent] = field(default_factory=list)
    error: bool = False

    def expected(self):
        return min(self.count, MAX_COUNT)


@dataclass
class JetResult:
    jet: Jet
    e2: int
    e3: int
    pt_total: int
    log_value: int
    d2: int
    pt_bin: int
    d2_pass: bool
    empty: bool
    word: int
    constituents: List[Constituent] = field(default_factory=list)
    c2_log_value: int = 0
    c2: int = 0
    c2_pass: bool = False


def evaluate_jet(jet, registers=None, lanes=LANES):
    registers = registers or Registers()
    cut = registers.cut()
    constituents = corrected_constituents(jet.constituents, jet.rho, registers.area_values())

    e2 = e2_sum(constituents, cut)
    e3 = e3_sum(constituents, lanes, cut)
    pt_total = pt_sum(constituents)
    empty = e2 == 0 or e3 == 0

    log_value = 0 if empty else d2_log(e3, pt_total, e2)
    d2 = 0 if empty else d2_clamp(log_value)
    bin_index = pt_bin(pt_total, registers.edges())
    d2_pass = not empty and d2 < registers.thresholds()[bin_index]

    # C2 of the pileup revision
    c2_log_value = 0
    c2 = 0
    c2_pass = False
    if registers.pileup() and not empty:
        c2_log_value = c2_log(e3, pt_total, e2)
        c2 = c2_clamp(c2_log_value)
        c2_pass = c2 < registers.c2_limits()[bin_index]

    # A malformed jet never passes
    if jet.error and not registers.pass_on_error:
        d2_pass = False
        c2_pass = False

    # Release 1.4 with TAG_ENABLE at 0
    if not registers.tags_enabled():
        d2_pass = False
        c2_pass = False

    word = result_word(jet.tag, d2, d2_pass, empty, jet.error, c2, c2_pass)
    return JetResult(jet, e2, e3, pt_total, log_value, d2, bin_index, d2_pass, empty, word,
                     constituents=constituents, c2_log_value=c2_log_value, c2=c2, c2_pass=c2_pass)


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------
@dataclass
class StreamOutcome:
    results: List[JetResult]
    counters: Counters
    open_jet: Optional[Jet]

    def words(self):
        return [result.word for result in self.results]


def run_stream(beats, registers=None, counters=None, lanes=LANES):
    registers = registers or Registers()
    counters = counters or Counters()
    results = []
    open_jet = None

    def close(jet):
        results.append(evaluate_jet(jet, registers, lanes))
        counters.count_result()
        if jet.error:
            counters.count_malformed()

    for beat in beats:
        if is_header(beat):
            counters.count_jet()
            if open_jet is not None:
                open_jet.error = True
                close(open_jet)
            count, rho, tag = parse_header(beat)
            open_jet = Jet(tag, rho, count, error=count > MAX_COUNT)
            if count == 0:
                close(open_jet)
                open_jet = None
            continue

        if open_jet is None:
            counters.count_stray()
            continue
        open_jet.constituents.append(parse_constituent(beat))
        if len(open_jet.constituents) == open_jet.expected():
            close(open_jet)
            open_jet = None

    return StreamOutcome(results, counters, open_jet)


# ----------------------------------------------------------------------------
# Memory files
# ----------------------------------------------------------------------------
def read_memory_file(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.extend(int(token, 16) for token in text.split())
    if not words or words[0] != len(words) - 1:
        raise ValueError(f"{path}: count word does not match the words that follow")
    return words[1:]


def format_memory_file(name, description, words, notes=()):
    rule = "// " + "=" * 76
    lines = [rule, f"// {name}  {description}", rule]
    lines += [f"// {note}" for note in notes]
    lines.append(f"{len(words):08x}")
    lines += [f"{word & WORD_MASK:08x}" for word in words]
    return "\n".join(lines) + "\n"


def read_config_file(path):
    writes = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            address, data = text.split()
            if len(address) != 2 or len(data) != 8:
                raise ValueError(f"{path}: expected AA DDDDDDDD, got {text!r}")
            writes.append((int(address, 16), int(data, 16)))
    return writes


def format_config_file(name, description, writes):
    rule = "// " + "=" * 76
    lines = [rule, f"// {name}  {description}", rule]
    lines += [f"{address & 0xFF:02x} {data & WORD_MASK:08x}" for address, data in writes]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def parse_constituent_text(text):
    pt, eta, phi = (int(part, 0) for part in text.split(","))
    return Constituent(pt, eta, phi)


def describe_result(result):
    fields = unpack_result(result.word)
    return (f"{result.word:08x}  tag {fields['tag']:3d}  n {len(result.jet.constituents):2d}"
            f"  pt {result.pt_total:5d}  bin {result.pt_bin}  d2 {result.d2:4d}"
            f"  pass {fields['d2_pass']}  c2 {result.c2:4d}  pass {fields['c2_pass']}"
            f"  empty {fields['empty']}  error {fields['error']}")


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.ecf_model",
                                     description="Reference model of ecf_tile.")
    parser.add_argument("--revision", choices=(BASE, PILEUP), default=BASE)
    parser.add_argument("--bin-edges", type=int, nargs=3, default=BIN_EDGES_RESET)
    parser.add_argument("--thresholds", type=int, nargs=4, default=D2_THRESHOLDS_RESET)
    parser.add_argument("--c2-thresholds", type=int, nargs=4, default=C2_THRESHOLDS_RESET)
    parser.add_argument("--dr2-cut", type=int, default=DR2_CUT_RESET)
    parser.add_argument("--areas", type=int, nargs=AREA_ENTRIES, default=AREAS_RESET)
    parser.add_argument("--config", help="register writes (AA DDDDDDDD) applied after the options")
    parser.add_argument("--lanes", type=int, choices=LANES_RANGE, default=LANES)
    parser.add_argument("--pass-on-error", action="store_true",
                        help="let jets with error set pass, as releases 1.0 and 1.1 do")
    parser.add_argument("--control", action="store_true",
                        help="add CONTROL at 0x05, as release 1.4 does")
    parser.add_argument("--tag-enable", type=int, choices=(0, 1), default=TAG_ENABLE_RESET,
                        help="TAG_ENABLE with --control")
    commands = parser.add_subparsers(dest="command", required=True)

    stream_command = commands.add_parser("stream", help="run a memory file of beats")
    stream_command.add_argument("path")
    stream_command.add_argument("--words", action="store_true", help="print bare result words")

    jet_command = commands.add_parser("jet", help="evaluate one jet given as PT,ETA,PHI")
    jet_command.add_argument("constituents", nargs="*", type=parse_constituent_text)
    jet_command.add_argument("--tag", type=lambda text: int(text, 0), default=0)
    jet_command.add_argument("--rho", type=lambda text: int(text, 0), default=0)

    options = parser.parse_args(arguments)
    registers = Registers(tuple(options.bin_edges), tuple(options.thresholds),
                          tuple(options.c2_thresholds), options.dr2_cut, tuple(options.areas),
                          options.revision, options.pass_on_error,
                          options.control, options.tag_enable)
    if options.config:
        apply_writes(registers, read_config_file(options.config))

    # Single jet
    if options.command == "jet":
        jet = Jet(options.tag, options.rho & 0xFF, len(options.constituents), list(options.constituents))
        if jet.count > MAX_COUNT:
            parser.error("at most 16 constituents")
        result = evaluate_jet(jet, registers, options.lanes)
        partials = e3_lane_partials(result.constituents, options.lanes, registers.cut())
        print(f"pt'       {' '.join(str(constituent.pt) for constituent in result.constituents)}")
        print(f"E2        {result.e2}")
        print(f"E3        {result.e3}  lanes {' '.join(str(part) for part in partials)}")
        print(f"PT        {result.pt_total}  scale {pt_scale(result.pt_total)}")
        print(f"L         E3 {log2_table(result.e3)}  PT {log2_table(result.pt_total)}"
              f"  E2 {log2_table(result.e2)}  Ld {result.log_value}  Lc {result.c2_log_value}")
        print(f"result    {describe_result(result)}")
        return 0

    # Stream file
    outcome = run_stream(read_memory_file(options.path), registers, lanes=options.lanes)
    if options.words:
        print("\n".join(f"{word:08x}" for word in outcome.words()))
        return 0
    for result in outcome.results:
        print(describe_result(result))
    counters = outcome.counters
    print(f"JET_COUNT     {counters.jet_count:08x}")
    print(f"RESULT_COUNT  {counters.result_count:08x}")
    print(f"ERROR_COUNT   {counters.error_count():08x}")
    if outcome.open_jet is not None:
        print(f"open jet      tag {outcome.open_jet.tag}, "
              f"{len(outcome.open_jet.constituents)} of {outcome.open_jet.expected()} constituents")
    return 0


if __name__ == "__main__":
    sys.exit(main())
