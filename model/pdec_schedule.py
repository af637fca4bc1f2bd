#!/usr/bin/env python3
import argparse
import sys

import pdec_code
from pdec_model import CRC_LEN, K_IL_MAX, PI_MAX, trailing_zeros

CONTEXTS = 4
BANK_WORD = 8
CHUNK = 32
COMBINE_LEVEL = 6
SURV_WORDS = 256
SURV_CONTEXT_WORDS = 192

# write-back offsets from the issue cycle (stage 4 and stage 7)
WRITE_OFFSET = 3
UPDATE_OFFSET = 6

WAIT_INTERNAL = 4
WAIT_INFO = 7

# cin_credit register, mid-spine register and dispatch decision, then the four
# registers of the beat path up to the channel-buffer write
CREDIT_TO_BEAT = 6
TRACEBACK_WALK = K_IL_MAX


class Issue:
    __slots__ = ("bank_read", "psum_read", "bank_write", "psum_write", "surv_write")

    def __init__(self, bank_read=False, psum_read=False, bank_write=None, psum_write=None,
                 surv_write=None):
        self.bank_read = bank_read
        self.psum_read = psum_read
        self.bank_write = bank_write
        self.psum_write = psum_write
        self.surv_write = surv_write


# issues of one node's f or g, of one combine level or of one decision
class Group:
    __slots__ = ("kind", "units", "wait", "psum", "info", "leaf", "level")

    def __init__(self, kind, units, wait=WAIT_INTERNAL, info=-1, level=0):
        self.kind = kind
        self.units = units
        self.wait = wait
        self.psum = any(issue.psum_read for unit in units for issue in unit)
        self.info = info
        self.level = level
        self.leaf = 0


def llr_group(order, level, is_g, lanes, bank_issues):
    words = max(1, (1 << level) // BANK_WORD)

    # g above level 5 takes its partial sums from the memory, one word read with each
    # output word, because the chunk registers hold only 32 bits
    psum = is_g and level >= COMBINE_LEVEL
    if level == order - 1:
        if lanes >= BANK_WORD:
            unit = [Issue(psum_read=psum, bank_write=WRITE_OFFSET)]
        else:
            # with four lanes the two halves of a word issue back to back, and the bank
            # word is written once, because the bank macro has no write mask
            unit = [Issue(psum_read=psum), Issue(bank_write=WRITE_OFFSET)]
        return Group("root", [unit] * words, level=level)
    if level >= 3:
        unit = [Issue(bank_read=True, psum_read=psum), Issue(bank_read=True)]
        unit += [Issue() for _ in range(bank_issues - 2)]
        unit[-1].bank_write = WRITE_OFFSET
        return Group("bank", [unit] * words, level=level)
    if level == 2:
        return Group("leaf2", [[Issue(bank_read=True)]], level=2)
    return Group("leaf1", [[Issue()]], level=1)


def candidate_groups(frozen, lanes, bank_issues=2):
    size = len(frozen)
    order = size.bit_length() - 1
    groups = []
    info_count = 0
    for leaf in range(size):
        level = order if leaf == 0 else trailing_zeros(leaf)
        first_of_leaf = len(groups)
        if leaf > 0:
            for node_level in range(COMBINE_LEVEL, level + 1):
                pairs = 1 << (node_level - COMBINE_LEVEL)
                unit = [Issue(psum_read=True), Issue(psum_read=True, psum_write=WRITE_OFFSET)]
                groups.append(Group("combine", [unit] * pairs, level=node_level))
            if level > 0:
                groups.append(llr_group(order, level, True, lanes, bank_issues))
        for child in range(level - 1, 0, -1):
            groups.append(llr_group(order, child, False, lanes, bank_issues))

        chunk_write = UPDATE_OFFSET if leaf % CHUNK == CHUNK - 1 else None
        if frozen[leaf]:
            decision = Issue(psum_write=chunk_write)
            groups.append(Group("decision", [[decision]]))
        else:
            decision = Issue(psum_write=chunk_write, surv_write=UPDATE_OFFSET)
            groups.append(Group("decision", [[decision]], WAIT_INFO, info_count))
            info_count += 1
        for group in groups[first_of_leaf:]:
            group.leaf = leaf
    return groups


def group_counts(groups):
    counts = {}
    bank_port = 0
    psum_port = 0
    for group in groups:
        for unit in group.units:
            counts[group.kind] = counts.get(group.kind, 0) + len(unit)
            for issue in unit:
                bank_port += int(issue.bank_read) + int(issue.bank_write is not None)
                psum_port += int(issue.psum_read) + int(issue.psum_write is not None)
    return counts, bank_port, psum_port


class Context:
    def __init__(self, number):
        self.number = number
        self.state = "idle"
        self.group = 0
        self.unit = 0
        self.ready = 0
        self.psum_ready = 0
        self.start = 0
        self.first_beat = 0
        self.serial = -1


class Engine:
    def __init__(self, frozen, lanes, contexts, bank_issues=2):
        self.frozen = frozen
        self.k_total = frozen.count(0)
        self.groups = candidate_groups(frozen, lanes, bank_issues)
        self.contexts = [Context(number) for number in range(contexts)]
        self.bank_writes = set()
        self.psum_writes = set()
        self.surv_writes = {}
        self.pending = []
        self.issued = 0
        self.stalls = {}
        self.beat_port_free = 0
        self.traceback_queue = []
        self.traceback_context = None
        self.traceback_steps = []
        self.result_free = 0
        self.completions = []
        self.latencies = []
        self.log = None
        self.events = None
        self.port_rules = True
        self.wait_rules = True
        self.walk = [entry >= K_IL_MAX - self.k_total for entry in PI_MAX][::-1]

    # loading

    def load(self, context, cycle):
        first = max(cycle, self.beat_port_free)
        context.first_beat = first
        context.serial += 1
        last = first + len(self.frozen) // BANK_WORD - 1
        self.beat_port_free = last + 1
        context.state = "loading"
        context.start = last + 1
        context.ready = last + 1

    # issue

    def unit_blocked(self, context, unit, cycle):
        for offset, issue in enumerate(unit):
            at = cycle + offset
            if issue.bank_read and at in self.bank_writes and self.port_rules:
                return "bank"
            # a chunk written at stage 7 must be in the memory before the same context reads it
            if issue.psum_read and at < context.psum_ready:
                return "chunk"
            if issue.psum_read and at in self.psum_writes:
                return "psum"
            if issue.psum_write is not None and at + issue.psum_write in self.psum_writes:
                return "psum"
            if issue.bank_write is not None and at + issue.bank_write in self.bank_writes:
                return "bank"
        return None

    def issue(self, context, issue, cycle, group, place):
        self.issued += 1
        if self.events is not None:
            self.events.append((cycle, context.number, context.serial) + place + (issue,))
        if self.log is not None:
            self.log.write(f"{cycle} context {context.number} {group.kind} leaf {group.leaf} "
                           f"level {group.level}\n")
        if issue.bank_write is not None:
            self.bank_writes.add(cycle + issue.bank_write)
        if issue.psum_write is not None:
            self.psum_writes.add(cycle + issue.psum_write)
            context.psum_ready = max(context.psum_ready, cycle + issue.psum_write + 1)
        if issue.surv_write is not None:
            word = SURV_CONTEXT_WORDS * context.number + group.info
            self.surv_writes.setdefault(cycle + issue.surv_write, set()).add(word // SURV_WORDS)

    def step_issue(self, cycle):
        if self.pending:
            context, issue, group, place = self.pending.pop(0)
            self.issue(context, issue, cycle, group, place)
            return
        decoding = [context for context in self.contexts if context.state == "decoding"]
        # priority rotates by one context every cycle
        decoding.sort(key=lambda context: (context.number - cycle) % len(self.contexts))
        blocked = None
        for context in decoding:
            if cycle < context.ready:
                continue
            group = self.groups[context.group]
            unit = group.units[context.unit]
            reason = self.unit_blocked(context, unit, cycle)
            if reason:
                blocked = blocked or reason
                continue
            self.issue(context, unit[0], cycle, group, (context.group, context.unit, 0))
            self.pending = [(context, issue, group, (context.group, context.unit, position))
                            for position, issue in enumerate(unit[1:], 1)]
            last = cycle + len(unit) - 1
            context.unit += 1
            if context.unit < len(group.units):
                context.ready = last + 1
                return
            context.unit = 0
            context.group += 1
            context.ready = last + (group.wait if self.wait_rules else 1)
            if context.group == len(self.groups):
                context.state = "ending"
            return
        if blocked:
            self.stalls[blocked] = self.stalls.get(blocked, 0) + 1
        elif decoding:
            self.stalls["wait"] = self.stalls.get("wait", 0) + 1

    # traceback, result words and credit

    def step_end(self, cycle):
        for context in self.contexts:
            if context.state == "ending" and cycle >= context.ready:
                context.state = "queued"
                self.traceback_queue.append(context)
        if self.traceback_context is None and self.traceback_queue:
            self.traceback_context = self.traceback_queue.pop(0)
            self.traceback_info = self.k_total - 1
            self.traceback_steps = []
            for used in self.walk:
                self.traceback_steps.append(None)
                if used:
                    self.traceback_steps.append("read")
            self.traceback_context.state = "traceback"
            return
        context = self.traceback_context
        if context is None:
            return
        if self.traceback_steps and self.traceback_steps[0] == "read":
            word = SURV_CONTEXT_WORDS * context.number + self.traceback_info
            if word // SURV_WORDS in self.surv_writes.get(cycle, ()):
                return
            self.traceback_info -= 1
        self.traceback_steps.pop(0)
        if self.traceback_steps:
            return
        self.traceback_context = None
        words = 1 + (self.k_total - CRC_LEN + 63) // 64
        first_word = max(cycle + 1, self.result_free)
        self.result_free = first_word + words
        credit = first_word + words
        self.completions.append(credit)
        self.latencies.append(credit - context.first_beat)
        context.state = "credit"
        context.ready = credit

    def step_loads(self, cycle, reload):
        for context in self.contexts:
            if context.state == "credit" and cycle >= context.ready:
                context.state = "idle"
                if reload:
                    self.load(context, cycle + CREDIT_TO_BEAT)
            if context.state == "loading" and cycle >= context.start:
                context.state = "decoding"
                context.group = 0
                context.unit = 0
                context.psum_ready = 0

    def run(self, loaded, target, reload=True, limit=10_000_000):
        for context in self.contexts[:loaded]:
            self.load(context, 0)
        cycle = 0
        while len(self.completions) < target:
            self.step_loads(cycle, reload)
            self.step_issue(cycle)
            self.step_end(cycle)
            if cycle % 4096 == 0:
                self.bank_writes = {at for at in self.bank_writes if at >= cycle}
                self.psum_writes = {at for at in self.psum_writes if at >= cycle}
                self.surv_writes = {at: macros for at, macros in self.surv_writes.items()
                                    if at >= cycle}
            cycle += 1
            if cycle > limit:
                raise RuntimeError("schedule did not finish")
        return cycle


# rule violations of a run, found from its issue record alone
def audit(engine):
    problems = []
    events = sorted(engine.events, key=lambda event: event[0])
    groups = engine.groups

    issued_at = {}
    bank_writes = set()
    psum_writes = {}
    for cycle, context, serial, group, unit, position, issue in events:
        if cycle in issued_at:
            problems.append(f"two issues in cycle {cycle}")
        issued_at[cycle] = context
        if issue.bank_write is not None:
            bank_writes.add(cycle + issue.bank_write)
        if issue.psum_write is not None:
            at = cycle + issue.psum_write
            psum_writes[at] = psum_writes.get(at, 0) + 1
            if psum_writes[at] > 1:
                problems.append(f"two partial-sum writes in cycle {at}")
    for cycle, context, serial, group, unit, position, issue in events:
        if issue.bank_read and cycle in bank_writes:
            problems.append(f"bank read and write in cycle {cycle}")
        if issue.psum_read and cycle in psum_writes:
            problems.append(f"partial-sum read and write in cycle {cycle}")

    sequences = {}
    for event in events:
        sequences.setdefault((event[1], event[2]), []).append(event)
    complete = 0
    total = sum(len(unit) for group in groups for unit in group.units)
    for sequence in sequences.values():
        chunk_ready = 0
        for previous, event in zip([None] + sequence[:-1], sequence):
            cycle, _, _, group, unit, position, issue = event
            if issue.psum_read and cycle < chunk_ready:
                problems.append(f"chunk read in cycle {cycle} before its write")
            if issue.psum_write is not None and groups[group].kind == "decision":
                chunk_ready = cycle + issue.psum_write + 1
            if previous is None:
                if (group, unit, position) != (0, 0, 0):
                    problems.append(f"candidate starts with group {group}")
                continue
            last_cycle, _, _, last_group, last_unit, last_position, _ = previous
            if (group, unit) == (last_group, last_unit):
                if position != last_position + 1 or cycle != last_cycle + 1:
                    problems.append(f"split unit in cycle {cycle}")
            elif group == last_group:
                if unit != last_unit + 1 or position != 0:
                    problems.append(f"unit out of order in cycle {cycle}")
            elif group == last_group + 1:
                if unit != 0 or position != 0:
                    problems.append(f"group entered late in cycle {cycle}")
                if cycle - last_cycle < groups[last_group].wait:
                    problems.append(f"group {group} issued {cycle - last_cycle} cycles after "
                                    f"group {last_group} in cycle {cycle}")
            else:
                problems.append(f"group {group} follows group {last_group}")
        complete += int(len(sequence) == total)
    if complete < len(engine.completions):
        problems.append(f"{complete} complete candidates against {len(engine.completions)}")
    return problems


def steady_state(frozen, lanes, candidates=120, warmup=24, bank_issues=2):
    engine = Engine(frozen, lanes, CONTEXTS, bank_issues)
    engine.run(CONTEXTS, candidates)
    times = engine.completions
    per_candidate = (times[-1] - times[warmup - 1]) / (len(times) - warmup)
    return per_candidate, engine


def single_latency(frozen, lanes, bank_issues=2):
    engine = Engine(frozen, lanes, CONTEXTS, bank_issues)
    engine.run(1, 1, reload=False)
    return engine.latencies[0]


def figure(name, value):
    print(f"FIGURE {name} {value}")


def count_check(bank_issues):
    frozen = pdec_code.pw_frozen(512, 164)
    counts, bank_port, _ = group_counts(candidate_groups(frozen, 8, bank_issues))
    issues = sum(value for kind, value in counts.items() if kind != "combine")
    if issues == 1600 and bank_port == 1152:
        print(f"PASS counts: {issues} issues and {bank_port} bank-port cycles per N = 512 "
              f"candidate, combines apart")
        return 0
    print(f"FAIL counts: {issues} issues and {bank_port} bank-port cycles, against 1600 and 1152")
    return 1


def audit_check(fault):
    failures = 0
    for size, k_total, lanes in ((512, 164, 8), (512, 56, 4), (128, 56, 8), (256, 100, 8)):
        engine = Engine(pdec_code.pw_frozen(size, k_total), lanes, CONTEXTS)
        engine.events = []
        engine.port_rules = fault != "ports"
        engine.wait_rules = fault != "wait"
        engine.run(CONTEXTS, 12)
        problems = audit(engine)
        label = f"audit N {size} K {k_total} lanes {lanes}"
        if problems:
            print(f"FAIL {label}: {len(problems)} violations, first: {problems[0]}")
            failures += 1
        else:
            print(f"PASS {label}: {len(engine.events)} issues of 12 candidates keep the rules")
    return failures


def main():
    parser = argparse.ArgumentParser(description="engine cycle schedule")
    parser.add_argument("--candidates", type=int, default=120)
    parser.add_argument("--checks-only", action="store_true")
    parser.add_argument("--fault", choices=("count", "ports", "wait"),
                        help="run the checks with a deliberate fault in the schedule")
    parser.add_argument("--log", help="write every issue of a four-context run to this file")
    parser.add_argument("--log-candidates", type=int, default=8)
    parser.add_argument("--lanes", type=int, default=8, choices=(4, 8))
    parser.add_argument("--k", type=int, default=164)
    parser.add_argument("--n", type=int, default=512, choices=(128, 256, 512))
    arguments = parser.parse_args()

    if arguments.log:
        engine = Engine(pdec_code.pw_frozen(arguments.n, arguments.k), arguments.lanes, CONTEXTS)
        with open(arguments.log, "w") as handle:
            engine.log = handle
            engine.run(CONTEXTS, arguments.log_candidates)
        return 0

    failures = count_check(3 if arguments.fault == "count" else 2)
    failures += audit_check(arguments.fault)
    if arguments.checks_only or failures:
        return 1 if failures else 0

    size = 512
    for lanes in (8, 4):
        counts, bank_port, psum_port = group_counts(candidate_groups(pdec_code.pw_frozen(size, 164),
                                                                    lanes))
        without_combine = sum(value for kind, value in counts.items() if kind != "combine")
        detail = " ".join(f"{kind} {counts[kind]}" for kind in sorted(counts))
        print(f"lanes {lanes} N {size} issues per candidate: {detail}")
        figure(f"model_issues_per_candidate_lanes{lanes}", without_combine)
        if lanes == 8:
            figure("model_combine_issues_per_candidate", counts["combine"])
            figure("model_bank_port_cycles_per_candidate", bank_port)
            figure("model_psum_port_cycles_per_candidate", psum_port)

    for lanes in (8, 4):
        worst = 0
        for k_total in (164, 56):
            frozen = pdec_code.pw_frozen(size, k_total)
            per_candidate, engine = steady_state(frozen, lanes, arguments.candidates)
            done = len(engine.completions)
            lost = " ".join(f"{reason} {count / done:.0f}"
                            for reason, count in sorted(engine.stalls.items()))
            print(f"lanes {lanes} N {size} K {k_total}: {per_candidate:.1f} cycles per candidate, "
                  f"empty issue slots per candidate: {lost}")
            figure(f"model_cycles_per_candidate_lanes{lanes}_k{k_total}", round(per_candidate))
            worst = max(worst, per_candidate)
            latency = single_latency(frozen, lanes)
            figure(f"model_latency_single_lanes{lanes}_k{k_total}", latency)
        figure(f"model_cycles_per_candidate_lanes{lanes}", round(worst))

    # four lanes cannot produce the eight outputs of a bank word in the FG stage of B2,
    # so a third issue (B3) computes the upper half and writes the word
    worst = 0
    for k_total in (164, 56):
        frozen = pdec_code.pw_frozen(size, k_total)
        per_candidate, engine = steady_state(frozen, 4, arguments.candidates, bank_issues=3)
        print(f"lanes 4 N {size} K {k_total} with B3: {per_candidate:.1f} cycles per candidate")
        figure(f"model_cycles_per_candidate_lanes4_b3_k{k_total}", round(per_candidate))
        worst = max(worst, per_candidate)
    figure("model_cycles_per_candidate_lanes4_b3", round(worst))

    for smaller in (128, 256):
        latency = single_latency(pdec_code.pw_frozen(smaller, 56), 8)
        figure(f"model_latency_single_n{smaller}_lanes8_k56", latency)
    return 0


if __name__ == "__main__":
    sys.exit(main())
