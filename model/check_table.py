#!/usr/bin/env python3
import argparse
import copy
import importlib.util
import itertools
import os
import sys

import slot_table
from slot_table import KIND_NONE, KIND_OWN, KIND_COUPLED, KIND_MOVE, LINK_ROW, LINK_BEAT

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CODE = os.path.join(ROOT, "model", "code_data.py")

Z = 128
LANES = 64
ROWS = 40
READS = 15
PASSES = 8
STEP_LIMIT = 172


def load_code(path):
    spec = importlib.util.spec_from_file_location("code_data_checked", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def gf2_rank(rows):
    rank = 0
    rows = [r for r in rows if r]
    while rows:
        pivot = rows.pop()
        rank += 1
        low = pivot & -pivot
        rows = [r ^ pivot if r & low else r for r in rows]
        rows = [r for r in rows if r]
    return rank


# CODE

def check_code(code, fail):
    own_cols = {}
    cpl_cols = {}
    for layer, column, kind, shift in code.CIRCULANTS:
        if not 0 <= shift < Z:
            fail("code", f"layer {layer} column {column}: shift {shift} out of range")
        target = own_cols if kind == "own" else cpl_cols
        if kind not in ("own", "coupled"):
            fail("code", f"unknown kind {kind}")
        target.setdefault(layer, []).append(column)
    for layer in range(code.LAYERS):
        own = own_cols.get(layer, [])
        cpl = cpl_cols.get(layer, [])
        if len(own) != 10 or len(set(own)) != 10:
            fail("code", f"layer {layer}: own columns {sorted(own)}")
        if len(cpl) != 5 or len(set(cpl)) != 5:
            fail("code", f"layer {layer}: coupled columns {sorted(cpl)}")
    weights = {}
    for column in range(code.COLUMNS):
        o = sum(column in own_cols.get(l, []) for l in range(code.LAYERS))
        c = sum(column in cpl_cols.get(l, []) for l in range(code.LAYERS))
        weights[column] = (o, c)
    census = sorted(weights.values())
    if census != sorted([(2, 1)] * 18 + [(3, 0), (1, 2)]):
        fail("code", f"column weights {census}")

    # own part on the parity columns, 512 x 512 over GF(2)
    pos = {c: k for k, c in enumerate(code.PARITY_COLUMNS)}
    rows = []
    for layer in range(code.LAYERS):
        for i in range(Z):
            word = 0
            for l, column, kind, shift in code.CIRCULANTS:
                if l == layer and kind == "own" and column in pos:
                    word |= 1 << (pos[column] * Z + (i + shift) % Z)
            rows.append(word)
    rank = gf2_rank(rows)
    if rank != len(code.PARITY_COLUMNS) * Z:
        fail("code", f"own parity part has rank {rank} of {len(code.PARITY_COLUMNS) * Z}")

    # 4- and 6-cycles across coupled blocks
    adj = {}
    for block in range(3):
        for layer, column, kind, shift in code.CIRCULANTS:
            bit = (block if kind == "own" else block - 1, column)
            adj.setdefault((block, layer), {})[bit] = shift
    checks = sorted(adj)
    four = six = 0
    for a, b in itertools.combinations(checks, 2):
        if min(a[0], b[0]) != 0:
            continue
        for x, y in itertools.combinations(sorted(set(adj[a]) & set(adj[b])), 2):
            if (adj[a][x] - adj[b][x] + adj[b][y] - adj[a][y]) % Z == 0:
                four += 1
    for a, b, c in itertools.combinations(checks, 3):
        if min(a[0], b[0], c[0]) != 0:
            continue
        for x in set(adj[a]) & set(adj[b]):
            for y in set(adj[b]) & set(adj[c]):
                for w in set(adj[c]) & set(adj[a]):
                    if len({x, y, w}) == 3 and (adj[a][x] - adj[b][x] + adj[b][y] - adj[c][y]
                                                + adj[c][w] - adj[a][w]) % Z == 0:
                        six += 1
    if four or six:
        fail("code", f"{four} 4-cycles and {six} 6-cycles")
    return weights


# TABLE

def check_table(table, code, weights, fail):
    D = table.update_delay
    M = table.move_delay
    L = table.step_len
    if D != 27 or M != 5 or table.fill_known != 127:
        fail("params", f"UPDATE_DELAY {D}, MOVE_DELAY {M}, FILL_KNOWN {table.fill_known}")
    if L > STEP_LIMIT:
        fail("params", f"STEP_LEN {L} above {STEP_LIMIT}")
    for t in table.entries:
        if not 0 <= t < L:
            fail("params", f"entry at {t} outside the step")

    # passes
    reads = {t: e for t, e in table.entries.items() if e["rd_kind"] in (KIND_OWN, KIND_COUPLED)}
    by_pass = {}
    for t in sorted(reads):
        by_pass.setdefault(reads[t]["pass"], []).append(t)
    starts = []
    for j in range(PASSES):
        times = by_pass.get(j, [])
        if len(times) != READS or times != list(range(times[0], times[0] + READS)):
            fail("pass", f"pass {j}: reads at {times}")
            starts.append(times[0] if times else 0)
            continue
        starts.append(times[0])
        for a, t in enumerate(times):
            e = reads[t]
            if e["rd_index"] != a:
                fail("pass", f"pass {j}: read at {t} has index {e['rd_index']}, not {a}")
            if e["pass_first"] != (a == 0) or e["pass_end"] != (a == READS - 1):
                fail("pass", f"pass {j}: first/last flags wrong at {t}")
    for j in range(1, PASSES):
        if starts[j] < starts[j - 1] + 16:
            fail("pass", f"pass {j} starts at {starts[j]}, less than 16 after pass {j - 1}")
    for t, e in table.entries.items():
        if e["rd_kind"] not in (KIND_OWN, KIND_COUPLED):
            if e["pass_first"] or e["pass_end"] or e["rd_index"] or e["rd_last"] or e["pass"]:
                fail("pass", f"pass fields set at {t} without a read")
        if e["rd_kind"] == KIND_COUPLED and e["rd_last"]:
            fail("class", f"coupled read at {t} marked last")
        if e["rd_kind"] in (KIND_OWN, KIND_COUPLED, KIND_MOVE) and e["rd_row"] >= ROWS:
            fail("pass", f"row {e['rd_row']} at {t}")
    last_read = [p + READS - 1 for p in starts]

    # reads against the code
    for j, (layer, half) in enumerate(code.PASS_ORDER):
        expect = []
        for l, column, kind, shift in code.CIRCULANTS:
            if l == layer:
                expect.append((KIND_OWN if kind == "own" else KIND_COUPLED,
                               2 * column + (half + shift) % 2, ((half + shift) // 2) % LANES))
        got = [(reads[t]["rd_kind"], reads[t]["rd_row"], reads[t]["rd_rot"]) for t in by_pass.get(j, [])]
        if sorted(expect) != sorted(got):
            fail("code", f"pass {j} (layer {layer}, half {half}) reads do not match the code")

    # row updates
    updates = {r: [] for r in range(ROWS)}
    for t, e in reads.items():
        updates[e["rd_row"]].append((t, e["rd_kind"]))
    moves = {}
    for t, e in table.entries.items():
        if e["rd_kind"] == KIND_MOVE:
            moves.setdefault(e["rd_row"], []).append(t)
            if e["rd_rot"]:
                fail("move", f"move at {t} with a rotation")
    for r in range(ROWS):
        updates[r].sort()
        own = sum(k == KIND_OWN for _t, k in updates[r])
        cpl = len(updates[r]) - own
        if (own, cpl) != weights[r // 2]:
            fail("rows", f"row {r}: {own} own and {cpl} coupled updates, column has {weights[r // 2]}")
        if not updates[r]:
            fail("rows", f"row {r} never updated")
            updates[r] = [(0, KIND_OWN)]

    # read after write
    for r in range(ROWS):
        for (t0, _k0), (t1, _k1) in zip(updates[r], updates[r][1:]):
            if t1 < t0 + D + 1:
                fail("raw", f"row {r}: update at {t1} reads before the write of {t0} at {t0 + D}")

    # classes, moves and arrivals
    arrival = {}
    last_access = {}
    local_writes = {}
    for r in range(ROWS):
        u_last, kind = updates[r][-1]
        lasts = [t for t, _k in updates[r] if reads[t]["rd_last"]]
        writes = [t + D for t, _k in updates[r]]
        if kind == KIND_OWN:
            if lasts != [u_last]:
                fail("class", f"own-last row {r}: rd_last at {lasts}, expected {u_last}")
            if r in moves:
                fail("class", f"own-last row {r} has moves at {moves[r]}")
            arrival[r] = u_last + D
            last_access[r] = u_last
            local_writes[r] = writes[:-1]
        else:
            if lasts:
                fail("class", f"coupled-last row {r}: rd_last at {lasts}")
            ms = moves.get(r, [])
            if len(ms) != 1:
                fail("class", f"coupled-last row {r}: moves at {ms}")
                arrival[r] = u_last + D
                last_access[r] = u_last
                local_writes[r] = writes
                continue
            m = ms[0]
            if m < u_last + D + 1:
                fail("move", f"row {r}: move at {m} before the write of {u_last} at {u_last + D}")
            arrival[r] = m + M
            last_access[r] = m
            local_writes[r] = writes
    for r in range(ROWS):
        first = min([t for t, _k in updates[r]] + moves.get(r, []))
        if L + first < arrival[r] + 1:
            fail("step", f"row {r}: next step reads at {L + first}, row arrives at {arrival[r]}")
        if arrival[r] <= last_access[r]:
            fail("overwrite", f"row {r}: arrives at {arrival[r]}, last access at {last_access[r]}")
        if local_writes[r] and arrival[r] <= max(local_writes[r]):
            fail("overwrite", f"row {r}: arrives at {arrival[r]}, local write at {max(local_writes[r])}")

    # PM write port
    writes = [t + D for t in reads] + [t + M for ts in moves.values() for t in ts]
    for w in sorted(set(writes)):
        if writes.count(w) > 1:
            fail("port", f"{writes.count(w)} PM writes at {w}")
    top = max(writes) if writes else 0

    # forward link
    link_rows = {t: e["lk_addr"] for t, e in table.entries.items() if e["lk_kind"] == LINK_ROW}
    expect_rows = {}
    for r, a in arrival.items():
        if a in expect_rows:
            fail("link", f"rows {expect_rows[a]} and {r} arrive at {a}")
        expect_rows[a] = r
    beat_times = {t: e["lk_addr"] for t, e in table.entries.items() if e["lk_kind"] == LINK_BEAT}
    for t in set(beat_times) & set(expect_rows):
        fail("link", f"state beat and row {expect_rows[t]} at {t}")
    if link_rows != expect_rows:
        diff = sorted(set(link_rows.items()) ^ set(expect_rows.items()))
        fail("link", f"link rows differ from the arrivals at {diff[:6]}")
    for t, e in table.entries.items():
        if e["lk_kind"] > LINK_BEAT:
            fail("link", f"link kind {e['lk_kind']} at {t}")

    # CSM
    csm = {}

    def use(t, what):
        if t in csm:
            fail("csm", f"CSM at {t}: {csm[t]} and {what}")
        csm[t] = what

    staging = {t: e["cs_word"] for t, e in table.entries.items() if e["cs_rd"]}
    loads = sorted(t for t, e in table.entries.items() if e["cs_load"])
    if loads != [p + 4 for p in starts]:
        fail("csm", f"loads at {loads}, expected {[p + 4 for p in starts]}")
    beats = {}
    for t, a in beat_times.items():
        j, b = divmod(a, 4)
        if (j, b) in beats:
            fail("beat", f"beat {b} of pass {j} twice")
        beats[(j, b)] = t
        use(t, f"beat {a}")
        use(t + 1, f"beat {a} upper word")
        if t + 1 >= L:
            fail("beat", f"beat {a} at {t} writes past the step")
    for j in range(PASSES):
        for b in range(4):
            if (j, b) not in beats:
                fail("beat", f"beat {b} of pass {j} missing")
                continue
            w = beats[(j, b)]
            hi = last_read[j + 1] + 9 if j + 1 < PASSES else L - 2
            if not last_read[j] + 10 <= w <= hi:
                fail("beat", f"beat {b} of pass {j} at {w}, outside {last_read[j] + 10}..{hi}")
    words = {}
    for t, word in staging.items():
        use(t, f"staging read {word}")
        if word in words:
            fail("csm", f"word {word} read twice")
        words[word] = t
    for j in range(PASSES):
        for q in range(8):
            word = 8 * j + q
            if word not in words:
                fail("csm", f"word {word} never read")
                continue
            t = words[word]
            if j == 0:
                ok = t >= starts[PASSES - 1] + 4 or t <= starts[0] + 2
                # a read in the tail serves the next step
                when = t - L if t >= starts[PASSES - 1] + 4 else t
            else:
                ok = starts[j - 1] + 4 <= t <= starts[j] + 2
                when = t
            if not ok:
                fail("csm", f"word {word} read at {t}, outside the staging window of pass {j}")
            b = q // 2
            if (j, b) in beats:
                w = beats[(j, b)]
                if not when < w:
                    fail("csm", f"word {word} read at {t} after this step's beat at {w}")
                if not w + 1 < when + L:
                    fail("csm", f"word {word} read at {t} before the previous step's beat at {w}")
    for t0 in range(L):
        count = sum(1 for t in range(t0, t0 + 16) if t in csm)
        if count > 16:
            fail("csm", f"{count} CSM accesses from {t0}")

    # write-back distances
    for j in range(PASSES):
        ws = [t + D for t in range(starts[j], starts[j] + READS)]
        if min(ws) - last_read[j] != 13 or max(ws) - last_read[j] != 27:
            fail("pass", f"pass {j}: write-back distances {min(ws) - last_read[j]}, {max(ws) - last_read[j]}")

    # FIFO entries
    for t0 in reads:
        for t1 in reads:
            if t0 < t1 and (t1 - t0) % 64 == 0 and t1 + 5 <= t0 + 21:
                fail("fifo", f"FIFO entry {t0 % 64} reused by {t1} before {t0} is consumed")

    need = max([top] + [w + 1 for w in beat_times]) + 1
    if L != need:
        fail("params", f"STEP_LEN {L}, the last access needs {need}")
    return {"step_len": L, "moves": sum(len(v) for v in moves.values()),
            "own_last": sum(1 for r in range(ROWS) if updates[r][-1][1] == KIND_OWN),
            "beats": len(beat_times), "rows": len(link_rows)}


def prove(table, code):
    failures = []

    def fail(category, text):
        failures.append((category, text))

    weights = check_code(code, fail)
    summary = check_table(table, code, weights, fail)
    return failures, summary


# SELF-TEST

def corrupt_variants(table):
    """Copies of the table, each with one fault that the proof must find."""
    entries = table.entries
    variants = []

    def variant(name, change, expect):
        bad = copy.deepcopy(table)
        change(bad.entries, bad)
        variants.append((name, bad, expect))

    read_fields = ["rd_kind", "rd_row", "rd_rot", "rd_last", "rd_index", "pass_first", "pass_end", "pass"]
    reads = sorted(t for t, e in entries.items() if e["rd_kind"] in (KIND_OWN, KIND_COUPLED))
    moves = sorted(t for t, e in entries.items() if e["rd_kind"] == KIND_MOVE)
    lasts = sorted(t for t, e in entries.items() if e["rd_last"])
    beats = sorted(t for t, e in entries.items() if e["lk_kind"] == LINK_BEAT)
    staging = sorted(t for t, e in entries.items() if e["cs_rd"])

    def blank():
        return {name: 0 for name, _w in slot_table.FIELDS}

    def earlier(es, _tb):
        # the row of a pass-4 read swaps places with the read 10 cycles before it
        t = reads[4 * READS + 12]
        a, b = es[t], es.setdefault(t - 10, blank())
        a["rd_row"], b["rd_row"] = b["rd_row"], a["rd_row"]
        a["rd_kind"], b["rd_kind"] = b["rd_kind"], a["rd_kind"]
        a["rd_rot"], b["rd_rot"] = b["rd_rot"], a["rd_rot"]
    variant("read 10 cycles earlier", earlier, {"raw"})

    def drop_move(es, _tb):
        es[moves[0]]["rd_kind"] = KIND_NONE
        es[moves[0]]["rd_row"] = 0
    variant("move dropped", drop_move, {"class"})

    def early_move(es, _tb):
        t = moves[-1]
        e = es.pop(t)
        target = es.setdefault(t - 30, blank())
        if target["rd_kind"] == KIND_NONE:
            target["rd_kind"], target["rd_row"] = KIND_MOVE, e["rd_row"]
        es[t] = {k: (v if k not in read_fields else 0) for k, v in e.items()}
    variant("move too early", early_move, {"move"})

    def clear_last(es, _tb):
        es[lasts[0]]["rd_last"] = 0
    variant("last flag cleared", clear_last, {"class"})

    def beat_on_read(es, _tb):
        t = beats[5]
        e = es[t]
        kind, addr = e["lk_kind"], e["lk_addr"]
        e["lk_kind"] = e["lk_addr"] = 0
        target = es.setdefault(staging[20], blank())
        target["lk_kind"], target["lk_addr"] = kind, addr
    variant("beat on a staging read", beat_on_read, {"csm"})

    def late_staging(es, _tb):
        t = staging[12]
        e = es[t]
        word = e["cs_word"]
        e["cs_rd"] = e["cs_word"] = 0
        target = es.setdefault(t + 40, blank())
        target["cs_rd"], target["cs_word"] = 1, word
    variant("staging read out of its window", late_staging, {"csm"})

    def short_step(_es, tb):
        tb.step_len -= 4
    variant("STEP_LEN too short", short_step, {"params"})

    def swap_link(es, _tb):
        rows = sorted(t for t, e in es.items() if e["lk_kind"] == LINK_ROW)
        a, b = es[rows[3]], es[rows[9]]
        a["lk_addr"], b["lk_addr"] = b["lk_addr"], a["lk_addr"]
    variant("link rows swapped", swap_link, {"link"})

    return variants


def self_test(table, code):
    failures, _summary = prove(table, code)
    if failures:
        print("check_table: self-test needs a clean table")
        return False
    ok = True
    for name, bad, expect in corrupt_variants(table):
        found, _ = prove(bad, code)
        cats = {c for c, _t in found}
        hit = expect <= cats
        ok &= hit
        first = found[0][1] if found else "nothing found"
        print(f"check_table: self-test {name}: {'caught' if hit else 'MISSED'} ({first})")
    return ok


def main():
    parser = argparse.ArgumentParser(description="Prove the schedule rules over the generated slot table and code.")
    parser.add_argument("--package", default=slot_table.PACKAGE)
    parser.add_argument("--code", default=CODE)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    table = slot_table.load(args.package)
    code = load_code(args.code)
    if args.self_test:
        sys.exit(0 if self_test(table, code) else 1)
    failures, summary = prove(table, code)
    for category, text in failures:
        print(f"check_table: FAIL {category}: {text}")
    if failures:
        print(f"check_table: {len(failures)} violations")
        sys.exit(1)
    print(f"check_table: PASS, STEP_LEN {summary['step_len']}, {summary['own_last']} own-last rows, "
          f"{summary['moves']} moves, {summary['rows']} rows and {summary['beats']} beats on the link")


if __name__ == "__main__":
    main()
