import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, "rtl", "slot_table_pkg.sv")

FIELDS = [("rd_kind", 2), ("rd_row", 6), ("rd_rot", 6), ("rd_last", 1), ("rd_index", 4),
          ("pass_first", 1), ("pass_end", 1), ("pass", 3), ("cs_rd", 1), ("cs_word", 6),
          ("cs_load", 1), ("lk_kind", 2), ("lk_addr", 6)]

KIND_NONE, KIND_OWN, KIND_COUPLED, KIND_MOVE = 0, 1, 2, 3
LINK_NONE, LINK_ROW, LINK_BEAT = 0, 1, 2


class SlotTable:
    def __init__(self, step_len, update_delay, move_delay, fill_known, entries):
        self.step_len = step_len
        self.update_delay = update_delay
        self.move_delay = move_delay
        self.fill_known = fill_known
        self.entries = entries    # table time -> dict of fields, only times with an entry

    def at(self, t):
        return self.entries.get(t, {name: 0 for name, _w in FIELDS})

    def passes(self):
        """Reads of each pass in slot order: list of (t, kind, row, rot, index)."""
        found = {}
        for t in sorted(self.entries):
            e = self.entries[t]
            if e["rd_kind"] in (KIND_OWN, KIND_COUPLED):
                found.setdefault(e["pass"], []).append((t, e["rd_kind"], e["rd_row"], e["rd_rot"], e["rd_index"]))
        return [found.get(j, []) for j in range(max(found) + 1)] if found else []


def parse(text):
    params = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text))
    entries = {}
    for t, body in re.findall(r"8'd(\d+)\s*:\s*s\s*=\s*\{([^}]*)\}\s*;", text):
        values = [v.strip() for v in body.split(",")]
        if len(values) != len(FIELDS):
            raise ValueError(f"slot {t}: {len(values)} fields")
        e = {}
        for (name, width), v in zip(FIELDS, values):
            m = re.fullmatch(r"(\d+)'d(\d+)", v)
            if not m or int(m.group(1)) != width or int(m.group(2)) >= 1 << width:
                raise ValueError(f"slot {t}: bad field {name} = {v}")
            e[name] = int(m.group(2))
        t = int(t)
        if t in entries:
            raise ValueError(f"slot {t} given twice")
        entries[t] = e
    return SlotTable(int(params["STEP_LEN"]), int(params["UPDATE_DELAY"]), int(params["MOVE_DELAY"]),
                     int(params["FILL_KNOWN"]), entries)


def load(path=PACKAGE):
    with open(path) as f:
        return parse(f.read())
