#!/usr/bin/env python3
"""Generate rtl/rake_lattice_schedule.sv, the static schedule of the lattice engine."""

import argparse
import random
import sys

# Register files of the engine (must match rake_lattice_engine)
KW_PAIRS = 16
EJ_PAIRS = 3
UPDATE_REGS = 18

# Latencies, relative to the cycle in which an operation is issued
BRANCH_AVAIL = 3      # branch read: e register written at the end of t+2
MACRO_AVAIL = 4       # coefficient read: pool pair written at the end of t+3
MUL_ACC = 2           # multiplier accumulator operand read at t+2
MUL_AVAIL = 4         # multiplier result written at the end of t+3
SCALAR_E_READ = 2     # energy read at s+2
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
        return ("BR0", BRANCH_AVAIL) if m == 0 else (f"F{m - 1}{m}", MUL_AVAIL)

    for m, j in CELLS:
        f = f"F{m}{j}"
        edge(pivot(m)[0], f, pivot(m)[1])
        if m == 0:
            edge(f"BR{j}", f, BRANCH_AVAIL - MUL_ACC)
        else:
            edge(f"F{m - 1}{j}", f, MUL_AVAIL - MUL_ACC)
        u = f"U{m}{j}"
        edge(f, u, MUL_AVAIL)
        edge(f"S{m}", u, SCALAR_G_AVAIL)
    for m in range(STAGES):
        p = f"P{m}"
        edge(pivot(m)[0], p, pivot(m)[1])
        if m > 0:
            edge(f"P{m - 1}", p, MUL_AVAIL - MUL_ACC)
        # ypart[m] overwrites b_m in place, after its last reader
        for j in range(m + 1, STAGES):
            edge(f"F{m}{j}", p, -(MUL_AVAIL - 1))
        edge(f"S{m}", p, SCALAR_B2_READ - (MUL_AVAIL - 1))
        s = f"S{m}"
        edge(pivot(m)[0], s, pivot(m)[1])
        w = f"WU{m}"
        edge(p, w, MUL_AVAIL)
        edge("P7", w, MUL_AVAIL)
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
        end = {"branch": op.time + 2, "filter": op.time + 3, "update": op.time + 3, "joint": op.time + 3,
               "wupdate": op.time + 3, "scalar": op.time + 13, "scalarj": op.time + 10}[op.kind]
        last = max(last, end)
    last = max([last] + list(writes.values()))
    return last + 1


def allocate(intervals, span, count):
    """Greedy colouring of occupancy intervals on a circle of span cycles."""
    regs = [set() for _ in range(count)]
    result = {}
    for key, (start, end) in sorted(intervals.items(), key=lambda kv: (kv[1][0], str(kv[0]))):
        cycles = {c % span for c in range(start, end + 1)}
        for r in range(count):
            if not (regs[r] & cycles):
                regs[r] |= cycles
                result[key] = r
                break
        else:
            return None, None
    return result, (max(result.values()) + 1 if result else 0)


def update_source_direct(ops, m, j):
    """True when e[j] still holds the filter output as the update reads it."""
    if j == m + 1:
        overwrite = ops[f"P{j}"].time + MUL_AVAIL - 1
    else:
        overwrite = ops[f"F{m + 1}{j}"].time + MUL_AVAIL - 1
    return overwrite >= ops[f"U{m}{j}"].time


def allocate_all(period, ops, reads, writes, items):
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
    kw_of, kw_used = allocate(kw_iv, span, KW_PAIRS)
    ej_of, ej_used = allocate(ej_iv, span, EJ_PAIRS)
    upd_iv = {}
    for m, j in CELLS:
        if update_source_direct(ops, m, j):
            continue
        for ctx in range(2):
            start = ops[f"F{m}{j}"].time + MUL_AVAIL
            upd_iv[(ctx, m, j)] = (start + ctx * period, ops[f"U{m}{j}"].time + ctx * period)
    upd_of, upd_used = allocate(upd_iv, span, UPDATE_REGS)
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
            alloc = allocate_all(period, ops, reads, writes, items)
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


def rom(s):
    """Control fields for every cycle of the two-context schedule."""
    period = s["period"]
    span = 2 * period
    ops = s["ops"]
    table = [dict() for _ in range(span)]

    def put(t, ctx, field, value):
        row = table[(t + ctx * period) % span]
        if field in row:
            sys.exit(f"field {field} set twice at {t} ctx {ctx}")
        row[field] = value

    for ctx in range(2):
        for op in ops.values():
            t = op.time
            kind = op.kind
            i = op.info
            x = op.unit
            if kind == "branch":
                put(t, ctx, "br_rd", 1)
                put(t, ctx, "br_rd_ctx", ctx)
                put(t, ctx, "br_rd_j", i["j"])
                put(t + 2, ctx, "br_wr", 1)
                put(t + 2, ctx, "br_wr_ctx", ctx)
                put(t + 2, ctx, "br_wr_j", i["j"])
            elif kind in ("filter", "update", "joint", "wupdate"):
                m = i["m"]
                pre = f"mul{x}_"
                if kind == "filter":
                    a = ctx * 8 + m
                    c = k_half(ctx, i["k"], s)
                    acc = (1, ctx * 8 + i["j"])
                    sub = 1
                elif kind == "update":
                    if update_source_direct(ops, m, i["j"]):
                        a = ctx * 8 + i["j"]
                    else:
                        a = 32 + s["upd_of"][(ctx, m, i["j"])]
                    c = 32 + ctx * 8 + m
                    acc = (2, k_half(ctx, i["k"], s))
                    sub = 0
                elif kind == "joint":
                    a = ctx * 8 + m
                    c = s["pair_of"][(ctx, "W1", m // 2)] * 2 + m % 2
                    acc = (1, ctx * 8 + m - 1) if m > 0 else (0, 0)
                    sub = 0
                else:
                    a = ctx * 8 + m
                    put(t, ctx, pre + "a_ed", 1)
                    c = 32 + ctx * 8 + m
                    acc = (2, s["pair_of"][(ctx, "W2", m // 2)] * 2 + m % 2)
                    sub = 0
                put(t, ctx, pre + "a_sel", a)
                put(t, ctx, pre + "c_sel", c)
                put(t + MUL_ACC, ctx, pre + "acc_kind", acc[0])
                put(t + MUL_ACC, ctx, pre + "acc_sel", acc[1])
                put(t + MUL_ACC, ctx, pre + "sub", sub)
                d = t + MUL_AVAIL - 1
                put(d, ctx, pre + "dst_ctx", ctx)
                if kind == "filter":
                    put(d, ctx, pre + "dst_e", 1)
                    put(d, ctx, pre + "dst_e_j", i["j"])
                    if not update_source_direct(ops, m, i["j"]):
                        put(d, ctx, pre + "dst_u", 1)
                        put(d, ctx, pre + "dst_u_sel", s["upd_of"][(ctx, m, i["j"])])
                elif kind == "update":
                    put(d, ctx, pre + "dst_p", 1)
                    put(d, ctx, pre + "dst_p_sel", k_half(ctx, i["k"], s))
                elif kind == "joint":
                    put(d, ctx, pre + "dst_e", 1)
                    put(d, ctx, pre + "dst_e_j", m)
                    if m == 7:
                        put(d, ctx, pre + "dst_d", 1)
                else:
                    put(d, ctx, pre + "dst_p", 1)
                    put(d, ctx, pre + "dst_p_sel", s["pair_of"][(ctx, "W2", m // 2)] * 2 + m % 2)
            else:
                last = kind == "scalarj"
                m = 7 if last else i["m"]
                put(t, ctx, "sc_issue", 1)
                put(t, ctx, "sc_b_sel", ctx * 8 + m)
                if last:
                    put(t, ctx, "sc_b_ed", 1)
                    half = s["pair_of"][(ctx, "J", 0)] * 2
                else:
                    half = s["pair_of"][(ctx, "E", m // 2)] * 2 + m % 2
                put(t + SCALAR_E_READ, ctx, "sc_e_sel", half)
                put(t + SCALAR_E_READ, ctx, "sc_e_ctx", ctx)
                put(t + SCALAR_E_AVAIL - 1, ctx, "sc_ewr", 1)
                put(t + SCALAR_E_AVAIL - 1, ctx, "sc_ewr_ctx", ctx)
                put(t + SCALAR_E_AVAIL - 1, ctx, "sc_ewr_sel", half)
                if last:
                    put(t + SCALAR_RESULT, ctx, "res_cap", 1)
                    put(t + SCALAR_RESULT, ctx, "res_ctx", ctx)
                else:
                    put(t + SCALAR_B2_READ, ctx, "sc_b2_sel", ctx * 8 + m)
                    put(t + SCALAR_G_AVAIL - 1, ctx, "sc_gwr", 1)
                    put(t + SCALAR_G_AVAIL - 1, ctx, "sc_gwr_sel", ctx * 8 + m)

        for kind, idx, word, readers, writers, cells in s["items"]:
            pair = s["pair_of"][(ctx, kind, idx)]
            t = s["reads"][(kind, idx)]
            put(t, ctx, f"mem{ctx}_en", 1)
            put(t, ctx, f"mem{ctx}_word", word)
            put(t + MACRO_AVAIL - 1, ctx, f"mem{ctx}_load", 1)
            put(t + MACRO_AVAIL - 1, ctx, f"mem{ctx}_load_pair", pair)
            put(t + MACRO_AVAIL - 1, ctx, f"mem{ctx}_load_energy", int(kind in ("E", "J")))
            if writers:
                t = s["writes"][(kind, idx)]
                put(t, ctx, f"mem{ctx}_en", 1)
                put(t, ctx, f"mem{ctx}_wr", 1)
                put(t, ctx, f"mem{ctx}_word", word)
                put(t, ctx, f"mem{ctx}_pair", pair)
    return table


# Output fields: (name, width, per multiplier)
FIELDS = [
    ("br_rd", 1), ("br_rd_ctx", 1), ("br_rd_j", 3),
    ("br_wr", 1), ("br_wr_ctx", 1), ("br_wr_j", 3),
    ("sc_issue", 1), ("sc_b_sel", 4), ("sc_b_ed", 1), ("sc_e_sel", 3), ("sc_e_ctx", 1),
    ("sc_ewr", 1), ("sc_ewr_ctx", 1), ("sc_ewr_sel", 3), ("sc_b2_sel", 4),
    ("sc_gwr", 1), ("sc_gwr_sel", 4), ("res_cap", 1), ("res_ctx", 1),
    ("mem_en", 2), ("mem_wr", 2), ("mem_word", (2, 5)), ("mem_pair", (2, 4)),
    ("mem_load", 2), ("mem_load_pair", (2, 4)), ("mem_load_energy", 2),
]
MUL_FIELDS = [
    ("a_sel", 6), ("a_ed", 1), ("c_sel", 6), ("acc_kind", 2), ("acc_sel", 5), ("sub", 1),
    ("dst_ctx", 1), ("dst_e", 1), ("dst_e_j", 3), ("dst_u", 1), ("dst_u_sel", 5),
    ("dst_p", 1), ("dst_p_sel", 5), ("dst_d", 1),
]


def decl(width):
    if isinstance(width, tuple):
        return f"[{width[0] - 1}:0][{width[1] - 1}:0]"
    return "" if width == 1 else f"[{width - 1}:0]"


def emit_case(s, indent):
    table = rom(s)
    lines = []
    pad = " " * indent
    lines.append(f"{pad}always_comb begin")
    for name, width in FIELDS:
        lines.append(f"{pad}  {name} = '0;")
    for name, width in MUL_FIELDS:
        lines.append(f"{pad}  mul_{name} = '0;")
    lines.append(f"{pad}  case (time_index)")
    for t, row in enumerate(table):
        if not row:
            continue
        stmts = []
        for field in sorted(row):
            value = row[field]
            if field.startswith("mul"):
                x = int(field[3])
                stmts.append(f"mul_{field[5:]}[{x}] = {value};")
            elif field.startswith("mem0_") or field.startswith("mem1_"):
                k = int(field[3])
                stmts.append(f"mem_{field[5:]}[{k}] = {value};")
            else:
                stmts.append(f"{field} = {value};")
        lines.append(f"{pad}    7'd{t}: begin")
        for st in stmts:
            lines.append(f"{pad}      {st}")
        lines.append(f"{pad}    end")
    lines.append(f"{pad}    default: ;")
    lines.append(f"{pad}  endcase")
    lines.append(f"{pad}end")
    return lines


def emit(schedules, path):
    out = ["// Generated by tools/gen_lattice_schedule.py, do not edit",
           "module rake_lattice_schedule #(",
           "  parameter int NUM_CMUL = 2",
           ") (",
           "  input  logic [6:0] time_index,",
           "  output logic [6:0] slot_cycles,",
           "  output logic [6:0] visit_cycles,"]
    ports = []
    for name, width in FIELDS:
        ports.append(f"  output logic {decl(width) + ' ' if decl(width) else ''}{name}")
    for name, width in MUL_FIELDS:
        ports.append(f"  output logic [2:0]{decl(width)} mul_{name}")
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
    # The best schedules come from trials 67 (two multipliers) and 0 (three),
    # and no shorter slot succeeds in 200 trials, so 68 trials give the same
    # result in a third of the time.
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
