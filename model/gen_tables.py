#!/usr/bin/env python3
import argparse
import itertools
import os
import random
import sys

Z = 128
COLUMNS = 20
LAYERS = 4
HALVES = 2
ROWS = 2 * COLUMNS
LANES = 64
READS = 15
PASS_SLOTS = 16
PASSES = LAYERS * HALVES
UPDATE_DELAY = 27
MOVE_DELAY = 5
RAW_GAP = UPDATE_DELAY + 1
STEP_LIMIT = 172
FILL_KNOWN = 127
SEED = 20250807

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# BASE MATRIX

def gf2_rank(rows):
    """Rank over GF(2) of a list of integers used as bit vectors."""
    rank = 0
    rows = list(rows)
    while rows:
        pivot = rows.pop()
        if pivot == 0:
            continue
        rank += 1
        low = pivot & -pivot
        rows = [r ^ pivot if r & low else r for r in rows]
    return rank


def pick_structure(rng):
    """Layer sets of the columns: which layers hold an own and which a coupled circulant."""
    while True:
        triple, double = rng.sample(range(COLUMNS), 2)
        missing = [l for l in range(LAYERS) for _ in range(COLUMNS // LAYERS)]
        rng.shuffle(missing)
        present = [set(range(LAYERS)) - {missing[c]} for c in range(COLUMNS)]
        want = {c: 1 for c in range(COLUMNS)}
        want[triple] = 0
        want[double] = 2
        load = [0] * LAYERS
        coupled = {c: set() for c in range(COLUMNS)}
        order = sorted(range(COLUMNS), key=lambda c: (-want[c], rng.random()))
        ok = True
        for c in order:
            # a coupled circulant on the highest layer of a column makes its rows coupled-last,
            # which costs a move, so allow that only on layer 3 where it cannot be avoided
            allowed = [l for l in present[c] if load[l] < 5 and (l == 3 or l != max(present[c]))]
            if len(allowed) < want[c]:
                ok = False
                break
            chosen = rng.sample(allowed, want[c])
            for l in chosen:
                load[l] += 1
                coupled[c].add(l)
        if not ok or load != [5] * LAYERS:
            continue
        own = {c: present[c] - coupled[c] for c in range(COLUMNS)}
        return own, coupled, triple, double


def pick_parity_columns(rng, own):
    sets = list(itertools.combinations(range(COLUMNS), LAYERS))
    rng.shuffle(sets)
    for cols in sets:
        rows = []
        for l in range(LAYERS):
            rows.append(sum(1 << k for k, c in enumerate(cols) if l in own[c]))
        if gf2_rank(rows) == LAYERS:
            return sorted(cols)
    return None


def base_cycles(circulants):
    """4- and 6-cycles of the protograph over three coupled check blocks, as (circulant, sign) lists."""
    adj = {}
    for block in range(3):
        for n, (layer, column, kind, _shift) in enumerate(circulants):
            bit = (block if kind == "own" else block - 1, column)
            adj.setdefault((block, layer), {})[bit] = n
    checks = sorted(adj)
    short, six = [], []
    for a, b in itertools.combinations(checks, 2):
        if min(a[0], b[0]) != 0:
            continue
        for x, y in itertools.combinations(sorted(set(adj[a]) & set(adj[b])), 2):
            short.append([(adj[a][x], 1), (adj[b][x], -1), (adj[b][y], 1), (adj[a][y], -1)])
    for a, b, c in itertools.combinations(checks, 3):
        if min(a[0], b[0], c[0]) != 0:
            continue
        for x in sorted(set(adj[a]) & set(adj[b])):
            for y in sorted(set(adj[b]) & set(adj[c])):
                for w in sorted(set(adj[c]) & set(adj[a])):
                    if len({x, y, w}) == 3:
                        six.append([(adj[a][x], 1), (adj[b][x], -1), (adj[b][y], 1),
                                    (adj[c][y], -1), (adj[c][w], 1), (adj[a][w], -1)])
    return short, six


def cycle_arrays(cycles):
    index = [[n for n, _g in cyc] for cyc in cycles]
    sign = [[g for _n, g in cyc] for cyc in cycles]
    return index, sign


def pick_shifts(rng, layout, parity):
    """Shifts of one parity per column, chosen so that no 4- or 6-cycle remains."""
    short, six = base_cycles([(l, c, k, 0) for (l, c, k) in layout])
    arrays = (cycle_arrays(short), cycle_arrays(six))
    touching = {}
    for kind, cycles in enumerate((short, six)):
        for m, cyc in enumerate(cycles):
            for n, _g in cyc:
                touching.setdefault(n, set()).add((kind, m))
    shifts = [rng.randrange(parity[c], Z, 2) for (l, c, k) in layout]

    def closed(kind, m):
        idx, sg = arrays[kind][0][m], arrays[kind][1][m]
        return sum(shifts[n] * g for n, g in zip(idx, sg)) % Z == 0

    bad = {(kind, m) for kind in (0, 1) for m in range(len(arrays[kind][0])) if closed(kind, m)}
    for _ in range(20000):
        if not bad:
            return [(l, c, k, shifts[n]) for n, (l, c, k) in enumerate(layout)]
        kind, m = rng.choice(sorted(bad))
        n = rng.choice(arrays[kind][0][m])
        old = shifts[n]
        before = sum(1 for key in touching[n] if key in bad)
        shifts[n] = rng.randrange(parity[layout[n][1]], Z, 2)
        after = [key for key in touching[n] if closed(*key)]
        if len(after) <= before or rng.random() < 0.05:
            for key in touching[n]:
                bad.discard(key)
            bad.update(after)
        else:
            shifts[n] = old
    return None


# SLOT TABLE

def pass_reads(circulants, layer, half):
    reads = []
    for n, (l, c, kind, shift) in enumerate(circulants):
        if l != layer:
            continue
        row = 2 * c + (half + shift) % 2
        rot = ((half + shift) // 2) % LANES
        reads.append({"circ": n, "kind": kind, "row": row, "rot": rot})
    return reads


def evaluate(orders, starts, want_detail=False, node_cap=20000):
    """Derive updates, classes, moves, link and CSM use of a read order; None if infeasible."""
    last_read = [p + READS - 1 for p in starts]
    reads_at = {}
    updates = {r: [] for r in range(ROWS)}
    for j, order in enumerate(orders):
        for a, rd in enumerate(order):
            t = starts[j] + a
            reads_at[t] = (j, a, rd)
            updates[rd["row"]].append((t, rd["kind"]))
    penalty = 0
    for r in range(ROWS):
        updates[r].sort()
        for (t0, _k0), (t1, _k1) in zip(updates[r], updates[r][1:]):
            if t1 < t0 + RAW_GAP:
                penalty += t0 + RAW_GAP - t1
    if penalty:
        return None, penalty

    write_busy = {t + UPDATE_DELAY for t in reads_at}
    link = {}
    own_last = {}
    coupled_last = []
    for r in range(ROWS):
        t, kind = updates[r][-1]
        if kind == "own":
            own_last[r] = t
            link[t + UPDATE_DELAY] = ("row", r)
        else:
            coupled_last.append((t, r))
    coupled_last.sort()
    moves = {}
    for t, r in coupled_last:
        m = t + RAW_GAP
        while m in reads_at or m in moves or (m + MOVE_DELAY) in write_busy or (m + MOVE_DELAY) in link:
            m += 1
        moves[m] = r
        write_busy.add(m + MOVE_DELAY)
        link[m + MOVE_DELAY] = ("row", r)
    base_len = max(write_busy) + 1

    for step_len in range(base_len, STEP_LIMIT + 1):
        arrival = {}
        for r, t in own_last.items():
            arrival[r] = t + UPDATE_DELAY
        for m, r in moves.items():
            arrival[r] = m + MOVE_DELAY
        if any(step_len + updates[r][0][0] < arrival[r] + 1 for r in range(ROWS)):
            continue
        csm = place_state(step_len, starts, last_read, link, node_cap)
        if csm is None:
            continue
        beats, staging = csm
        if not want_detail:
            return step_len, 0
        return {
            "step_len": step_len, "reads_at": reads_at, "updates": updates,
            "own_last": own_last, "moves": moves, "link": link,
            "beats": beats, "staging": staging, "starts": starts,
        }, 0
    return None, 1000


def read_windows(step_len, starts):
    windows = []
    for j in range(PASSES):
        if j == 0:
            windows.append(list(range(starts[PASSES - 1] + 4, step_len)) + list(range(0, starts[0] + 3)))
        else:
            windows.append(list(range(starts[j - 1] + 4, starts[j] + 3)))
    return windows


def place_state(step_len, starts, last_read, link, node_cap):
    """Place the 32 state beats and the 64 staging reads on the CSM port and the link."""
    windows = read_windows(step_len, starts)
    beat_windows = []
    for j in range(PASSES):
        lo = last_read[j] + 10
        hi = last_read[j + 1] + 9 if j + 1 < PASSES else step_len - 2
        beat_windows.append((lo, hi))
    busy = [False] * (step_len + 2)
    chosen = [None] * PASSES
    nodes = [0]

    in_read = set(t for w in windows for t in w)
    owner = {}
    for w, times in enumerate(windows):
        for t in times:
            owner[t] = w
    free = [len(times) for times in windows]
    closing = []
    for j in range(PASSES):
        nxt = beat_windows[j + 1][0] if j + 1 < PASSES else step_len + 2
        closing.append([w for w in range(PASSES) if all(t < nxt for t in windows[w])])

    def take(t, value):
        busy[t] = value
        if t in owner:
            free[owner[t]] += -1 if value else 1

    def dfs(j):
        nodes[0] += 1
        if nodes[0] > node_cap:
            return False
        if j == PASSES:
            return all(f >= 8 for f in free)
        lo, hi = beat_windows[j]
        cands = [w for w in range(lo, hi + 1)
                 if w not in link and not busy[w] and not busy[w + 1] and w + 1 < step_len]
        combos = [cb for cb in itertools.combinations(cands, 4)
                  if all(b - a >= 2 for a, b in zip(cb, cb[1:]))]
        combos.sort(key=lambda cb: (sum((w in in_read) + (w + 1 in in_read) for w in cb), cb))
        for combo in combos:
            for w in combo:
                take(w, True)
                take(w + 1, True)
            if all(free[w] >= 8 for w in closing[j]) and dfs(j + 1):
                chosen[j] = combo
                return True
            for w in combo:
                take(w, False)
                take(w + 1, False)
        return False

    if not dfs(0):
        return None
    beats = {}
    for j, combo in enumerate(chosen):
        for b, w in enumerate(combo):
            beats[w] = (j, b)
    staging = {}
    for j in range(PASSES):
        open_slots = [t for t in windows[j] if not busy[t]]
        for q, t in enumerate(open_slots[:8]):
            staging[t] = 8 * j + q
            busy[t] = True
    return beats, staging


def search_orders(rng, circulants, pass_order, starts, rounds):
    base = [pass_reads(circulants, l, h) for (l, h) in pass_order]
    best = None
    for _ in range(rounds):
        orders = [list(reads) for reads in base]
        for order in orders:
            rng.shuffle(order)
        score = score_of(orders, starts)
        quiet = 0
        for _step in range(3000):
            j = rng.randrange(PASSES)
            a, b = rng.sample(range(READS), 2)
            orders[j][a], orders[j][b] = orders[j][b], orders[j][a]
            new = score_of(orders, starts)
            if new <= score:
                quiet = 0 if new < score else quiet + 1
                score = new
            else:
                quiet += 1
                orders[j][a], orders[j][b] = orders[j][b], orders[j][a]
            if score <= STEP_LIMIT and quiet > 200:
                break
        if best is None or score < best[0]:
            best = (score, [list(o) for o in orders])
    return best


def score_of(orders, starts):
    result, penalty = evaluate(orders, starts, node_cap=3000)
    if result is None:
        return 10000 + penalty
    return result


# OUTPUT

def slot_entries(detail):
    step_len = detail["step_len"]
    starts = detail["starts"]
    entries = []
    for t in range(step_len):
        e = dict(rd_kind=0, rd_row=0, rd_rot=0, rd_last=0, rd_index=0, pass_first=0, pass_end=0,
                 pass_=0, cs_rd=0, cs_word=0, cs_load=0, lk_kind=0, lk_addr=0)
        if t in detail["reads_at"]:
            j, a, rd = detail["reads_at"][t]
            e["rd_kind"] = 1 if rd["kind"] == "own" else 2
            e["rd_row"] = rd["row"]
            e["rd_rot"] = rd["rot"]
            e["rd_last"] = int(rd["kind"] == "own" and detail["own_last"].get(rd["row"]) == t)
            e["rd_index"] = a
            e["pass_first"] = int(a == 0)
            e["pass_end"] = int(a == READS - 1)
            e["pass_"] = j
        elif t in detail["moves"]:
            e["rd_kind"] = 3
            e["rd_row"] = detail["moves"][t]
        if t in detail["staging"]:
            e["cs_rd"] = 1
            e["cs_word"] = detail["staging"][t]
        if t in [p + 4 for p in starts]:
            e["cs_load"] = 1
        if t in detail["beats"]:
            j, b = detail["beats"][t]
            e["lk_kind"] = 2
            e["lk_addr"] = 4 * j + b
        elif t in detail["link"]:
            e["lk_kind"] = 1
            e["lk_addr"] = detail["link"][t][1]
        entries.append(e)
    return entries


FIELDS = [("rd_kind", 2), ("rd_row", 6), ("rd_rot", 6), ("rd_last", 1), ("rd_index", 4),
          ("pass_first", 1), ("pass_end", 1), ("pass_", 3), ("cs_rd", 1), ("cs_word", 6),
          ("cs_load", 1), ("lk_kind", 2), ("lk_addr", 6)]


def write_package(path, step_len, entries):
    lines = [
        "// Slot table of the block-step, generated by model/gen_tables.py.",
        "package slot_table_pkg;",
        f"  localparam int STEP_LEN = {step_len};      // cycles of table time a step (at most 172)",
        f"  localparam int UPDATE_DELAY = {UPDATE_DELAY};   // read at t, its update is written at t + 27",
        f"  localparam int MOVE_DELAY = {MOVE_DELAY};      // move read at t, written in the east PM at t + 5",
        f"  localparam int FILL_KNOWN = {FILL_KNOWN};",
        "",
        "  typedef struct packed {",
        "    logic [1:0] rd_kind;     // read at table time t: 0 none, 1 own, 2 coupled, 3 move",
        "    logic [5:0] rd_row;      // PM row (own, move) or the east neighbour's row (coupled)",
        "    logic [5:0] rd_rot;      // forward rotation: lane k gets element (k + rot) mod 64",
        "    logic       rd_last;     // own read whose update goes east (own-last row)",
        "    logic [3:0] rd_index;    // circulant index 0..14 of the read within its pass",
        "    logic       pass_first;  // first read of a pass",
        "    logic       pass_end;    // last read of a pass",
        "    logic [2:0] pass;        // pass number 0..7 of the read",
        "    logic       cs_rd;       // CSM staging read at t",
        "    logic [5:0] cs_word;     // its word: lanes 8*(word%8) .. +7 of pass word/8",
        "    logic       cs_load;     // lanes copy staging to old state at edge t",
        "    logic [1:0] lk_kind;     // east link use, as written into the east PM/CSM at t: "
        "0 none, 1 posterior row, 2 state beat",
        "    logic [5:0] lk_addr;     // row (kind 1), or 4*pass + beat (kind 2)",
        "  } slot_t;",
        "",
        "  function automatic slot_t slot_entry(input logic [7:0] t);",
        "    slot_t s;",
        "    s = '0;",
        "    case (t)",
    ]
    for t, e in enumerate(entries):
        if not any(e.values()):
            continue
        parts = ", ".join(f"{w}'d{e[name]}" for name, w in FIELDS)
        lines.append(f"      8'd{t}: s = {{{parts}}};")
    lines += [
        "      default: s = '0;",
        "    endcase",
        "    return s;",
        "  endfunction",
        "endpackage",
        "",
    ]
    with open(path, "w") as f:
        f.write("\n".join(lines))


def write_code_data(path, circulants, parity_columns, pass_order, step_len, triple, double):
    lines = [
        "# Generated by model/gen_tables.py.",
        f"Z = {Z}",
        f"COLUMNS = {COLUMNS}",
        f"LAYERS = {LAYERS}",
        f"STEP_LEN = {step_len}",
        f"PARITY_COLUMNS = {parity_columns}",
        f"TRIPLE_OWN_COLUMN = {triple}",
        f"DOUBLE_COUPLED_COLUMN = {double}",
        f"PASS_ORDER = {pass_order}",
        "",
        "# layer, column, kind, shift",
        "CIRCULANTS = [",
    ]
    for l, c, k, s in circulants:
        lines.append(f"    ({l}, {c}, {k!r}, {s}),")
    lines += ["]", ""]
    with open(path, "w") as f:
        f.write("\n".join(lines))


def rst_table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        for cell in row[1:]:
            out.append(f"     - {cell}")
    out.append("")
    return out


def write_code_tables(path, circulants, parity_columns, pass_order, detail, entries, triple, double):
    step_len = detail["step_len"]
    lines = [
        ".. Generated by model/gen_tables.py.",
        "",
        "Forestay-FEC code tables",
        "========================",
        "",
        "These tables are generated together with the slot table package",
        "``slot_table_pkg``. The code and the schedule follow the Forestay-FEC",
        "specification, sections Code and Block-step schedule.",
        "",
        "Base matrix",
        "-----------",
        "",
        "Each entry gives the shift of the circulant that joins a layer to a block",
        "column. ``o`` marks an own circulant (columns of the layer's own block) and",
        "``c`` a coupled one (columns of the previous block). A circulant of shift s",
        "joins check i of its layer to bit (i + s) mod 128 of its column.",
        "",
    ]
    cell = {}
    for l, c, k, s in circulants:
        cell.setdefault((l, c), []).append(("o" if k == "own" else "c") + str(s))
    header = ["column"] + [f"layer {l}" for l in range(LAYERS)] + ["role"]
    rows = []
    for c in range(COLUMNS):
        role = "parity" if c in parity_columns else "information"
        if c == triple:
            role += ", three own"
        if c == double:
            role += ", two coupled"
        rows.append([str(c)] + [" ".join(cell.get((l, c), [])) or "" for l in range(LAYERS)] + [role])
    lines += rst_table(header, rows)
    lines += [
        f"The parity columns are {', '.join(str(c) for c in parity_columns)}. The own part on them",
        "is invertible over GF(2), and the encoder computes each block's parity as",
        "Hp^-1 (Hi x_info + Hc x_prev), where x_prev is the previous block (all zero",
        "at an encoder start). The code has no 4-cycle and no 6-cycle across coupled blocks.",
        "",
        "Channel model",
        "-------------",
        "",
        "The test vectors use BPSK (bit 0 sent as +1) over AWGN with",
        "sigma^2 = 1 / (2 x 0.8 x Eb/N0). A received sample y gives the channel",
        "LLR clamp(floor(4 y / sigma^2 + 0.5), -16, 15), so one LSB is an LLR of 0.5.",
        "",
        "Pass order",
        "----------",
        "",
    ]
    rows = []
    for j, (l, h) in enumerate(pass_order):
        p = detail["starts"][j]
        rows.append([str(j), str(l), str(h), str(p), str(p + READS - 1)])
    lines += rst_table(["pass", "layer", "half", "first read", "last read"], rows)
    lines += [
        f"``STEP_LEN`` is {step_len}. A step has {len(detail['moves'])} moves, 40 posterior rows and",
        "32 state beats on the forward link.",
        "",
        "Row classes",
        "-----------",
        "",
    ]
    rows = []
    upd = detail["updates"]
    moved = {r: m for m, r in detail["moves"].items()}
    for r in range(ROWS):
        times = " ".join(f"{t}{'o' if k == 'own' else 'c'}" for t, k in upd[r])
        if r in detail["own_last"]:
            cls, arrive = "own-last", detail["own_last"][r] + UPDATE_DELAY
            mv = ""
        else:
            cls, mv = "coupled-last", str(moved[r])
            arrive = moved[r] + MOVE_DELAY
        rows.append([str(r), times, cls, mv, str(arrive)])
    lines += ["Update times carry ``o`` for an own and ``c`` for a coupled update.", ""]
    lines += rst_table(["row", "updates", "class", "move", "arrival east"], rows)
    lines += [
        "Slot table",
        "----------",
        "",
        "Times without an entry are idle. ``cs`` gives the CSM word read into the",
        "staging registers, ``load`` the copy into the old state, and ``link`` what",
        "the east neighbour's PM (row) or CSM (beat of a pass) samples at that time.",
        "",
    ]
    kinds = {0: "", 1: "own", 2: "coupled", 3: "move"}
    rows = []
    for t, e in enumerate(entries):
        if not any(e.values()):
            continue
        rd = e["rd_kind"]
        link = ""
        if e["lk_kind"] == 1:
            link = f"row {e['lk_addr']}"
        elif e["lk_kind"] == 2:
            link = f"beat {e['lk_addr'] % 4} of pass {e['lk_addr'] // 4}"
        rows.append([
            str(t), kinds[rd],
            str(e["rd_row"]) if rd else "",
            str(e["rd_rot"]) if rd in (1, 2) else "",
            "1" if e["rd_last"] else "",
            str(e["rd_index"]) if rd in (1, 2) else "",
            str(e["pass_"]) if rd in (1, 2) else "",
            str(e["cs_word"]) if e["cs_rd"] else "",
            "1" if e["cs_load"] else "",
            link,
        ])
    lines += rst_table(["t", "kind", "row", "rot", "last", "index", "pass", "cs", "load", "link"], rows)
    with open(path, "w") as f:
        f.write("\n".join(line.rstrip() for line in lines))


# MAIN

def generate(seed, trials):
    rng = random.Random(seed)
    pass_order = [(j // 2, j % 2) for j in range(PASSES)]
    starts = [PASS_SLOTS * j for j in range(PASSES)]
    best = None
    for _trial in range(trials):
        own, coupled, triple, double = pick_structure(rng)
        parity_columns = pick_parity_columns(rng, own)
        if parity_columns is None:
            continue
        layout = []
        for l in range(LAYERS):
            for c in range(COLUMNS):
                if l in own[c]:
                    layout.append((l, c, "own"))
            for c in range(COLUMNS):
                if l in coupled[c]:
                    layout.append((l, c, "coupled"))
        # every shift of a column has the same parity, so both rows of the column are read in
        # passes of one half each and no row is read in two consecutive passes
        parity = [rng.randrange(2) for _ in range(COLUMNS)]
        circulants = pick_shifts(rng, layout, parity)
        if circulants is None:
            continue
        found = search_orders(rng, circulants, pass_order, starts, rounds=1)
        if found is None:
            continue
        score, orders = found
        if best is None or score < best[0]:
            best = (score, circulants, parity_columns, orders, triple, double)
        if best[0] < STEP_LIMIT:
            break
    if best is None or best[0] > STEP_LIMIT:
        sys.exit("gen_tables: no schedule found")
    score, circulants, parity_columns, orders, triple, double = best
    detail, _ = evaluate(orders, starts, want_detail=True, node_cap=200000)
    return circulants, parity_columns, pass_order, orders, detail, triple, double


def main():
    parser = argparse.ArgumentParser(description="Choose the code and the slot table and write the generated files.")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--trials", type=int, default=20)
    parser.add_argument("--root", default=ROOT)
    args = parser.parse_args()

    circulants, parity_columns, pass_order, orders, detail, triple, double = generate(args.seed, args.trials)
    entries = slot_entries(detail)
    step_len = detail["step_len"]
    write_package(os.path.join(args.root, "rtl", "slot_table_pkg.sv"), step_len, entries)
    write_code_data(os.path.join(args.root, "model", "code_data.py"), circulants, parity_columns,
                    pass_order, step_len, triple, double)
    write_code_tables(os.path.join(args.root, "doc", "code_tables.rst"), circulants, parity_columns,
                      pass_order, detail, entries, triple, double)
    print(f"gen_tables: STEP_LEN {step_len}, {len(detail['moves'])} moves, parity columns {parity_columns}")


if __name__ == "__main__":
    main()
