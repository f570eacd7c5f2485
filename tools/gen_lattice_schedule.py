#!/usr/bin/env python3
"""Generate rtl/rake_lattice_schedule.sv, the static schedule of the lattice engine."""

import argparse
import random
import sys

# Register files of the engine (must match rake_lattice_engine)
KW_PAIRS = 17
EJ_PAIRS = 3
UPDATE_REGS = 19

# Registers that each multiplier count may use. Two multipliers keep to 16
# pool pairs, at one cycle more per slot, because a pair costs more cells than
# 35 cycles are worth within the symbol period.
POOL_LIMITS = {2: (16, 3, 19), 3: (17, 3, 19)}

# Latencies, relative to the cycle in which an operation is issued
BRANCH_AVAIL = 3      # branch read: e register written at the end of t+2
MACRO_AVAIL = 4       # coefficient read: pool pair written at the end of t+3
MUL_ACC = 2           # multiplier accumulator operand read at t+2
MUL_BYPASS = 4        # multiplier result register, read at t+4 only
MUL_AVAIL = 5         # multiplier result written into a file at the end of t+4
ERROR_AVAIL = 6       # error operand d - ypart formed from the files at t-1
SCALAR_E_READ = 1     # energy read at s+1
SCALAR_E_AVAIL = 5    # new energy written at the end of s+4
SCALAR_B2_READ = 10   # pivot read again for conj(b)*r at s+10
SCALAR_RESULT = 10    # rJ, pJ and y captured at the end of s+10
SCALAR_G_AVAIL = 14   # g and its shift written at the end of s+13
SCALAR_UNITS = {"square": (1, 2), "newton": (5, 8), "gain": (11, 12)}

STAGES = 8


def kidx(m, j):
    base = sum(7 - i for i in range(m))
    return base + (j - m - 1)


CELLS = [(m, j) for m in range(STAGES) for j in range(m + 1, STAGES)]


class Op:
    def __init__(self, name, kind, **info):
        self.name = name
        self.kind = kind
        self.info = info
        self.preds = []   # (op name, delta): t(self) >= t(pred) + delta
        self.time = None
        self.unit = None
        self.min_time = 1


def build_graph():
    ops = {}

    def add(name, kind, **info):
        ops[name] = Op(name, kind, **info)

    def edge(pred, succ, delta):
        ops[succ].preds.append((pred, delta))

    for j in range(STAGES):
        add(f"BR{j}", "branch", j=j)
    for m, j in CELLS:
        add(f"F{m}{j}", "filter", m=m, j=j, k=kidx(m, j))
        add(f"U{m}{j}", "update", m=m, j=j, k=kidx(m, j))
    for m in range(STAGES):
        add(f"P{m}", "joint", m=m)
        add(f"WU{m}", "wupdate", m=m)
        add(f"S{m}", "scalar", m=m)
    add("SJ", "scalarj")

    def pivot(m):
        return ("BR0", BRANCH_AVAIL) if m == 0 else (f"F{m - 1}{m}", MUL_BYPASS)

    for m, j in CELLS:
        f = f"F{m}{j}"
        edge(pivot(m)[0], f, pivot(m)[1])
        if m == 0:
            edge(f"BR{j}", f, BRANCH_AVAIL - MUL_ACC)
        else:
            edge(f"F{m - 1}{j}", f, MUL_BYPASS - MUL_ACC)
        u = f"U{m}{j}"
        edge(f, u, MUL_BYPASS)
        edge(f"S{m}", u, SCALAR_G_AVAIL)
    for m in range(STAGES):
        p = f"P{m}"
        edge(pivot(m)[0], p, pivot(m)[1])
        if m > 0:
            edge(f"P{m - 1}", p, MUL_BYPASS - MUL_ACC)
        # ypart[m] overwrites b_m in place, after its last reader
        for j in range(m + 1, STAGES):
            edge(f"F{m}{j}", p, -(MUL_AVAIL - 1))
        edge(f"S{m}", p, SCALAR_B2_READ - (MUL_AVAIL - 1))
        s = f"S{m}"
        edge(pivot(m)[0], s, pivot(m)[1])
        # The error operand d - ypart is formed a cycle ahead from the files
        w = f"WU{m}"
        edge(p, w, ERROR_AVAIL)
        edge("P7", w, ERROR_AVAIL)
        edge(s, w, SCALAR_G_AVAIL)
    edge("P7", "SJ", MUL_AVAIL)
    return ops


def macro_items():
    """Coefficient words read and written in one visit: (name, word, readers, writers)."""
    items = []
    for w in range(14):
        cells = [(m, j) for m, j in CELLS if kidx(m, j) // 2 == w]
        readers = [(f"F{m}{j}", 0) for m, j in cells]
        writers = [(f"U{m}{j}", MUL_AVAIL) for m, j in cells]
        items.append(("K", w, w, readers, writers, cells))
    for i in range(4):
        items.append(("W1", i, 14 + i, [(f"P{2 * i}", 0), (f"P{2 * i + 1}", 0)], [], None))
        items.append(("W2", i, 14 + i, [(f"WU{2 * i}", MUL_ACC), (f"WU{2 * i + 1}", MUL_ACC)],
                      [(f"WU{2 * i}", MUL_AVAIL), (f"WU{2 * i + 1}", MUL_AVAIL)], None))
        items.append(("E", i, 18 + i, [(f"S{2 * i}", SCALAR_E_READ), (f"S{2 * i + 1}", SCALAR_E_READ)],
                      [(f"S{2 * i}", SCALAR_E_AVAIL), (f"S{2 * i + 1}", SCALAR_E_AVAIL)], None))
    items.append(("J", 0, 22, [("SJ", SCALAR_E_READ)], [("SJ", SCALAR_E_AVAIL)], None))
    return items


def heights(ops):
    succs = {n: [] for n in ops}
    for n, op in ops.items():
        for p, d in op.preds:
            succs[p].append((n, d))
    memo = {}

    def h(n):
        if n not in memo:
            tail = {"filter": MUL_AVAIL, "update": MUL_AVAIL, "joint": MUL_AVAIL, "wupdate": MUL_AVAIL + 1,
                    "scalar": SCALAR_G_AVAIL, "scalarj": SCALAR_RESULT + 1, "branch": BRANCH_AVAIL}[ops[n].kind]
            memo[n] = max([tail] + [d + h(s) for s, d in succs[n]])
        return memo[n]

    return {n: h(n) for n in ops}


def topo_ready(ops, done):
    return [n for n, op in ops.items() if n not in done and all(p in done for p, _ in op.preds)]


def schedule(num_cmul, period, target, seed):
    ops = build_graph()
    items = macro_items()
    height = heights(ops)
    # Earliest deadline first, the deadline taken from a target visit length
    # and perturbed from one trial to the next
    rng = random.Random(seed)
    due = {n: target - h + (rng.random() * 8 if seed else 0) for n, h in height.items()}
    extra = {}
    for _attempt in range(200):
        for op in ops.values():
            op.time = None
            op.unit = None
            op.min_time = 1 + extra.get(op.name, 0)
        mul_table = [[None] * period for _ in range(num_cmul)]
        scalar_table = {u: [None] * period for u in SCALAR_UNITS}
        branch_table = [None] * period
        done = set()

        # Branch reads first, in antenna order
        for j in range(STAGES):
            op = ops[f"BR{j}"]
            t = op.min_time
            while branch_table[t % period] is not None:
                t += 1
            branch_table[t % period] = op.name
            op.time = t
            done.add(op.name)

        # Arithmetic operations, highest first
        while len(done) < len(ops):
            ready = topo_ready(ops, done)
            ready.sort(key=lambda n: (due[n], -height[n], n))
            name = ready[0]
            op = ops[name]
            est = max([op.min_time] + [ops[p].time + d for p, d in op.preds])
            placed = False
            for t in range(est, est + period):
                if op.kind in ("scalar", "scalarj"):
                    if all(scalar_table[u][(t + o) % period] is None for u, offs in SCALAR_UNITS.items() for o in offs):
                        for u, offs in SCALAR_UNITS.items():
                            for o in offs:
                                scalar_table[u][(t + o) % period] = name
                        op.time = t
                        placed = True
                        break
                else:
                    for x in range(num_cmul):
                        if mul_table[x][t % period] is None:
                            mul_table[x][t % period] = name
                            op.time = t
                            op.unit = x
                            placed = True
                            break
                    if placed:
                        break
            if not placed:
                return None
            done.add(name)

        # Coefficient reads as late as possible, writes as early as possible
        macro = {}
        fail = None
        order = []
        for it in items:
            kind, idx, word, readers, writers, cells = it
            deadline = min(ops[r].time + off - MACRO_AVAIL for r, off in readers)
            order.append((deadline, it))
        order.sort(key=lambda x: -x[0])
        reads = {}
        for deadline, it in order:
            t = deadline
            while t >= 1 and t in macro:
                t -= 1
            if t < 1:
                fail = it
                break
            macro[t] = ("read", it)
            reads[(it[0], it[1])] = t
        if fail is not None:
            for r, _ in fail[3]:
                extra[r] = extra.get(r, 0) + 1
            continue
        writes = {}
        wlist = []
        for it in items:
            kind, idx, word, readers, writers, cells = it
            if writers:
                wlist.append((max(ops[w].time + off for w, off in writers), it))
        wlist.sort(key=lambda x: x[0])
        for release, it in wlist:
            t = release
            while t in macro:
                t += 1
            macro[t] = ("write", it)
            writes[(it[0], it[1])] = t
        return ops, reads, writes, items, mul_table
    return None


def visit_length(ops, writes):
    last = 0
    for op in ops.values():
        end = {"branch": op.time + 2, "filter": op.time + MUL_AVAIL - 1, "update": op.time + MUL_AVAIL - 1,
               "joint": op.time + MUL_AVAIL - 1, "wupdate": op.time + MUL_AVAIL - 1,
               "scalar": op.time + 13, "scalarj": op.time + 10}[op.kind]
        last = max(last, end)
    last = max([last] + list(writes.values()))
    return last + 1


def allocate(intervals, span, count):
    """Greedy colouring of occupancy intervals on a circle of span cycles.

    The greedy pass starts at every position of the circle in turn and the
    colouring with the fewest registers is kept."""
    best = (None, None)
    for origin in range(span):
        regs = [set() for _ in range(count)]
        result = {}
        order = sorted(intervals.items(), key=lambda kv: ((kv[1][0] - origin) % span, str(kv[0])))
        for key, (start, end) in order:
            cycles = {c % span for c in range(start, end + 1)}
            for r in range(count):
                if not (regs[r] & cycles):
                    regs[r] |= cycles
                    result[key] = r
                    break
            else:
                result = None
                break
        if result is None:
            continue
        used = max(result.values()) + 1 if result else 0
        if best[1] is None or used < best[1]:
            best = (result, used)
    return best


def update_bypass(ops, m, j):
    """True when the update reads the filter output from the result register."""
    return ops[f"U{m}{j}"].time == ops[f"F{m}{j}"].time + MUL_BYPASS


def update_source_direct(ops, m, j):
    """True when e[j] holds the filter output as the update reads it."""
    if j == m + 1:
        overwrite = ops[f"P{j}"].time + MUL_AVAIL - 1
    else:
        overwrite = ops[f"F{m + 1}{j}"].time + MUL_AVAIL - 1
    return overwrite >= ops[f"U{m}{j}"].time


def allocate_all(period, ops, reads, writes, items, limits=(KW_PAIRS, EJ_PAIRS, UPDATE_REGS)):
    span = 2 * period
    kw_iv = {}
    ej_iv = {}
    for kind, idx, word, readers, writers, cells in items:
        t_read = reads[(kind, idx)]
        if writers:
            end = writes[(kind, idx)]
        else:
            end = max(ops[r].time + off for r, off in readers)
        for ctx in range(2):
            iv = (t_read + MACRO_AVAIL + ctx * period, end + ctx * period)
            (ej_iv if kind in ("E", "J") else kw_iv)[(ctx, kind, idx)] = iv
    kw_of, kw_used = allocate(kw_iv, span, limits[0])
    ej_of, ej_used = allocate(ej_iv, span, limits[1])
    upd_iv = {}
    for m, j in CELLS:
        if update_bypass(ops, m, j) or update_source_direct(ops, m, j):
            continue
        for ctx in range(2):
            start = ops[f"F{m}{j}"].time + MUL_AVAIL
            upd_iv[(ctx, m, j)] = (start + ctx * period, ops[f"U{m}{j}"].time + ctx * period)
    upd_of, upd_used = allocate(upd_iv, span, limits[2])
    if kw_of is None or ej_of is None or upd_of is None:
        return None
    pair_of = dict(kw_of)
    pair_of.update(ej_of)
    return dict(pair_of=pair_of, upd_of=upd_of, kw_used=kw_used, ej_used=ej_used, upd_used=upd_used)


def build(num_cmul, trials):
    period = -(-72 // num_cmul)
    while True:
        best = None
        for seed in range(trials):
            res = schedule(num_cmul, period, 60, seed)
            if res is None:
                continue
            ops, reads, writes, items, mul_table = res
            visit = visit_length(ops, writes)
            if visit > 2 * period:
                continue
            alloc = allocate_all(period, ops, reads, writes, items, POOL_LIMITS[num_cmul])
            if alloc is None:
                continue
            cost = 64 * (alloc["kw_used"] + alloc["ej_used"]) + 32 * alloc["upd_used"]
            if best is None or cost < best[0]:
                best = (cost, visit, res, alloc)
        if best is not None:
            break
        period += 1
    cost, visit, (ops, reads, writes, items, mul_table), alloc = best
    result = dict(period=period, visit=visit, ops=ops, reads=reads, writes=writes, items=items,
                  mul_table=mul_table, num_cmul=num_cmul)
    result.update(alloc)
    return result


def k_half(ctx, k, s):
    word = k // 2
    return s["pair_of"][(ctx, "K", word)] * 2 + (k % 2)


# Operand sources, one select bit each
A_UPDATE = 16                      # a: e words 0..15, update registers, result registers
A_BYPASS = A_UPDATE + UPDATE_REGS
A_ERROR = A_BYPASS + 3             # the unit's own error register
A_SOURCES = A_ERROR + 1
C_GAIN = 2 * KW_PAIRS              # c: pool words, then normalized pivots
C_SOURCES = C_GAIN + 16
ACC_POOL = 16                      # acc: e words, pool words, result registers
ACC_BYPASS = ACC_POOL + 2 * KW_PAIRS
ACC_SOURCES = ACC_BYPASS + 3
PIVOT_ERROR = 16 + 3               # scalar pivot: e words, result registers, errors d - y
PIVOT_SOURCES = PIVOT_ERROR + 2
DATA_SOURCES = KW_PAIRS + EJ_PAIRS  # macro write data: pool pairs, energy pairs


def rom(s):
    """Control bits for every cycle of the two-context schedule.

    Every register write and every operand select is a bit of its own, so
    the engine registers them without decoding. A field is a name, or a name
    and a bit index, and a row sets it at most once."""
    period = s["period"]
    span = 2 * period
    ops = s["ops"]
    table = [dict() for _ in range(span)]

    def put(t, ctx, field, value=1):
        row = table[(t + ctx * period) % span]
        if field in row:
            sys.exit(f"field {field} set twice at {t} ctx {ctx}")
        row[field] = value

    def bypass(producer, read_time):
        """Unit whose result register holds the producer's result at read_time."""
        op = ops[producer]
        if op.kind != "branch" and read_time == op.time + MUL_BYPASS:
            return op.unit
        return None

    def pivot_producer(m):
        return "BR0" if m == 0 else f"F{m - 1}{m}"

    for ctx in range(2):
        for op in ops.values():
            t = op.time
            kind = op.kind
            i = op.info
            x = op.unit
            if kind == "branch":
                put(t, ctx, "br_rd")
                put(t, ctx, "br_rd_ctx", ctx)
                put(t, ctx, "br_rd_j", i["j"])
                put(t + 2, ctx, ("evec_load", ctx * 8 + i["j"]))
            elif kind in ("filter", "update", "joint", "wupdate"):
                m = i["m"]
                read = t + MUL_ACC
                if kind == "filter":
                    unit = bypass(pivot_producer(m), t)
                    a = ctx * 8 + m if unit is None else A_BYPASS + unit
                    c = k_half(ctx, i["k"], s)
                    producer = f"BR{i['j']}" if m == 0 else f"F{m - 1}{i['j']}"
                    unit = bypass(producer, read)
                    acc = ctx * 8 + i["j"] if unit is None else ACC_BYPASS + unit
                    sub = 1
                elif kind == "update":
                    unit = bypass(f"F{m}{i['j']}", t)
                    if unit is not None:
                        a = A_BYPASS + unit
                    elif update_source_direct(ops, m, i["j"]):
                        a = ctx * 8 + i["j"]
                    else:
                        a = A_UPDATE + s["upd_of"][(ctx, m, i["j"])]
                    c = C_GAIN + ctx * 8 + m
                    acc = ACC_POOL + k_half(ctx, i["k"], s)
                    sub = 0
                elif kind == "joint":
                    unit = bypass(pivot_producer(m), t)
                    a = ctx * 8 + m if unit is None else A_BYPASS + unit
                    c = s["pair_of"][(ctx, "W1", m // 2)] * 2 + m % 2
                    if m > 0:
                        unit = bypass(f"P{m - 1}", read)
                        acc = ctx * 8 + m - 1 if unit is None else ACC_BYPASS + unit
                    else:
                        acc = None
                    sub = 0
                else:
                    a = A_ERROR
                    put(t - 1, ctx, (f"mul_error_sel{x}", ctx * 8 + m))
                    put(t - 1, ctx, f"mul_error_ctx{x}", ctx)
                    c = C_GAIN + ctx * 8 + m
                    acc = ACC_POOL + s["pair_of"][(ctx, "W2", m // 2)] * 2 + m % 2
                    sub = 0
                put(t, ctx, (f"mul_a_sel{x}", a))
                put(t, ctx, (f"mul_c_sel{x}", c))
                if c >= C_GAIN:
                    put(t, ctx, f"mul_c_gain{x}")
                if acc is not None:
                    put(read, ctx, (f"mul_acc_sel{x}", acc))
                put(read, ctx, f"mul_sub{x}", sub)
                d = t + MUL_AVAIL - 1
                if kind == "filter":
                    put(d, ctx, (f"mul_evec_write{x}", ctx * 8 + i["j"]))
                    if not (update_bypass(ops, m, i["j"]) or update_source_direct(ops, m, i["j"])):
                        put(d, ctx, (f"mul_update_write{x}", s["upd_of"][(ctx, m, i["j"])]))
                elif kind == "update":
                    put(d, ctx, (f"mul_coef_write{x}", k_half(ctx, i["k"], s)))
                elif kind == "joint":
                    put(d, ctx, (f"mul_evec_write{x}", ctx * 8 + m))
                    if m == 7:
                        put(d, ctx, (f"mul_decision_write{x}", ctx))
                else:
                    put(d, ctx, (f"mul_coef_write{x}", s["pair_of"][(ctx, "W2", m // 2)] * 2 + m % 2))
            else:
                last = kind == "scalarj"
                m = 7 if last else i["m"]
                put(t, ctx, "sc_issue")
                if last:
                    put(t, ctx, ("sc_pivot_sel", PIVOT_ERROR + ctx))
                    half = s["pair_of"][(ctx, "J", 0)] * 2
                else:
                    unit = bypass(pivot_producer(m), t)
                    put(t, ctx, ("sc_pivot_sel", ctx * 8 + m if unit is None else 16 + unit))
                    half = s["pair_of"][(ctx, "E", m // 2)] * 2 + m % 2
                put(t + SCALAR_E_READ, ctx, ("sc_energy_sel", half))
                put(t + SCALAR_E_READ, ctx, "sc_e_ctx", ctx)
                put(t + SCALAR_E_AVAIL - 1, ctx, ("energy_write", half))
                if last:
                    put(t + SCALAR_RESULT, ctx, "res_cap")
                    put(t + SCALAR_RESULT, ctx, "res_ctx", ctx)
                else:
                    put(t + SCALAR_B2_READ, ctx, ("sc_again_sel", ctx * 8 + m))
                    put(t + SCALAR_G_AVAIL - 1, ctx, ("gain_write", ctx * 8 + m))

        for kind, idx, word, readers, writers, cells in s["items"]:
            pair = s["pair_of"][(ctx, kind, idx)]
            energy = kind in ("E", "J")
            t = s["reads"][(kind, idx)]
            put(t, ctx, ("mem_en", ctx))
            put(t, ctx, f"mem_word{ctx}", word)
            load = "energy_load" if energy else "coef_load"
            for half in range(2):
                put(t + MACRO_AVAIL - 1, ctx, (f"{load}{ctx}", 2 * pair + half))
            if writers:
                t = s["writes"][(kind, idx)]
                put(t, ctx, ("mem_en", ctx))
                put(t, ctx, ("mem_wr", ctx))
                put(t, ctx, f"mem_word{ctx}", word)
                put(t, ctx, (f"mem_data_sel{ctx}", KW_PAIRS + pair if energy else pair))
    return table


# Output fields: name, width; per-multiplier and per-macro fields are
# arrays of three and two rows
FIELDS = [
    ("br_rd", 1), ("br_rd_ctx", 1), ("br_rd_j", 3), ("evec_load", 16),
    ("sc_issue", 1), ("sc_pivot_sel", PIVOT_SOURCES), ("sc_energy_sel", 2 * EJ_PAIRS),
    ("sc_e_ctx", 1), ("energy_write", 2 * EJ_PAIRS), ("sc_again_sel", 16), ("gain_write", 16),
    ("res_cap", 1), ("res_ctx", 1), ("mem_en", 2), ("mem_wr", 2),
]
MACRO_FIELDS = [
    ("mem_word", 5), ("mem_data_sel", DATA_SOURCES), ("coef_load", 2 * KW_PAIRS), ("energy_load", 2 * EJ_PAIRS),
]
MUL_FIELDS = [
    ("a_sel", A_SOURCES), ("error_sel", 16), ("error_ctx", 1), ("c_sel", C_SOURCES), ("c_gain", 1),
    ("acc_sel", ACC_SOURCES), ("sub", 1), ("evec_write", 16), ("update_write", UPDATE_REGS),
    ("coef_write", 2 * KW_PAIRS), ("decision_write", 2),
]

# Fields registered once for every byte of the word that each bit gates.
# Their words lie across the whole engine and the selected word then goes on
# to a unit on the far side, so one register per bit had to drive 32 loads
# over more than a millimetre. A copy per byte drives eight loads, the kit's
# fanout limit, and can be placed beside them.
BYTE_COPIES = 4
COPIED = {"sc_pivot_sel", "sc_again_sel", "mul_error_sel", "mul_acc_sel", "mul_evec_write"}


def decl(width):
    return "" if width == 1 else f"[{width - 1}:0]"


def row_bits(row):
    """Control bits that a table row sets, as (signal, index, bit)."""
    bits = set()
    for field, value in row.items():
        if isinstance(field, tuple):
            name, bit = field
            value = 1 << bit
        else:
            name = field
        index = None
        if name[-1].isdigit():
            name, index = name[:-1], int(name[-1])
        bit = 0
        while value >> bit:
            if (value >> bit) & 1:
                bits.add((name, index, bit))
            bit += 1
    return bits


def signals():
    """Output signals: name, number of rows (None for a plain vector), width, copies."""
    result = [(name, None, width) for name, width in FIELDS]
    result += [(name, 2, width) for name, width in MACRO_FIELDS]
    result += [(f"mul_{name}", 3, width) for name, width in MUL_FIELDS]
    return [(name, rows, width, BYTE_COPIES if name in COPIED else 1) for name, rows, width in result]


def emit_case(s, indent):
    """Table and its registers, holding only the bits that some row sets.

    The registers are kept whole, so that equal columns of the table and the
    byte copies of a column stay separate flip-flops next to their own loads.
    A copied field's columns are contiguous in the table, and its first copy
    is the table register itself."""
    table = [row_bits(row) for row in rom(s)]
    used = set().union(*table)
    order = []
    columns = {}
    for name, rows, width, copies in signals():
        first = len(order)
        for index in ([None] if rows is None else range(rows)):
            for bit in range(width):
                if (name, index, bit) in used:
                    order.append((name, index, bit))
        if copies > 1:
            columns[name] = (first, len(order) - 1, copies)
    position = {key: n for n, key in enumerate(order)}
    pad = " " * indent
    lines = [f"{pad}logic [{len(order) - 1}:0] row;",
             f"{pad}logic [{len(order) - 1}:0] row_q;"]
    for name, (low, high, copies) in columns.items():
        lines.append(f"{pad}logic [{copies - 1}:1][{high - low}:0] {name}_copy_q;")
    lines += ["",
              f"{pad}always_comb begin",
              f"{pad}  row = '0;",
              f"{pad}  case (time_index)"]
    for t, bits in enumerate(table):
        if not bits:
            continue
        lines.append(f"{pad}    7'd{t}: begin")
        for n in sorted(position[key] for key in bits):
            lines.append(f"{pad}      row[{n}] = 1'b1;")
        lines.append(f"{pad}    end")
    lines += [f"{pad}    default: ;",
              f"{pad}  endcase",
              f"{pad}end",
              "",
              f"{pad}(* keep *)",
              f"{pad}always_ff @(posedge clk) begin",
              f"{pad}  row_q <= row;"]
    for name, (low, high, copies) in columns.items():
        lines.append(f"{pad}  {name}_copy_q <= {{{copies - 1}{{row[{high}:{low}]}}}};")
    lines += [f"{pad}end",
              ""]
    for name, rows, width, copies in signals():
        parts = []
        for index in ([None] if rows is None else reversed(range(rows))):
            for bit in reversed(range(width)):
                key = (name, index, bit)
                for copy in reversed(range(copies)):
                    if key not in position:
                        parts.append("1'b0")
                    elif copy == 0:
                        parts.append(f"row_q[{position[key]}]")
                    else:
                        parts.append(f"{name}_copy_q[{copy}][{position[key] - columns[name][0]}]")
        text = f"{pad}assign {name} = {{"
        line = text
        for n, part in enumerate(parts):
            piece = part + (", " if n + 1 < len(parts) else "};")
            if len(line) + len(piece) > 100:
                lines.append(line.rstrip())
                line = pad + "  "
            line += piece
        lines.append(line)
    return lines


def emit(schedules, path):
    out = ["// Generated by tools/gen_lattice_schedule.py, do not edit",
           "module rake_lattice_schedule #(",
           "  parameter int NUM_CMUL = 2",
           ") (",
           "  input  logic clk,",
           "  input  logic [6:0] time_index,",
           "  output logic [6:0] slot_cycles,",
           "  output logic [6:0] visit_cycles,"]
    ports = []
    for name, rows, width, copies in signals():
        dims = decl(width) if rows is None else f"[{rows - 1}:0]{decl(width)}"
        if copies > 1:
            dims += f"[{copies - 1}:0]"
        ports.append(f"  output logic {dims + ' ' if dims else ''}{name}")
    out.append(",\n".join(ports))
    out.append(");")
    out.append("")
    two, three = schedules
    out.append("  if (NUM_CMUL == 3) begin : g_three")
    out.append(f"    assign slot_cycles = 7'd{three['period']};")
    out.append(f"    assign visit_cycles = 7'd{three['visit']};")
    out.append("")
    out.extend(emit_case(three, 4))
    out.append("  end else begin : g_two")
    out.append(f"    assign slot_cycles = 7'd{two['period']};")
    out.append(f"    assign visit_cycles = 7'd{two['visit']};")
    out.append("")
    out.extend(emit_case(two, 4))
    out.append("  end")
    out.append("")
    out.append("endmodule")
    with open(path, "w") as f:
        f.write("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-o", "--output", default="rtl/rake_lattice_schedule.sv")
    parser.add_argument("--head-start", type=int, default=17,
                        help="cycles from the strobe until the first lattice's branches are written")
    parser.add_argument("--list", action="store_true", help="print the operation times")
    # The schedules come from trials 67 (two multipliers) and 4 (three), so
    # 68 trials give the same result as a longer search in a fraction of the time.
    parser.add_argument("--trials", type=int, default=68, help="priority perturbations tried per slot length")
    args = parser.parse_args()
    schedules = []
    for num_cmul in (2, 3):
        s = build(num_cmul, args.trials)
        schedules.append(s)
        lattices = 36
        period_cycles = args.head_start + (lattices - 1) * s["period"] + s["visit"]
        print(f"NUM_CMUL={num_cmul}: slot {s['period']} cycles, visit {s['visit']} cycles, "
              f"lattice pair {2 * s['period']} cycles, {lattices} lattices {period_cycles} cycles "
              f"(head start {args.head_start}), coefficient pairs {s['kw_used']}, "
              f"energy pairs {s['ej_used']}, update registers {s['upd_used']}")
        if args.list:
            for op in sorted(s["ops"].values(), key=lambda o: (o.time, o.name)):
                print(f"  {op.time:3d} {op.name:5s} unit {op.unit}")
            for (kind, idx), t in sorted(s["reads"].items(), key=lambda kv: kv[1]):
                print(f"  {t:3d} read {kind}{idx}")
            for (kind, idx), t in sorted(s["writes"].items(), key=lambda kv: kv[1]):
                print(f"  {t:3d} write {kind}{idx}")
    emit(schedules, args.output)


if __name__ == "__main__":
    main()
