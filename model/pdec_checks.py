#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile
import traceback

import numpy as np

import pdec_code
import pdec_model

SEED = 20240611

# the first and last entries as 3GPP TS 38.212 table 5.3.1.1-1 prints them
TABLE_HEAD = [0, 2, 4, 7, 9, 14, 19, 20, 24, 25, 26, 28, 31, 34, 42, 45]
TABLE_TAIL = [160, 161, 162, 163]

# CRC24C once more, for a shift-register CRC that shares nothing with the model
CRC_TAPS = 0
for _power in (23, 21, 20, 17, 15, 13, 12, 8, 4, 2, 1, 0):
    CRC_TAPS |= 1 << _power


def shift_crc(bits):
    register = 0
    for bit in bits:
        feedback = ((register >> 23) & 1) ^ bit
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= CRC_TAPS
    return register


class CheckFailure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckFailure(message)


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# interleaving table

def check_table(rng):
    table = pdec_model.PI_MAX
    require(len(table) == 164, f"table has {len(table)} entries")
    require(sorted(table) == list(range(164)), "table is not a permutation of 0 to 163")
    require(table[:16] == TABLE_HEAD, "table does not begin as the standard prints it")
    require(table[-4:] == TABLE_TAIL, "table does not end as the standard prints it")
    return "164 entries, a permutation of 0 to 163"


# incremental syndrome against a direct CRC

def incremental_syndrome(k_total, interleaved):
    syndrome = pdec_model.start_value(k_total - pdec_model.CRC_LEN)
    for bit, (column, _, _) in zip(interleaved, pdec_model.info_walk(k_total)):
        if bit:
            syndrome ^= column
    return syndrome


def check_syndrome(rng):
    words = 0
    for _ in range(3000):
        k_total = int(rng.integers(pdec_model.K_MIN, pdec_model.K_MAX + 1))
        payload_size = k_total - pdec_model.CRC_LEN
        c_bits = [int(bit) for bit in rng.integers(0, 2, k_total)]
        positions = pdec_model.interleave_positions(k_total)
        interleaved = [c_bits[position] for position in positions]
        received = 0
        for bit in c_bits[payload_size:]:
            received = (received << 1) | bit
        direct = shift_crc([1] * pdec_model.CRC_LEN + c_bits[:payload_size]) ^ received
        incremental = incremental_syndrome(k_total, interleaved)
        require(incremental == direct,
                f"K {k_total}: incremental {incremental:06x}, direct {direct:06x}")

        # a valid codeword leaves the RNTI in S_8 to S_23
        rnti = int(rng.integers(0, 1 << 16))
        valid = pdec_code.attach_crc(c_bits[:payload_size], rnti)
        interleaved = [valid[position] for position in positions]
        syndrome = incremental_syndrome(k_total, interleaved)
        require(syndrome == rnti, f"K {k_total}: valid word leaves {syndrome:06x}, RNTI {rnti:04x}")
        words += 2
    return f"{words} random words"


# every CRC bit comes after the payload bits it depends on

def check_dependency(rng):
    for k_total in range(pdec_model.K_MIN, pdec_model.K_MAX + 1):
        payload_size = k_total - pdec_model.CRC_LEN
        base = shift_crc([1] * pdec_model.CRC_LEN + [0] * payload_size)
        depends = [[] for _ in range(pdec_model.CRC_LEN)]
        for index in range(payload_size):
            unit = [0] * payload_size
            unit[index] = 1
            change = shift_crc([1] * pdec_model.CRC_LEN + unit) ^ base
            for crc_index in range(pdec_model.CRC_LEN):
                if change >> (23 - crc_index) & 1:
                    depends[crc_index].append(index)
        placed = set()
        for position in pdec_model.interleave_positions(k_total):
            if position >= payload_size:
                crc_index = position - payload_size
                missing = [index for index in depends[crc_index] if index not in placed]
                require(not missing, f"K {k_total}: CRC bit p_{crc_index} comes before "
                                     f"payload bits {missing[:6]}")
            placed.add(position)
    return "K 36 to 164"


# encoder and noiseless round trip

def round_trip_config(rng):
    config = pdec_model.Config()
    rntis = rng.choice(1 << 16, size=pdec_model.ENTRIES, replace=False)
    for entry in range(pdec_model.ENTRIES):
        config.rnti[entry] = int(rntis[entry])
        config.enabled[entry] = 1
    return config


def check_round_trip(rng):
    config = round_trip_config(rng)
    decoded = 0
    for size in (128, 256, 512):
        for k_total in range(pdec_model.K_MIN, min(pdec_model.K_MAX, size) + 1):
            payload_size = k_total - pdec_model.CRC_LEN
            entry = k_total % pdec_model.ENTRIES
            config.early_term = k_total & 1
            frozen = pdec_code.pw_frozen(size, k_total)
            payload = [int(bit) for bit in rng.integers(0, 2, payload_size)]
            x_bits = pdec_code.encode(payload, config.rnti[entry], frozen)
            result = pdec_model.decode(pdec_code.noiseless_llrs(x_bits), frozen, config)
            words = pdec_model.result_words(0x5A, result)
            label = f"N {size} K {k_total}"
            status = words[0]
            require(field(status, 18, 1) == 1, f"{label}: crc_ok 0")
            require(field(status, 19, 3) == entry, f"{label}: entry {field(status, 19, 3)}")
            require(field(status, 0, 8) == 0x5A, f"{label}: tag")
            require(field(status, 8, 2) == {128: 0, 256: 1, 512: 2}[size], f"{label}: n")
            require(field(status, 10, 8) == k_total, f"{label}: k")
            require(field(status, 22, 2) == 0, f"{label}: early_term or malformed")
            require(field(status, 24, 2) == (payload_size + 63) // 64, f"{label}: words")
            require(field(status, 26, 12) == 0, f"{label}: metric {field(status, 26, 12)}")
            require(field(status, 38, 26) == 0, f"{label}: upper bits")
            require(len(words) == 1 + (payload_size + 63) // 64, f"{label}: packet length")
            received = [field(words[1 + index // 64], index % 64, 1) for index in range(payload_size)]
            require(received == payload, f"{label}: payload differs")
            require(all(field(words[-1], bit, 1) == 0 for bit in range(payload_size % 64, 64))
                    or payload_size % 64 == 0, f"{label}: bits above A - 1")
            decoded += 1
    return f"{decoded} codewords"


# independent list decoder

def check_f(a, b):
    sign = np.where((a < 0) ^ (b < 0), -1, 1)
    return sign * np.minimum(np.abs(a), np.abs(b))


def check_g(a, b, s):
    return np.clip(b + (1 - 2 * s.astype(np.int64)) * a, -127, 127)


GENERATORS = {}


def generator_matrix(size):
    if size not in GENERATORS:
        matrix = np.ones((1, 1), dtype=np.int64)
        while matrix.shape[0] < size:
            matrix = np.kron(np.array([[1, 0], [1, 1]], dtype=np.int64), matrix)
        GENERATORS[size] = matrix
    return GENERATORS[size]


def leaf_llr(llrs, u_bits, index):
    if len(llrs) == 1:
        return int(llrs[0])
    half = len(llrs) // 2
    if index < half:
        return leaf_llr(check_f(llrs[:half], llrs[half:]), u_bits, index)
    left = np.array(u_bits[:half], dtype=np.int64)
    sums = left @ generator_matrix(half) % 2
    return leaf_llr(check_g(llrs[:half], llrs[half:], sums), u_bits[half:], index - half)


class DirectPath:
    def __init__(self, metric, mask):
        self.u_bits = []
        self.info = []
        self.metric = metric
        self.mask = mask
        self.failed = False


# list decoder that recomputes every leaf LLR from the channel LLRs and every CRC bit
# from the decisions, sharing no state with the model
def direct_decode(llr, frozen, config):
    size = len(llr)
    channel = np.array(llr, dtype=np.int64)
    k_total = frozen.count(0)
    payload_size = k_total - 24
    positions = pdec_model.interleave_positions(k_total)
    enabled = [entry for entry in range(8) if config.enabled[entry]]
    start_mask = sum(1 << entry for entry in enabled)
    paths = [DirectPath(0 if path == 0 else 4095, start_mask) for path in range(8)]
    early_term = False
    for index in range(size):
        cache = {}
        llrs = []
        for path in paths:
            key = bytes(path.u_bits)
            if key not in cache:
                cache[key] = leaf_llr(channel, path.u_bits, index)
            llrs.append(cache[key])
        if frozen[index]:
            for path, value in zip(paths, llrs):
                if value < 0:
                    path.metric = min(4095, path.metric - value)
                path.u_bits.append(0)
            continue
        candidates = []
        for number, (path, value) in enumerate(zip(paths, llrs)):
            hard = 1 if value < 0 else 0
            for bit in (0, 1):
                metric = path.metric + (abs(value) if bit != hard else 0)
                candidates.append((min(metric, 4095), 2 * number + bit))
        survivors = sorted(candidates)[:8]
        new_paths = []
        for metric, number in survivors:
            parent = paths[number // 2]
            child = DirectPath(metric, parent.mask)
            child.failed = parent.failed
            child.u_bits = parent.u_bits + [number % 2]
            child.info = parent.info + [number % 2]
            new_paths.append(child)
        paths = new_paths

        info_index = len(paths[0].info) - 1
        position = positions[info_index]
        if position >= payload_size:
            crc_index = position - payload_size
            for path in paths:
                c_bits = [0] * k_total
                for placed, bit in zip(positions, path.info):
                    c_bits[placed] = bit
                parity = shift_crc([1] * 24 + c_bits[:payload_size])
                syndrome = (parity >> (23 - crc_index) & 1) ^ c_bits[position]
                if crc_index < 8:
                    path.failed = path.failed or syndrome == 1
                else:
                    for entry in enabled:
                        if (config.rnti[entry] >> (15 - (crc_index - 8)) & 1) != syndrome:
                            path.mask &= ~(1 << entry)
                    path.failed = path.failed or path.mask == 0
        if config.early_term and all(path.failed for path in paths):
            early_term = True
            break
    return paths, early_term


def direct_words(tag, size, k_total, paths, early_term):
    payload_size = k_total - 24
    n_field = {128: 0, 256: 1, 512: 2}[size]
    status = tag | n_field << 8 | k_total << 10
    passing = [number for number, path in enumerate(paths) if not path.failed and path.mask]
    if early_term or not passing:
        least = min(path.metric for path in paths)
        return [status | int(early_term) << 22 | least << 26]
    chosen = min(passing, key=lambda number: (paths[number].metric, number))
    path = paths[chosen]
    entry = (path.mask & -path.mask).bit_length() - 1
    count = (payload_size + 63) // 64
    status |= 1 << 18 | entry << 19 | count << 24 | path.metric << 26
    words = [status] + [0] * count
    for placed, bit in zip(pdec_model.interleave_positions(k_total), path.info):
        if placed < payload_size:
            words[1 + placed // 64] |= bit << (placed % 64)
    return words


def cross_cases(rng):
    config = pdec_model.Config()
    for entry, rnti in ((0, 0x4A21), (2, 0x0F0F), (5, 0xC3D1)):
        config.rnti[entry] = rnti
        config.enabled[entry] = 1
    config.enabled[5] = 0
    cases = []
    for number in range(36):
        size = 256 if number % 6 == 5 else 128
        k_total = int(rng.choice([36, 44, 56, 72, 90, 108]))
        kind = number % 4
        rnti = [0x4A21, 0x0F0F, 0xC3D1, 0x4A21][number % 4 if kind != 3 else 0]
        run_config = config.copy()
        run_config.early_term = (number // 4) % 2
        frozen = pdec_code.pw_frozen(size, k_total)
        payload = [int(bit) for bit in rng.integers(0, 2, k_total - 24)]
        x_bits = pdec_code.encode(payload, rnti, frozen)
        if kind == 3:
            llr = pdec_code.noise_llrs(size, rng)
        else:
            snr = float(rng.choice([-1.0, 1.0, 3.0, 8.0]))
            llr = pdec_code.awgn_llrs(x_bits, snr + 10 * np.log10(k_total / size) + 3, rng)
        cases.append((size, k_total, frozen, llr, run_config))
    return cases


def check_cross(rng):
    outcomes = {"crc_ok": 0, "early_term": 0, "other": 0}
    with_metric = {"early_term": 0, "other": 0}
    for number, (size, k_total, frozen, llr, config) in enumerate(cross_cases(rng)):
        model = pdec_model.decode(llr, frozen, config)
        paths, early_term = direct_decode(llr, frozen, config)
        label = f"case {number} N {size} K {k_total}"
        require(model.early_term == early_term, f"{label}: early_term differs")
        for path_number, path in enumerate(paths):
            require(int(model.metrics[path_number]) == path.metric,
                    f"{label}: path {path_number} metric {int(model.metrics[path_number])} "
                    f"against {path.metric}")
            require(bool(model.failed[path_number]) == path.failed,
                    f"{label}: path {path_number} fail flag differs")
            require(int(model.masks[path_number]) == path.mask,
                    f"{label}: path {path_number} mask differs")
            width = len(path.info)
            require(list(model.decisions[path_number, :width]) == path.info,
                    f"{label}: path {path_number} decisions differ")
        expected = direct_words(number, size, k_total, paths, early_term)
        require(pdec_model.result_words(number, model) == expected, f"{label}: result words differ")
        kind = "crc_ok" if model.crc_ok else "early_term" if model.early_term else "other"
        outcomes[kind] += 1
        if kind != "crc_ok" and field(expected[0], 26, 12) != 0:
            with_metric[kind] += 1

    # a failed metric of 0 would pass under the rule of release 1.0 too
    require(with_metric["early_term"] and with_metric["other"],
            "no early-terminated or no other failed candidate with a metric other than 0")
    return (f"36 candidates: {outcomes['crc_ok']} crc_ok, {outcomes['early_term']} early_term "
            f"({with_metric['early_term']} with a metric other than 0), {outcomes['other']} failed "
            f"({with_metric['other']})")


CHECKS = [
    ("table", check_table),
    ("syndrome", check_syndrome),
    ("dependency", check_dependency),
    ("round_trip", check_round_trip),
    ("cross", check_cross),
]


# deliberate faults, to see every check fail once

def fault_table():
    pdec_model.PI_MAX[5] = 15


def fault_order():
    table = pdec_model.PI_MAX
    first = table.index(140)
    table[0], table[first] = table[first], table[0]
    pdec_model.build_tables()


def fault_poly():
    pdec_model.CRC_POLY ^= 1 << 13
    pdec_model.build_tables()


def fault_start():
    original = pdec_model.start_value
    pdec_model.start_value = lambda size: original(size) ^ pdec_model.COLUMNS[size]


def fault_rnti_order():
    pdec_model.rnti_bit = lambda rnti, crc_index: (rnti >> (crc_index - 8)) & 1


def fault_saturation():
    pdec_model.LLR_MAX = 255


# the rule of release 1.0, metric 0 for every candidate that fails the CRC
def fault_failed_metric():
    original = pdec_model.result_words

    def zero_metric(tag, result):
        words = original(tag, result)
        if not result.crc_ok:
            words[0] &= ~(0xFFF << 26)
        return words
    pdec_model.result_words = zero_metric


FAULTS = {
    "table": fault_table,
    "order": fault_order,
    "poly": fault_poly,
    "start": fault_start,
    "rnti_order": fault_rnti_order,
    "saturation": fault_saturation,
    "failed_metric": fault_failed_metric,
}

# the check that each fault must trip, with the script that runs it
FAULT_TARGETS = [
    ("pdec_checks.py", "table", "table", ["--only", "table"]),
    ("pdec_checks.py", "poly", "syndrome", ["--only", "syndrome"]),
    ("pdec_checks.py", "start", "syndrome", ["--only", "syndrome"]),
    ("pdec_checks.py", "order", "dependency", ["--only", "dependency"]),
    ("pdec_checks.py", "rnti_order", "round_trip", ["--only", "round_trip"]),
    ("pdec_checks.py", "saturation", "cross", ["--only", "cross"]),
    ("pdec_checks.py", "failed_metric", "cross", ["--only", "cross"]),
    ("pdec_schedule.py", "count", "counts", ["--checks-only"]),
    ("pdec_schedule.py", "ports", "audit", ["--checks-only"]),
    ("pdec_schedule.py", "wait", "audit", ["--checks-only"]),
    ("gen_vectors.py", "config_length", "expectations", ["--only", "malformed"]),
    ("gen_vectors.py", "tag_check", "expectations", ["--only", "malformed"]),
    ("gen_vectors.py", "failed_metric", "expectations", ["--only", "early_term"]),
]


def prove_faults():
    failures = 0
    folder = os.path.dirname(os.path.abspath(__file__))
    for script, fault, check, options in FAULT_TARGETS:
        with tempfile.TemporaryDirectory() as scratch:
            if script == "gen_vectors.py":
                options = options + ["--out", scratch]
            run = subprocess.run([sys.executable, os.path.join(folder, script), "--fault", fault]
                                 + options, capture_output=True, text=True, timeout=600)
        lines = [line for line in run.stdout.splitlines() if line.startswith(f"FAIL {check}")]
        if run.returncode == 1 and lines and not lines[0].endswith("crashed"):
            print(f"PASS fault {fault} trips {lines[0][5:]}")
        else:
            print(f"FAIL fault {fault} does not trip {check} (exit {run.returncode})")
            failures += 1
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="reference model self-checks")
    parser.add_argument("--only", action="append", choices=[name for name, _ in CHECKS])
    parser.add_argument("--fault", choices=sorted(FAULTS),
                        help="run with a deliberate fault in the model")
    parser.add_argument("--prove-faults", action="store_true",
                        help="show that every check fails on its fault")
    arguments = parser.parse_args()
    if arguments.prove_faults:
        return prove_faults()

    if arguments.fault:
        FAULTS[arguments.fault]()
        print(f"fault {arguments.fault} injected")

    failures = 0
    for name, check in CHECKS:
        if arguments.only and name not in arguments.only:
            continue
        rng = np.random.default_rng([SEED, len(name)])
        try:
            detail = check(rng)
            print(f"PASS {name}: {detail}")
        except CheckFailure as failure:
            print(f"FAIL {name}: {failure}")
            failures += 1
        except Exception:
            print(f"FAIL {name}: crashed")
            traceback.print_exc(file=sys.stdout)
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
