#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views_liberty.py  Timing model against the block's own STA
# ----------------------------------------------------------------------------
# Usage: check_views_liberty.py wrapper LIB WRAPPER_OUT
#        check_views_liberty.py compare CORNER LIB BLOCK_TABLE MODEL_TABLE
import re
import sys
from pathlib import Path

# An arc may differ from the block's STA by 50 ps or 1% of its value,
# whichever is more. The model's clock-to-output tables lie some 20 to 50 ps
# above the block's own timing at ss, and the output pin's capacitance is
# added to the load again when the model is used.
TOLERANCE_NS  = 0.050
TOLERANCE_PCT = 1.0
EXCLUDED      = {"clk_core": "clock", "pclk": "clock", "test_mode": "held by case analysis",
                 "scan_en": "held by case analysis", "rst_n": "bounded by set_max_delay",
                 "presetn": "bounded by set_max_delay"}
TOKEN         = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


# ----------------------------------------------------------------------------
# Liberty reader: groups, simple and complex attributes
# ----------------------------------------------------------------------------
class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attributes, self.groups = kind, args, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    # A simple attribute may end at the line's end without its semicolon.
    text = re.sub(r"^(\s*\w+\s*:[^;{}\n]*?)\s*$", r"\1 ;", text, flags=re.M)
    return TOKEN.findall(text)


def parse(text):
    stream = tokens(text)
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def arguments():
        values = []
        while stream[position] != ")":
            word = take()
            if word != ",":
                values.append(word.strip('"'))
        take()
        return values

    def body(group):
        while stream[position] != "}":
            name = take()
            if stream[position] == ":":
                take()
                value = []
                while stream[position] != ";":
                    value.append(take().strip('"'))
                take()
                group.attributes[name] = " ".join(value)
            elif stream[position] == "(":
                take()
                values = arguments()
                if stream[position] == "{":
                    take()
                    child = Group(name, values)
                    body(child)
                    take()
                    group.groups.append(child)
                else:
                    if stream[position] == ";":
                        take()
                    group.attributes[name] = values
            else:
                raise ValueError(f"unexpected '{stream[position]}' after {name}")

    name = take()
    if name != "library" or take() != "(":
        raise ValueError("no library group")
    library = Group("library", arguments())
    if take() != "{":
        raise ValueError("library group has no body")
    body(library)
    return library


def pins(cell):
    found = []
    for group in cell.groups:
        if group.kind == "pin":
            found.append(group)
        elif group.kind == "bus":
            found += group.find("pin")
    return found


def corner_conditions(corner):
    match = re.fullmatch(r"\w+_(n?)(\d+)C_(\d)v(\d+)", corner)
    if not match:
        raise ValueError(f"corner {corner} is not of the form ss_100C_1v60")
    sign, degrees, volts, fraction = match.groups()
    return (-1 if sign else 1) * float(degrees), float(f"{volts}.{fraction}")


# ----------------------------------------------------------------------------
# Wrapper netlist for the model
# ----------------------------------------------------------------------------
def wrapper(lib_path, out_path):
    library = parse(Path(lib_path).read_text())
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{lib_path} holds {len(cells)} cells, not one")
    cell = cells[0]
    ports = {}
    for pin in pins(cell):
        name = pin.args[0]
        base, _, index = name.partition("[")
        entry = ports.setdefault(base, [pin.attributes.get("direction"), set()])
        if index:
            entry[1].add(int(index.rstrip("]")))
    lines = [f"module views_model_top ({', '.join(sorted(ports))});"]
    for base in sorted(ports):
        direction, indices = ports[base]
        if direction not in ("input", "output", "inout"):
            raise ValueError(f"pin {base} has no direction")
        width = f" [{max(indices)}:{min(indices)}]" if indices else ""
        lines.append(f"  {direction}{width} {base};")
    connections = ", ".join(f".{base}({base})" for base in sorted(ports))
    lines += [f"  {cell.args[0]} u_block ({connections});", "endmodule", ""]
    Path(out_path).write_text("\n".join(lines))
    print(f"check_views_liberty: wrapper for {cell.args[0]} with {len(ports)} ports in {out_path}")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def table(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError(f"{path}: unreadable line '{line}'")
        port, clock, check, edge, slack = fields
        rows[(port, clock, check, edge)] = None if slack == "none" else float(slack)
    return rows


def compare(corner, lib_path, block_path, model_path):
    name = f"check_views_liberty_{corner}"
    failures, notes = [], []
    library = parse(Path(lib_path).read_text())
    temperature, voltage = corner_conditions(corner)
    if abs(float(library.attributes.get("nom_temperature", "nan")) - temperature) > 0.5 \
            or abs(float(library.attributes.get("nom_voltage", "nan")) - voltage) > 0.005:
        failures.append(f"library {library.args[0]} is at {library.attributes.get('nom_temperature')} C "
                        f"and {library.attributes.get('nom_voltage')} V, not {corner}")

    periods = {}
    for line in Path(block_path + ".clocks").read_text().splitlines():
        clock, period, _ = line.split("\t")
        periods[clock] = float(period)
    directions = {}
    for line in Path(block_path + ".pairs").read_text().splitlines():
        port, direction, clock = line.split("\t")
        directions[(port, clock)] = direction
    block, model = table(block_path), table(model_path)
    timed = {(port, clock) for (port, clock, _, _), slack in block.items() if slack is not None}

    # Arcs of the model against the clocks that reach each port in the block.
    arcs = set()
    for pin in pins(library.find("cell")[0]):
        port = pin.args[0]
        if port in EXCLUDED:
            continue
        for timing in pin.find("timing"):
            arcs.add((port, timing.attributes.get("related_pin"), timing.attributes.get("timing_type")))
    for port, clock in sorted(timed):
        kinds = ("setup_rising", "hold_rising") if directions[(port, clock)] == "input" else ("rising_edge",)
        for kind in kinds:
            if (port, clock, kind) not in arcs:
                failures.append(f"{port}: no {kind} arc to {clock} in the model")
    for port, clock, kind in sorted(arcs):
        if (port, clock) not in timed:
            failures.append(f"{port}: {kind} arc to {clock} in the model, but the block has no such path")

    judged, worst = 0, (0.0, "")
    for key, block_slack in sorted(block.items()):
        port, clock, check, edge = key
        label = f"{port} {check} {edge} from {clock}"
        if key not in model:
            failures.append(f"{label}: not timed on the model")
            continue
        model_slack = model[key]
        if block_slack is None and model_slack is None:
            continue
        if block_slack is None or model_slack is None:
            failures.append(f"{label}: {'only the model' if block_slack is None else 'only the block'} has a path")
            continue
        difference = model_slack - block_slack
        arc = periods[clock] - block_slack if check == "setup" else -block_slack
        limit = max(TOLERANCE_NS, TOLERANCE_PCT / 100 * abs(arc))
        judged += 1
        if abs(difference) > abs(worst[0]):
            worst = (difference, label)
        if abs(difference) > limit:
            failures.append(f"{label}: model {model_slack:+.3f} ns, block {block_slack:+.3f} ns, "
                            f"{difference:+.3f} ns over the tolerance of {limit:.3f} ns")
    if not judged:
        failures.append("no arc was compared")

    # With OCV: the block's derated STA against the model under the same
    # derates on its cell delays. Positive is optimism of the model.
    derated_block, derated_model = table(block_path + ".derated"), table(model_path + ".derated")
    spread = {}
    for key, block_slack in derated_block.items():
        model_slack = derated_model.get(key)
        if block_slack is None or model_slack is None:
            continue
        side = directions[key[:2]] + " " + key[2]
        if side not in spread or model_slack - block_slack > spread[side][0]:
            spread[side] = (model_slack - block_slack, key[0])
    if spread:
        notes.append("with 5% OCV on the model's cell delays, the model's slack exceeds the block's derated STA by at most: "
                     + ", ".join(f"{side} {value:+.3f} ns ({port})" for side, (value, port) in sorted(spread.items())))
    notes.append("not compared: " + ", ".join(f"{port} ({reason})" for port, reason in EXCLUDED.items()))

    summary = (f"{judged} arcs on {len(timed)} port and clock pairs, worst difference {worst[0]:+.3f} ns "
               f"({worst[1] or 'none'}), tolerance {TOLERANCE_NS * 1000:.0f} ps or {TOLERANCE_PCT:g}%")
    for note in notes:
        print(f"note: {note}")
    for failure in failures[:20]:
        print(f"error: {failure}")
    if failures:
        print(f"{name}: FAIL {len(failures)} faults, first {failures[0]}; {summary}")
        return 1
    print(f"{name}: PASS {summary}")
    return 0


if __name__ == "__main__":
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    try:
        if command == "wrapper" and len(sys.argv) == 4:
            wrapper(sys.argv[2], sys.argv[3])
            sys.exit(0)
        if command == "compare" and len(sys.argv) == 6:
            sys.exit(compare(*sys.argv[2:]))
    except (OSError, ValueError, IndexError, KeyError, StopIteration) as error:
        corner = sys.argv[2] if command == "compare" else "wrapper"
        print(f"check_views_liberty_{corner}: FAIL cannot run: {error}")
        sys.exit(1)
    sys.exit("usage: check_views_liberty.py wrapper LIB OUT | compare CORNER LIB BLOCK MODEL")
