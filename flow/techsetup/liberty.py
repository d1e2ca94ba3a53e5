import bisect
import gzip
import re


def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


BRACE = re.compile(r"[{}]")


def groups(text, keyword):
    """Yield (name, body) of every 'keyword (name) { ... }' group, braces matched."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?([\w\[\], ]*?)\"?\s*\)\s*\{" % keyword, text):
        depth = 1
        for brace in BRACE.finditer(text, match.end()):
            depth += 1 if brace.group() == "{" else -1
            if not depth:
                break
        if depth:
            raise IndexError("unbalanced braces after %s (%s)" % (keyword, match.group(1)))
        yield match.group(1), text[match.end():brace.start()]


def attribute(body, name, default=None):
    match = re.search(r"\b%s\s*:\s*\"?([^\";\n]*)\"?\s*;?\s*$" % name, body, re.M)
    return match.group(1).strip() if match else default


def table(body, kind):
    match = re.search(kind + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*"
                      r"index_2\s*\(\"([^\"]*)\"\);\s*values\s*\(([^)]*)\)", body)
    if not match:
        return None
    first = [float(value) for value in match.group(1).split(",")]
    second = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", match.group(3))]
    return first, second, rows


def lookup(lut, slew, load):
    first, second, rows = lut

    def bracket(index, value):
        upper = max(1, min(len(index) - 1, bisect.bisect_left(index, value)))
        return upper - 1, upper, (value - index[upper - 1]) / (index[upper] - index[upper - 1])

    low_row, high_row, row_weight = bracket(first, slew)
    low_col, high_col, col_weight = bracket(second, load)
    near = rows[low_row][low_col] * (1 - col_weight) + rows[low_row][high_col] * col_weight
    far = rows[high_row][low_col] * (1 - col_weight) + rows[high_row][high_col] * col_weight
    return near * (1 - row_weight) + far * row_weight


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.area = float(attribute(body, "area", "0"))
        self.pins = {}
        for pin, pin_body in groups(body, "pin"):
            self.pins[pin] = {
                "direction": attribute(pin_body, "direction"),
                "function": attribute(pin_body, "function"),
                "capacitance": float(attribute(pin_body, "capacitance", "0")),
                "max_capacitance": float(attribute(pin_body, "max_capacitance", "0")),
                "rise": table(pin_body, "cell_rise"),
                "fall": table(pin_body, "cell_fall"),
                "rise_transition": table(pin_body, "rise_transition"),
                "fall_transition": table(pin_body, "fall_transition"),
            }
        self.sequential = None
        for kind in ("ff", "latch"):
            for _, seq_body in groups(body, kind):
                self.sequential = {
                    "kind": kind,
                    "clocked_on": attribute(seq_body, "clocked_on") or attribute(seq_body, "enable"),
                    "next_state": attribute(seq_body, "next_state") or attribute(seq_body, "data_in"),
                    "clear": attribute(seq_body, "clear"),
                    "preset": attribute(seq_body, "preset"),
                }

    def inputs(self):
        return [pin for pin, data in self.pins.items() if data["direction"] == "input"]

    def outputs(self):
        return [pin for pin, data in self.pins.items() if data["direction"] == "output"]


def read_cells(path):
    return {name: Cell(name, body) for name, body in groups(read_text(path), "cell")}
