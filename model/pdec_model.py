#!/usr/bin/env python3
import argparse
import sys

import numpy as np

# interleaving pattern, 3GPP TS 38.212 (NR, Multiplexing and channel coding),
# section 5.3.1.1, table 5.3.1.1-1, K_IL,max = 164
PI_MAX = [
    0, 2, 4, 7, 9, 14, 19, 20, 24, 25, 26, 28, 31, 34, 42, 45,
    49, 50, 51, 53, 54, 56, 58, 59, 61, 62, 65, 66, 67, 69, 70, 71,
    72, 76, 77, 81, 82, 83, 87, 88, 89, 91, 93, 95, 98, 101, 104, 106,
    108, 110, 111, 113, 115, 118, 119, 120, 122, 123, 126, 127, 129, 132, 134, 138,
    139, 140, 1, 3, 5, 8, 10, 15, 21, 27, 29, 32, 35, 43, 46, 52,
    55, 57, 60, 63, 68, 73, 78, 84, 90, 92, 94, 96, 99, 102, 105, 107,
    109, 112, 114, 116, 121, 124, 128, 130, 133, 135, 141, 6, 11, 16, 22, 30,
    33, 36, 44, 47, 64, 74, 79, 85, 97, 100, 103, 117, 125, 131, 136, 142,
    12, 17, 23, 37, 48, 75, 80, 86, 137, 143, 13, 18, 38, 144, 39, 145,
    40, 146, 41, 147, 148, 149, 150, 151, 152, 153, 154, 155, 156, 157, 158, 159,
    160, 161, 162, 163,
]

K_IL_MAX = 164
CRC_LEN = 24
PAYLOAD_LIMIT = K_IL_MAX - CRC_LEN

# CRC24C of section 5.1, D^24 term included
CRC_POLY = 0x1B2B117

PATHS = 8
ENTRIES = 8
CH_MIN = -32
CH_MAX = 31
LLR_MAX = 127
PM_MAX = 4095
K_MIN = 36
K_MAX = 164
BEATS_MAX = 64
LLRS_PER_BEAT = 8

N_CODES = {128: 0, 256: 1, 512: 2}
N_CODE_NONE = 3

# S_i, the coefficient of D^(23 - i), is held in integer bit 23 - i


def syndrome_bit(index):
    return 1 << (CRC_LEN - 1 - index)


def rnti_bit(rnti, crc_index):
    return (rnti >> (15 - (crc_index - 8))) & 1


def crc_columns(count):
    columns = []
    remainder = CRC_POLY ^ (1 << CRC_LEN)
    for _ in range(count):
        columns.append(remainder)
        remainder <<= 1
        if remainder >> CRC_LEN:
            remainder ^= CRC_POLY
    return columns


def start_value(payload_size):
    value = 0
    for power in range(CRC_LEN):
        value ^= COLUMNS[payload_size + power]
    return value


def build_tables():
    global COLUMNS, WALK_COLUMNS, WALK_CRC
    COLUMNS = crc_columns(K_IL_MAX + CRC_LEN)

    # column, CRC index and payload offset of every table entry, independent of K
    WALK_COLUMNS = []
    WALK_CRC = []
    for entry in PI_MAX:
        if entry < PAYLOAD_LIMIT:
            WALK_COLUMNS.append(COLUMNS[PAYLOAD_LIMIT - 1 - entry])
            WALK_CRC.append(-1)
        else:
            WALK_COLUMNS.append(syndrome_bit(entry - PAYLOAD_LIMIT))
            WALK_CRC.append(entry - PAYLOAD_LIMIT)


build_tables()


# column, CRC index and payload index of each information bit
def info_walk(k_total):
    first = K_IL_MAX - k_total
    walk = []
    for t, entry in enumerate(PI_MAX):
        if entry < first:
            continue
        payload_index = entry - first if entry < PAYLOAD_LIMIT else -1
        walk.append((WALK_COLUMNS[t], WALK_CRC[t], payload_index))
    return walk


# Pi(k), with c'_k = c_Pi(k)
def interleave_positions(k_total):
    first = K_IL_MAX - k_total
    return [entry - first for entry in PI_MAX if entry >= first]


class Config:
    def __init__(self):
        self.rnti = [0] * ENTRIES
        self.enabled = [0] * ENTRIES
        self.early_term = 0

    def copy(self):
        other = Config()
        other.rnti = list(self.rnti)
        other.enabled = list(self.enabled)
        other.early_term = self.early_term
        return other

    def enabled_mask(self):
        mask = 0
        for entry in range(ENTRIES):
            if self.enabled[entry]:
                mask |= 1 << entry
        return mask

    def write(self, address, llr_field):
        if address < ENTRIES:
            self.rnti[address] = (llr_field >> 4) & 0xFFFF
            self.enabled[address] = (llr_field >> 20) & 1
        elif address == 8:
            self.early_term = (llr_field >> 4) & 1

    def describe(self):
        entries = " ".join(
            f"{entry}:{self.rnti[entry]:04x}" for entry in range(ENTRIES) if self.enabled[entry])
        return f"entries [{entries}] et {self.early_term}"


# f and g

def f_op(a, b):
    magnitude = np.minimum(np.abs(a), np.abs(b))
    return np.where((a < 0) != (b < 0), -magnitude, magnitude)


def g_op(a, b, s):
    return np.clip(np.where(s != 0, b - a, b + a), -LLR_MAX, LLR_MAX)


def trailing_zeros(value):
    return (value & -value).bit_length() - 1


class Decoded:
    pass


# llr holds the N channel LLRs, already sign-extended
def decode(llr, frozen, config, tracer=None):
    size = len(llr)
    order = size.bit_length() - 1
    channel = np.asarray(llr, dtype=np.int32)
    frozen = [int(flag) for flag in frozen]
    k_total = frozen.count(0)
    payload_size = k_total - CRC_LEN
    walk = info_walk(k_total)

    levels = [np.zeros((PATHS, 1 << level), dtype=np.int32) for level in range(order)]
    psums = np.zeros((PATHS, size), dtype=np.uint8)
    decisions = np.zeros((PATHS, k_total), dtype=np.uint8)
    metrics = np.array([0] + [PM_MAX] * (PATHS - 1), dtype=np.int32)
    syndromes = np.full(PATHS, start_value(payload_size), dtype=np.int64)
    masks = np.full(PATHS, config.enabled_mask(), dtype=np.int64)
    failed = np.zeros(PATHS, dtype=bool)
    candidate_index = np.arange(2 * PATHS)

    # entries whose RNTI has a 1 (or a 0) at each syndrome bit
    rnti_ones = {}
    rnti_zeros = {}
    for bit in range(8, CRC_LEN):
        ones = 0
        zeros = 0
        for entry in range(ENTRIES):
            if not config.enabled[entry]:
                continue
            if rnti_bit(config.rnti[entry], bit):
                ones |= 1 << entry
            else:
                zeros |= 1 << entry
        rnti_ones[bit] = ones
        rnti_zeros[bit] = zeros

    if tracer:
        tracer.start(size, k_total, frozen, config, syndromes)

    early_term = False
    info_count = 0
    for leaf in range(size):
        level = order if leaf == 0 else trailing_zeros(leaf)

        # right child by g
        if leaf > 0:
            parent = channel if level == order - 1 else levels[level + 1]
            half = 1 << level
            levels[level][:] = g_op(parent[..., :half], parent[..., half:],
                                    psums[:, leaf - half:leaf])
            if tracer:
                tracer.level(leaf, level, "g", levels[level])

        # left children by f
        for child in range(level - 1, -1, -1):
            parent = channel if child == order - 1 else levels[child + 1]
            half = 1 << child
            levels[child][:] = f_op(parent[..., :half], parent[..., half:])
            if tracer:
                tracer.level(leaf, child, "f", levels[child])

        leaf_llr = levels[0][:, 0].copy()
        if frozen[leaf]:
            metrics = np.minimum(metrics + np.where(leaf_llr < 0, -leaf_llr, 0), PM_MAX)
            psums[:, leaf] = 0
            if tracer:
                tracer.frozen_leaf(leaf, leaf_llr, metrics)
        else:
            penalty = np.abs(leaf_llr)
            hard = leaf_llr < 0
            candidates = np.empty(2 * PATHS, dtype=np.int32)
            candidates[0::2] = metrics + np.where(hard, penalty, 0)
            candidates[1::2] = metrics + np.where(hard, 0, penalty)
            candidates = np.minimum(candidates, PM_MAX)
            ranked = np.argsort(candidates * 16 + candidate_index, kind="stable")[:PATHS]
            parents = ranked >> 1
            bits = (ranked & 1).astype(np.uint8)

            # survivors take the whole history of their parents
            for child in range(order):
                levels[child] = levels[child][parents]
            psums = psums[parents]
            decisions = decisions[parents]
            syndromes = syndromes[parents]
            masks = masks[parents]
            failed = failed[parents]
            metrics = candidates[ranked]

            psums[:, leaf] = bits
            decisions[:, info_count] = bits

            # syndrome, entry masks and failure flags
            column, crc_index, _ = walk[info_count]
            syndromes = syndromes ^ np.where(bits != 0, column, 0)
            if crc_index >= 0:
                syndrome_set = (syndromes & syndrome_bit(crc_index)) != 0
                if crc_index < 8:
                    failed = failed | syndrome_set
                else:
                    masks = masks & np.where(syndrome_set, rnti_ones[crc_index],
                                             rnti_zeros[crc_index])

                    # an empty mask fails the path even when it was empty from the start
                    failed = failed | (masks == 0)
            if tracer:
                tracer.info_leaf(leaf, info_count, leaf_llr, metrics, parents, bits,
                                 syndromes, failed, masks, crc_index)
            info_count += 1

            if config.early_term and failed.all():
                early_term = True
                break

        # combine partial sums of every node that ends here
        if leaf + 1 < size:
            for node_level in range(1, trailing_zeros(leaf + 1) + 1):
                start = leaf + 1 - (1 << node_level)
                half = 1 << (node_level - 1)
                psums[:, start:start + half] ^= psums[:, start + half:start + 2 * half]

    result = Decoded()
    result.size = size
    result.k_total = k_total
    result.payload_size = payload_size
    result.early_term = early_term
    result.info_decided = info_count
    result.metrics = metrics
    result.failed = failed
    result.masks = masks
    result.syndromes = syndromes
    result.decisions = decisions
    result.crc_ok = False
    result.entry = 0
    # a candidate that fails the CRC reports the least metric of the eight paths where decoding ended,
    # after the last bit or at the decision that stopped it early (release 1.1)
    result.metric = int(metrics.min())
    result.payload = []
    result.path = -1

    if not early_term:
        passing = [path for path in range(PATHS) if not failed[path] and masks[path] != 0]
        if passing:
            chosen = min(passing, key=lambda path: (int(metrics[path]), path))
            mask = int(masks[chosen])
            result.path = chosen
            result.crc_ok = True
            result.entry = trailing_zeros(mask)
            result.metric = int(metrics[chosen])
            payload = [0] * payload_size
            for info_index, position in enumerate(interleave_positions(k_total)):
                if position < payload_size:
                    payload[position] = int(decisions[chosen, info_index])
            result.payload = payload

    if tracer:
        tracer.finish(result)
    return result


# result words

def status_word(tag, n_code, k_field, crc_ok, entry, early_term, malformed, words, metric):
    return (tag & 0xFF) \
        | (n_code << 8) \
        | (k_field << 10) \
        | (int(crc_ok) << 18) \
        | (entry << 19) \
        | (int(early_term) << 22) \
        | (int(malformed) << 23) \
        | (words << 24) \
        | (metric << 26)


def result_words(tag, result):
    if not result.crc_ok:
        return [status_word(tag, N_CODES[result.size], result.k_total, 0, 0,
                            result.early_term, 0, 0, result.metric)]
    count = (result.payload_size + 63) // 64
    payload_words = [0] * count
    for index, bit in enumerate(result.payload):
        payload_words[index // 64] |= bit << (index % 64)
    word = status_word(tag, N_CODES[result.size], result.k_total, 1, result.entry, 0, 0,
                       count, result.metric)
    return [word] + payload_words


def malformed_words(tag):
    return [status_word(tag, N_CODE_NONE, 0, 0, 0, 0, 1, 0, 0)]


# ingress beats and the vector files

class Beat:
    __slots__ = ("llr", "frozen", "tag", "cfg", "last", "reset", "idle")

    def __init__(self, llr=0, frozen=0, tag=0, cfg=0, last=0, reset=0, idle=0):
        self.llr = llr
        self.frozen = frozen
        self.tag = tag
        self.cfg = cfg
        self.last = last
        self.reset = reset
        self.idle = idle

    def encode(self):
        return self.llr \
            | (self.frozen << 48) \
            | (self.tag << 56) \
            | (self.cfg << 64) \
            | (self.last << 65) \
            | (self.reset << 66) \
            | (self.idle << 72)

    @staticmethod
    def decode(value):
        if (value >> 67) & 0x1F or value >> 88:
            raise ValueError(f"beat {value:022x} has bits set in a zero field")
        return Beat(llr=value & ((1 << 48) - 1),
                    frozen=(value >> 48) & 0xFF,
                    tag=(value >> 56) & 0xFF,
                    cfg=(value >> 64) & 1,
                    last=(value >> 65) & 1,
                    reset=(value >> 66) & 1,
                    idle=(value >> 72) & 0xFFFF)


def pack_llrs(values):
    word = 0
    for index, value in enumerate(values):
        if not CH_MIN <= value <= CH_MAX:
            raise ValueError(f"channel LLR {value} out of range")
        word |= (value & 0x3F) << (6 * index)
    return word


def unpack_llrs(word):
    values = []
    for index in range(LLRS_PER_BEAT):
        field = (word >> (6 * index)) & 0x3F
        values.append(field - 64 if field & 0x20 else field)
    return values


def read_hex(path, width):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if len(text) != width:
                raise ValueError(f"{path}:{number}: expected {width} hex digits")
            values.append(int(text, 16))
    return values


def read_beats(path):
    return [Beat.decode(value) for value in read_hex(path, 22)]


def write_hex(path, header, values, width):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for value in values:
            handle.write(f"{value:0{width}x}\n")


# packet framing, configuration and reset

class Packet:
    pass


def candidate_fields(beats):
    llr = []
    frozen = []
    for beat in beats:
        llr.extend(unpack_llrs(beat.llr))
        frozen.extend((beat.frozen >> index) & 1 for index in range(LLRS_PER_BEAT))
    return llr, frozen


def malformed_reason(beats):
    first = beats[0]
    for beat in beats[1:]:
        if beat.cfg != first.cfg:
            return "in_cfg changes"
        if beat.tag != first.tag:
            return "in_tag changes"
    if len(beats) * LLRS_PER_BEAT not in N_CODES:
        return f"{len(beats)} beats"
    _, frozen = candidate_fields(beats)
    k_total = frozen.count(0)
    if not K_MIN <= k_total <= K_MAX:
        return f"K = {k_total}"
    return None


def run_stream(beats, tracer_for=None):
    packets = []
    config = Config()
    current = []
    for beat in beats:
        if beat.reset:
            current = []
            config = Config()
            for packet in packets:
                packet.may_drop = True
        current.append(beat)
        if not beat.last:
            continue
        first = current[0]
        if first.cfg:
            wellformed = len(current) <= BEATS_MAX and all(item.cfg for item in current)
            if wellformed:
                config = config.copy()
                for item in current:
                    config.write(item.llr & 0xF, item.llr)
        else:
            packet = Packet()
            packet.index = len(packets)
            packet.tag = first.tag
            packet.beats = len(current)
            packet.config = config
            packet.may_drop = False
            packet.malformed = malformed_reason(current)
            packet.result = None
            if packet.malformed:
                packet.words = malformed_words(first.tag)
            else:
                llr, frozen = candidate_fields(current)
                tracer = tracer_for(packet) if tracer_for else None
                packet.result = decode(llr, frozen, config, tracer)
                packet.words = result_words(first.tag, packet.result)
            packets.append(packet)
        current = []
    return packets


def expected_lines(packets):
    lines = []
    for packet in packets:
        for index, word in enumerate(packet.words):
            last = int(index == len(packet.words) - 1)
            lines.append(word | (last << 64) | (int(packet.may_drop) << 65))
    return lines


# trace output for RTL debugging

def format_values(values):
    return " ".join(f"{int(value):4d}" for value in values)


class Tracer:
    def __init__(self, out, levels):
        self.out = out
        self.show_levels = levels

    def start(self, size, k_total, frozen, config, syndromes):
        self.out.write(f"N {size} K {k_total} A {k_total - CRC_LEN} {config.describe()} "
                       f"start syndrome {int(syndromes[0]):06x}\n")

    def level(self, leaf, level, kind, values):
        if not self.show_levels:
            return
        width = min(values.shape[1], LLRS_PER_BEAT)
        for word in range(values.shape[1] // width):
            for path in range(PATHS):
                chunk = values[path, word * width:(word + 1) * width]
                self.out.write(f"  level {level} {kind} word {word} path {path}: "
                               f"{format_values(chunk)}\n")

    def frozen_leaf(self, leaf, llrs, metrics):
        self.out.write(f"leaf {leaf} frozen llr {format_values(llrs)}\n")
        self.out.write(f"  pm {format_values(metrics)}\n")

    def info_leaf(self, leaf, info_index, llrs, metrics, parents, bits, syndromes, failed,
                  masks, crc_index):
        kind = f"crc p{crc_index}" if crc_index >= 0 else "payload"
        self.out.write(f"leaf {leaf} info k {info_index} ({kind}) llr {format_values(llrs)}\n")
        self.out.write(f"  pm {format_values(metrics)}\n")
        selection = " ".join(f"{int(parent)}/{int(bit)}" for parent, bit in zip(parents, bits))
        self.out.write(f"  parent/u {selection}\n")
        syndrome_text = " ".join(f"{int(value):06x}" for value in syndromes)
        self.out.write(f"  syndrome {syndrome_text}\n")
        fail_text = " ".join(str(int(value)) for value in failed)
        mask_text = " ".join(f"{int(value):02x}" for value in masks)
        self.out.write(f"  fail {fail_text}  mask {mask_text}\n")

    def finish(self, result):
        if result.early_term:
            self.out.write(f"early termination, least metric {result.metric}\n")
        elif result.crc_ok:
            self.out.write(f"chosen path {result.path} entry {result.entry} "
                           f"metric {result.metric}\n")
        else:
            self.out.write(f"no passing path, least metric {result.metric}\n")


def command_trace(arguments):
    beats = read_beats(arguments.file)

    def tracer_for(packet):
        if packet.index == arguments.candidate:
            sys.stdout.write(f"candidate {packet.index} tag {packet.tag:02x}\n")
            return Tracer(sys.stdout, arguments.levels)
        return None

    packets = run_stream(beats, tracer_for)
    if arguments.candidate >= len(packets):
        sys.stderr.write(f"{arguments.file} has {len(packets)} candidates\n")
        return 1
    packet = packets[arguments.candidate]
    if packet.malformed:
        sys.stdout.write(f"candidate {packet.index} tag {packet.tag:02x} malformed: "
                         f"{packet.malformed}\n")
    for word in packet.words:
        sys.stdout.write(f"result {word:016x}\n")
    return 0


def command_expect(arguments):
    packets = run_stream(read_beats(arguments.file))
    for line in expected_lines(packets):
        sys.stdout.write(f"{line:017x}\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description="kallichore-pdec reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="trace one candidate of a vector file")
    trace.add_argument("file")
    trace.add_argument("--candidate", type=int, default=0,
                       help="candidate packet number in stream order, from 0")
    trace.add_argument("--levels", action="store_true", help="print every f/g output word")
    expect = commands.add_parser("expect", help="print the expected result lines of a vector file")
    expect.add_argument("file")
    arguments = parser.parse_args()
    if arguments.command == "trace":
        return command_trace(arguments)
    return command_expect(arguments)


if __name__ == "__main__":
    sys.exit(main())
