#!/usr/bin/env python3
"""Reference model of the Alkaid-WFQ arbiter, and generator of tests/cases/."""

import argparse
import os
import random
import sys

TAG_MASK = (1 << 32) - 1
RECIP_NUMERATOR = 65280
CLASS_POSTED = 0
CLASS_NONPOSTED = 1
CLASS_COMPLETION = 2
CLASS_CONFIG = 3

# Configuration addresses
ADDR_WEIGHT = 0x000
ADDR_LIMIT = {0x100: "ph", 0x101: "pd", 0x102: "nph", 0x103: "npd",
              0x104: "cplh", 0x105: "cpld"}
ADDR_BUS_NUMBER = 0x108
CREDIT_TYPES = ("ph", "pd", "nph", "npd", "cplh", "cpld")
HEADER_TYPE = {CLASS_POSTED: "ph", CLASS_NONPOSTED: "nph", CLASS_COMPLETION: "cplh"}
DATA_TYPE = {CLASS_POSTED: "pd", CLASS_NONPOSTED: "npd", CLASS_COMPLETION: "cpld"}

# Service-order bound: how many cycles a backlogged head may be out of the
# comparison after its own grant (tag loop and tree) or behind stage-1 peers.
BOUND_CYCLES = 40

GENERATOR = "model/wfq_model.py"


# Header fields

def dword(hdr, index):
    return (hdr >> (96 - 32 * index)) & 0xFFFFFFFF


def has_data(hdr):
    return (hdr >> 126) & 1


def length_dw(hdr):
    length = (hdr >> 96) & 0x3FF
    return 1024 if length == 0 else length


def data_credits(hdr):
    if not has_data(hdr):
        return 0
    return (length_dw(hdr) + 3) // 4


def cost(hdr):
    return 1 + data_credits(hdr)


def make_header(fmt, type_field, length, rest=0):
    """Header with Fmt, Type and Length set; rest fills every other bit."""
    hdr = rest & ((1 << 128) - 1)
    hdr &= ~(0x7 << 125) & ~(0x1F << 120) & ~(0x3FF << 96)
    hdr |= (fmt & 0x7) << 125
    hdr |= (type_field & 0x1F) << 120
    hdr |= (length & 0x3FF) << 96
    return hdr


def egress_header(hdr, func, bus_number):
    """The header as it leaves: DW1[31:16] rebuilt from bus and function."""
    ident = ((bus_number & 0xFF) << 8) | (func & 0x7F)
    return (hdr & ~(0xFFFF << 80)) | (ident << 80)


def config_header(address, data, rest=0):
    hdr = rest & ~((1 << 64) - 1)
    return hdr | ((address & 0xFFFFFFFF) << 32) | (data & 0xFFFFFFFF)


# Tags

def recip(weight):
    return RECIP_NUMERATOR // max(weight & 0xFF, 1)


def tag_before(a, b):
    """Wrap-safe a earlier than b: the sign of the 32-bit difference."""
    return ((a - b) & TAG_MASK) >= (1 << 31)


def tag_max(a, b):
    return b if tag_before(a, b) else a


def tag_add(a, b):
    return (a + b) & TAG_MASK


def tag_stale(tag, vtime):
    """Two or three eighths of the ring behind virtual time."""
    return ((vtime >> 29) - (tag >> 29)) % 8 in (2, 3)


def tree_position(func, num_funcs):
    return (func % 4) * (num_funcs // 4) + func // 4


# Credit gate and link partner

class CreditGate:
    """Six credit types; nothing before the first limit write, 0 is unlimited."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.configured = {t: False for t in CREDIT_TYPES}
        self.limit = {t: 0 for t in CREDIT_TYPES}
        self.available = {t: 0 for t in CREDIT_TYPES}

    def write_limit(self, kind, value):
        if self.configured[kind]:
            self.available[kind] += value - self.limit[kind]
        else:
            self.available[kind] = value
        self.configured[kind] = True
        self.limit[kind] = value

    def unlimited(self, kind):
        return self.configured[kind] and self.limit[kind] == 0

    def has(self, kind, amount):
        if not self.configured[kind]:
            return amount == 0
        return self.unlimited(kind) or amount <= self.available[kind]

    def eligible(self, cls, dcred):
        if cls == CLASS_CONFIG:
            return True
        header_ok = self.configured[HEADER_TYPE[cls]] and self.has(HEADER_TYPE[cls], 1)
        return header_ok and self.has(DATA_TYPE[cls], dcred)

    def consume(self, cls, dcred):
        self.available[HEADER_TYPE[cls]] -= 1
        self.available[DATA_TYPE[cls]] -= dcred

    def give_back(self, kind, amount):
        self.available[kind] += amount


# Arbiter

class Function:
    def __init__(self):
        self.queue = []
        self.last_tag = 0
        self.recip = RECIP_NUMERATOR
        self.pending_recip = None
        self.head_tag = None
        self.expired = False


class MacroAccesses:
    """Macro accesses of the events so far, which are the edges that the gated macro clocks pass.

    Each state write goes into one register file of each copy. Copy I reads are those of heads
    that the intake path tags; a header that the pipeline hands to the grant loop instead reads
    no copy I, so the count is an upper bound there.
    """

    def __init__(self):
        self.bank_writes = 0
        self.bank_reads = 0
        self.copy_i_reads = 0
        self.copy_g_reads = 0
        self.state_writes = 0

    def clock_edges(self):
        return (self.bank_writes + self.bank_reads + self.copy_i_reads + self.copy_g_reads
                + 2 * self.state_writes)


class WfqModel:
    """Port-level model with an ideal scheduler (no pipeline)."""

    def __init__(self, num_funcs=128):
        self.num_funcs = num_funcs
        self.credits = CreditGate()
        self.reset()

    def reset(self):
        self.funcs = [Function() for _ in range(128)]
        self.vtime = 0
        self.bus_number = 0
        self.credits.reset()
        self.drops = []
        # the walk after reset writes all 64 rows of both copies
        self.accesses = MacroAccesses()
        self.accesses.state_writes = 2 * 64

    # intake

    def accept(self, hdr, func, cls):
        if cls == CLASS_CONFIG:
            self.configure(dword(hdr, 2), dword(hdr, 3))
            return
        if func >= self.num_funcs:
            self.drops.append(func)
            return
        state = self.funcs[func]
        state.queue.append((hdr, cls))
        self.accesses.bank_writes += 1
        if len(state.queue) == 1:
            self.accesses.copy_i_reads += 1
            self._tag_head(func, continuing=False)

    def configure(self, address, data):
        if address < 0x80:
            if address < self.num_funcs:
                weight = data & 0xFF
                state = self.funcs[address]
                # A new weight applies from the next head that is tagged
                state.pending_recip = recip(weight)
                if not state.queue:
                    state.recip = state.pending_recip
                    state.pending_recip = None
                    self.accesses.copy_i_reads += 1
                    self.accesses.copy_g_reads += 1
                    self.accesses.state_writes += 1
        elif address in ADDR_LIMIT:
            kind = ADDR_LIMIT[address]
            width = 0xFFF if kind.endswith("d") else 0xFF
            self.credits.write_limit(kind, data & width)
        elif address == ADDR_BUS_NUMBER:
            self.bus_number = data & 0xFF

    def _tag_head(self, func, continuing):
        state = self.funcs[func]
        if state.pending_recip is not None:
            state.recip = state.pending_recip
            state.pending_recip = None
        hdr, _ = state.queue[0]
        if state.expired and not continuing:
            start = self.vtime
        else:
            start = tag_max(self.vtime, state.last_tag)
        state.expired = False
        state.head_tag = tag_add(start, cost(hdr) * state.recip)

    def _update_expiry(self):
        for state in self.funcs:
            if not state.queue and tag_stale(state.last_tag, self.vtime):
                state.expired = True
            elif state.queue and tag_stale(state.head_tag, self.vtime):
                state.head_tag = self.vtime

    # grant

    def candidates(self):
        found = []
        for func in range(self.num_funcs):
            state = self.funcs[func]
            if state.queue:
                hdr, cls = state.queue[0]
                if self.credits.eligible(cls, data_credits(hdr)):
                    found.append(func)
        return found

    def grant(self):
        """Grant the eligible head with the earliest finish tag, or None."""
        best = None
        for func in self.candidates():
            tag = self.funcs[func].head_tag
            if best is None:
                best = func
                continue
            best_tag = self.funcs[best].head_tag
            if tag_before(tag, best_tag):
                best = func
            elif tag == best_tag and (tree_position(func, self.num_funcs)
                                      < tree_position(best, self.num_funcs)):
                best = func
        if best is None:
            return None
        state = self.funcs[best]
        hdr, cls = state.queue.pop(0)
        self.accesses.copy_g_reads += 1
        self.accesses.bank_reads += 1 + (1 if state.queue else 0)
        if not state.queue or state.pending_recip is not None:
            self.accesses.state_writes += 1
        step = cost(hdr) * state.recip
        finish = state.head_tag
        start = (finish - step) & TAG_MASK
        self.credits.consume(cls, data_credits(hdr))
        self.vtime = tag_max(self.vtime, start)
        state.last_tag = finish
        state.head_tag = None
        if state.queue:
            self._tag_head(best, continuing=True)
        elif state.pending_recip is not None:
            state.recip = state.pending_recip
            state.pending_recip = None
        self._update_expiry()
        return best, egress_header(hdr, best, self.bus_number), cls


# Service order

LOOP_RATE = 1 / 13      # one header of a function every 13 cycles at most
GROUP_RATE = 1 / 5      # one header of a stage-1 group every 5 cycles at most


def stage1_group(func):
    """Functions 16m + q + 4j (j 0 to 3) share a stage-1 node."""
    return (func // 16, func % 4)


def fluid_shares(flows):
    """Header share of each backlogged flow: weight over cost, normalized."""
    rates = {f: 1.0 / (c * recip(w)) for f, (w, c) in flows.items()}
    total = sum(rates.values())
    return {f: r / total for f, r in rates.items()}


def capped_shares(flows):
    """Fluid shares under the two service limits of the tree.

    Returns the share of each flow and the set of flows held by a limit. Flows
    that no limit holds share the rest in proportion to weight over cost.
    """
    demand = {f: 1.0 / (c * recip(w)) for f, (w, c) in flows.items()}
    fixed = {}
    while True:
        free = [f for f in flows if f not in fixed]
        left = 1.0 - sum(fixed.values())
        scale = left / sum(demand[f] for f in free)
        shares = dict(fixed)
        shares.update({f: demand[f] * scale for f in free})
        changed = False
        for func in free:
            if shares[func] > LOOP_RATE * (1 + 1e-9):
                fixed[func] = LOOP_RATE
                changed = True
        if changed:
            continue
        groups = {}
        for func in flows:
            groups.setdefault(stage1_group(func), []).append(func)
        for members in groups.values():
            loose = [f for f in members if f not in fixed]
            if sum(shares[f] for f in members) <= GROUP_RATE * (1 + 1e-9):
                continue
            if loose:
                room = GROUP_RATE - sum(fixed.get(f, 0.0) for f in members)
                weight = sum(demand[f] for f in loose)
                for func in loose:
                    fixed[func] = room * demand[func] / weight
            else:
                # every member already held by the loop: the group limit holds them all
                weight = sum(demand[f] for f in members)
                for func in members:
                    fixed[func] = GROUP_RATE * demand[func] / weight
            changed = True
        if not changed:
            return shares, set(fixed)


def vtime_per_cycle(flows):
    """Virtual-time advance per cycle, one grant a cycle, limits applied."""
    shares, held = capped_shares(flows)
    free = [f for f in flows if f not in held]
    func = free[0]
    weight, cst = flows[func]
    return shares[func] * cst * recip(weight)


def pipe_term(flows):
    return int(BOUND_CYCLES * vtime_per_cycle(flows)) + 1


def service_bound(step_i, step_j, pipe):
    """Largest lead in normalized service of any function over a backlogged one."""
    return 2 * (step_i + step_j) + 2 * pipe


def ideal_order(flows, grants, num_funcs=128):
    """Grant order of ideal WFQ with every flow backlogged from a cold start."""
    model = WfqModel(num_funcs)
    for kind in CREDIT_TYPES:
        model.credits.write_limit(kind, 0)
    templates = {}
    for func, (weight, cst) in flows.items():
        model.configure(ADDR_WEIGHT + func, weight)
        templates[func] = posted_write(cst)
    for func in flows:
        for _ in range(2):
            model.accept(templates[func], func, CLASS_POSTED)
    order = []
    for _ in range(grants):
        func, _, _ = model.grant()
        order.append(func)
        model.accept(templates[func], func, CLASS_POSTED)
    return order


def posted_write(cst):
    """A memory write whose cost is cst (1 + data credits)."""
    dwords = 4 * (cst - 1)
    return make_header(0b011, 0b00000, dwords & 0x3FF)


def expected_counts(flows, window):
    """Grants of each flow within a window, a tolerance, and the held flows."""
    shares, held = capped_shares(flows)
    counts = {f: int(round(window * shares[f])) for f in flows}
    step_max = max(c * recip(w) for w, c in flows.values())
    pipe = pipe_term(flows)
    tolerance = {}
    for func, (weight, cst) in flows.items():
        step = cst * recip(weight)
        tolerance[func] = -(-(2 * step_max + 2 * pipe) // step) + 1
    return counts, tolerance, held


# Case files

def write_words(path, words, note):
    with open(path, "w") as out:
        out.write("// generated by %s: %s\n" % (GENERATOR, note))
        for word in words:
            out.write("%08x\n" % (word & 0xFFFFFFFF))


# Scenario flags
CHECK_COUNTS = 1       # header: compare grants in the window with the expected shares
LOOP_CAPPED = 1        # function: held by the tag loop, served as often as a lone function
ONE_SIDED = 2          # function: held by a limit or not always backlogged, may only fall behind


def scenario_words(flows, window, warmup, flags=None, check_counts=True):
    """Scenario layout: 8 header words, then 8 words per function."""
    counts, tolerance, held = expected_counts(flows, window)
    step_max = max(c * recip(w) for w, c in flows.values())
    shares, _ = capped_shares(flows)
    flags = dict(flags or {})
    for func in held:
        if func not in flags:
            flags[func] = LOOP_CAPPED if shares[func] == LOOP_RATE else ONE_SIDED
    words = [len(flows), window, warmup, pipe_term(flows), step_max,
             CHECK_COUNTS if check_counts else 0, 0, 0]
    for func in sorted(flows):
        weight, cst = flows[func]
        words += [func, weight, recip(weight), 4 * (cst - 1), 1 if cst > 1 else 0,
                  CLASS_POSTED, counts[func], tolerance[func] | (flags.get(func, 0) << 16)]
    return words, counts, tolerance, flags


SPREAD24 = list(range(0, 8)) + list(range(16, 24)) + list(range(32, 40))
# six full stage-1 groups, the fewest that 24 functions can fill
PACKED24 = list(range(16)) + [16, 17, 20, 21, 24, 25, 28, 29]
PACKED_HEAVY = [16, 20, 24, 28]


def rate24_flows():
    """24 adjacent functions; 8 to 15 send 128-dword writes at weight 255."""
    flows = {}
    for func in range(24):
        if 8 <= func < 16:
            flows[func] = (255, 33)
        elif func < 8:
            flows[func] = (5 if func % 2 else 7, 2)
        else:
            flows[func] = (16 if func % 2 else 18, 2)
    return flows


def review14_flows():
    """Functions 0 to 3 at weight 255 and 4 to 23 at weight 1, all cost 2."""
    return {f: (255 if f < 4 else 1, 2) for f in range(24)}


def packed24_flows(heavy):
    """24 functions in six full stage-1 groups, cost 2; one group at weight 255 if heavy."""
    return {f: (255 if heavy and f in PACKED_HEAVY else 1, 2) for f in PACKED24}


def weights_flows(after):
    """24 functions, two to a stage-1 group; function 6 sends 32-dword writes."""
    flows = {f: (2, 2) for f in SPREAD24}
    flows[6] = (8 if after else 2, 9)
    return flows


def refill_flows():
    """24 functions at weight 1; function 5 is refilled as it empties."""
    return {f: (1, 2) for f in SPREAD24}


def large_flows():
    """Small posted writes and 64-credit heads of function 3, one weight."""
    flows = {f: (4, 2) for f in SPREAD24}
    flows[3] = (4, 65)
    return flows


def workload_flows(num_funcs):
    """Peak workload: every function at weight 1 with writes of 1 to 16 dwords."""
    return {f: (1, 5) for f in range(num_funcs)}


def header_vectors(seed=7):
    rng = random.Random(seed)
    vectors = []
    cases = [
        (0b011, 0b00000, 0, CLASS_POSTED),     # 1024 dwords
        (0b010, 0b00000, 1, CLASS_POSTED),
        (0b011, 0b00000, 4, CLASS_POSTED),
        (0b010, 0b00000, 5, CLASS_POSTED),
        (0b011, 0b10000, 16, CLASS_POSTED),    # message with data
        (0b001, 0b10100, 0, CLASS_POSTED),     # message without data
        (0b000, 0b00000, 0, CLASS_NONPOSTED),  # read, length field ignored
        (0b001, 0b00000, 128, CLASS_NONPOSTED),
        (0b010, 0b00010, 1, CLASS_NONPOSTED),  # I/O write
        (0b010, 0b00100, 1, CLASS_NONPOSTED),  # configuration write
        (0b000, 0b01010, 0, CLASS_COMPLETION),
        (0b010, 0b01010, 1023, CLASS_COMPLETION),
        (0b010, 0b01010, 3, CLASS_COMPLETION),
        (0b110, 0b01010, 2, CLASS_COMPLETION),  # Fmt[2] set, data by Fmt[1]
    ]
    funcs = [0, 1, 2, 63, 64, 95, 5, 94, 33, 17, 90, 3, 48, 80]
    buses = [0x00, 0xFF, 0xA5, 0x5A, 0x01, 0x80, 0x00, 0x3C,
             0xC3, 0x7E, 0xFF, 0x10, 0x00, 0x99]
    for (fmt, typ, length, cls), func, bus in zip(cases, funcs, buses):
        hdr = make_header(fmt, typ, length, rng.getrandbits(128))
        vectors.append((hdr, func, cls, bus))
    words = [len(vectors)]
    for hdr, func, cls, bus in vectors:
        out = egress_header(hdr, func, bus)
        words += [dword(hdr, i) for i in range(4)]
        words += [dword(out, i) for i in range(4)]
        words += [func, cls, bus, (data_credits(hdr) << 16) | cost(hdr)]
    return words


def check_discrimination(flows, counts, tolerance):
    """The share check must be able to fail a scheduler that ignores weights."""
    window = sum(counts.values())
    even = window / len(flows)
    return any(abs(counts[f] - even) > 2 * tolerance[f] for f in flows)


def generate(folder):
    os.makedirs(folder, exist_ok=True)

    write_words(os.path.join(folder, "recip.hex"), [recip(w) for w in range(256)],
                "floor(65280 / weight) for weight 0 to 255, 0 taken as 1")
    write_words(os.path.join(folder, "headers.hex"), header_vectors(),
                "header, egress header, function, class, bus number, data credits and cost")

    flows = rate24_flows()
    words, counts, tolerance, flags = scenario_words(flows, 4000, 600)
    assert not flags and check_discrimination(flows, counts, tolerance)
    write_words(os.path.join(folder, "rate24.hex"), words,
                "24 adjacent functions with unequal weights, no service limit reached")

    flows = review14_flows()
    words, _, _, flags = scenario_words(flows, 2000, 600, check_counts=False)
    assert all(flags.get(f) == LOOP_CAPPED for f in range(4))
    write_words(os.path.join(folder, "rate24_heavy.hex"), words,
                "functions 0 to 3 at weight 255 held by the tag loop, groups of four held to 1 in 6")

    flows = packed24_flows(False)
    words, _, _, flags = scenario_words(flows, 4000, 600)
    assert not flags
    write_words(os.path.join(folder, "rate24_packed.hex"), words,
                "24 functions in six full stage-1 groups at equal weights")

    flows = packed24_flows(True)
    words, _, _, flags = scenario_words(flows, 2000, 600)
    assert all(flags.get(f) == ONE_SIDED for f in PACKED_HEAVY)
    write_words(os.path.join(folder, "rate24_packed_heavy.hex"), words,
                "functions 16, 20, 24 and 28 of one stage-1 group at weight 255, held to 1 in 5 together")

    for after in (False, True):
        flows = weights_flows(after)
        words, counts, tolerance, flags = scenario_words(flows, 3000, 400)
        assert not flags and check_discrimination(flows, counts, tolerance)
        name = "weights_after.hex" if after else "weights_before.hex"
        write_words(os.path.join(folder, name), words,
                    "24 functions, function 6 at weight %d" % (8 if after else 2))

    flows = refill_flows()
    words, _, _, flags = scenario_words(flows, 2500, 300, flags={5: ONE_SIDED})
    write_words(os.path.join(folder, "refill.hex"), words,
                "23 backlogged functions and function 5 refilled as it empties")

    flows = large_flows()
    words, _, _, flags = scenario_words(flows, 2500, 300, check_counts=False)
    assert not flags
    write_words(os.path.join(folder, "large.hex"), words,
                "64-credit heads of function 3 among small posted writes")

    # The bench takes the file of the function count that it finds
    for num_funcs, name, note in ((96, "workload.hex", "96 functions, the worst case"),
                                  (128, "workload_128.hex", "128 functions")):
        flows = workload_flows(num_funcs)
        step_max = max(c * recip(w) for w, c in flows.values())
        words = [0, 2000, 200, pipe_term(flows), step_max, 0, 0, 0]
        write_words(os.path.join(folder, name), words,
                    "peak workload window and bound terms (%s)" % note)


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", nargs="?", default="tests/cases",
                        help="where the case files are written")
    args = parser.parse_args(argv)
    generate(args.folder)


if __name__ == "__main__":
    main(sys.argv[1:])
