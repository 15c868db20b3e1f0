"""Pin order of the top level from its abstract LEF: pin_order.py LEF RST"""
import re
import sys
from pathlib import Path

# Port groups by prefix, whole names first
NAMED = {
    "core_clk": "clock",
    "apb_clk": "clock",
    "core_rst_n": "reset",
    "apb_rst_n": "reset",
}
PREFIXES = [
    ("lkp_", "lookup"),
    ("rsp_", "response"),
    ("walk_req_", "walk request"),
    ("walk_fill_", "walk fill"),
    ("inv_", "invalidation"),
    ("apb_", "APB"),
    ("scan_", "scan"),
]

# Edges, each with the direction it is listed in
EDGES = [
    ("west", "north to south"),
    ("north", "west to east"),
    ("south", "west to east"),
    ("east", "north to south"),
]

# Half a database unit
TOLERANCE = 0.0005


def fail(message):
    print(f"pin_order: {message}", file=sys.stderr)
    sys.exit(1)


def group_of(name):
    base = bus_name(name)
    if base in NAMED:
        return NAMED[base]
    for prefix, group in PREFIXES:
        if base.startswith(prefix):
            return group
    fail(f"pin {name} matches no port group")


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def parse_lef(path):
    text = re.sub(r"#[^\n]*", "", path.read_text())
    tokens = text.replace(";", " ; ").split()
    macros = []
    pins = []
    size = None
    origin = (0.0, 0.0)
    position = 0

    def number(index):
        try:
            return float(tokens[index])
        except (IndexError, ValueError):
            fail(f"{path}: number expected after {' '.join(tokens[max(0, index - 3):index])}")

    while position < len(tokens):
        token = tokens[position]
        if token == "MACRO":
            macros.append(tokens[position + 1] if position + 1 < len(tokens) else "")
            position += 2
        elif token == "SIZE" and macros:
            if position + 3 >= len(tokens) or tokens[position + 2] != "BY":
                fail(f"{path}: malformed SIZE")
            size = (number(position + 1), number(position + 3))
            position += 4
        elif token == "ORIGIN" and macros:
            origin = (number(position + 1), number(position + 2))
            position += 3
        elif token == "PIN" and macros:
            pin, position = parse_pin(path, tokens, position, number)
            pins.append(pin)
        else:
            position += 1

    if len(macros) != 1:
        fail(f"{path}: {len(macros)} MACRO statements, expected one")
    if size is None:
        fail(f"{path}: no SIZE for macro {macros[0]}")
    if not pins:
        fail(f"{path}: no PIN in macro {macros[0]}")
    if not any(a == "END" and b == macros[0] for a, b in zip(tokens, tokens[1:])):
        fail(f"{path}: macro {macros[0]} has no END {macros[0]}")
    return macros[0], size, origin, pins


def parse_pin(path, tokens, position, number):
    if position + 1 >= len(tokens):
        fail(f"{path}: PIN without a name")
    name = tokens[position + 1]
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
    layer = None
    position += 2
    while position < len(tokens):
        token = tokens[position]
        if token == "END" and position + 1 < len(tokens) and tokens[position + 1] == name:
            if not pin["shapes"]:
                fail(f"{path}: pin {name} has no RECT")
            return pin, position + 2
        if token == "PIN" or token == "MACRO":
            fail(f"{path}: pin {name} has no END {name}")
        if token == "DIRECTION":
            pin["direction"] = tokens[position + 1]
            position += 2
        elif token == "USE":
            pin["use"] = tokens[position + 1]
            position += 2
        elif token == "LAYER":
            layer = tokens[position + 1]
            position += 2
        elif token == "RECT":
            if layer is None:
                fail(f"{path}: pin {name} has a RECT before any LAYER")
            x0, y0, x1, y1 = (number(position + k) for k in range(1, 5))
            pin["shapes"].append((layer, [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]))
            position += 5
        elif token == "POLYGON":
            fail(f"{path}: pin {name} has a POLYGON, which this script does not read")
        else:
            position += 1
    fail(f"{path}: pin {name} has no END {name}")


def place(pin, size, origin):
    width, height = size
    layers = sorted({layer for layer, _ in pin["shapes"]})
    x0 = min(corners[0] for _, corners in pin["shapes"]) + origin[0]
    y0 = min(corners[1] for _, corners in pin["shapes"]) + origin[1]
    x1 = max(corners[2] for _, corners in pin["shapes"]) + origin[0]
    y1 = max(corners[3] for _, corners in pin["shapes"]) + origin[1]
    touches = []
    if abs(x0) < TOLERANCE:
        touches.append("west")
    if abs(x1 - width) < TOLERANCE:
        touches.append("east")
    if abs(y0) < TOLERANCE:
        touches.append("south")
    if abs(y1 - height) < TOLERANCE:
        touches.append("north")
    if len(touches) != 1:
        fail(f"pin {pin['name']} touches {len(touches)} die edges ({', '.join(touches) or 'none'})")
    return {
        "name": pin["name"],
        "direction": {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(pin["direction"], pin["direction"]),
        "layer": ", ".join(layers),
        "x": (x0 + x1) / 2,
        "y": (y0 + y1) / 2,
        "edge": touches[0],
        "group": group_of(pin["name"]),
    }


def along(pin):
    # Distance from the start of the pin's edge, in the direction of the tables
    if pin["edge"] in ("west", "east"):
        return -pin["y"]
    return pin["x"]


def ports_of(pins):
    # One entry a port, in the order its first pin meets the edge
    ports = {}
    for pin in pins:
        ports.setdefault(bus_name(pin["name"]), []).append(pin)
    return list(ports.items())


def bit_order(members):
    bits = [bit_of(pin["name"]) for pin in members]
    if bits[0] is None or len(bits) == 1:
        return "-"
    if bits == sorted(bits, reverse=True):
        return "MSB first"
    if bits == sorted(bits):
        return "LSB first"
    return "mixed"


def port_text(name, members):
    bits = [bit_of(pin["name"]) for pin in members]
    if bits[0] is None:
        return f"``{name}``"
    return f"``{name}[{max(bits)}:{min(bits)}]``"


def simple_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def coordinate(pin):
    return pin["y"] if pin["edge"] in ("west", "east") else pin["x"]


def write(out_path, lef_path, macro, size, pins, supplies):
    lines = [
        f".. Generated by scripts/pin_order.py (make pin-order) from {lef_path}. Edit the script, not this file.",
        "",
        "Pin order of Jekabpils-STLB",
        "===========================",
        "",
        f"The ``{macro}`` abstract is {size[0]:g} x {size[1]:g} um. Every signal pin is listed below by edge,",
        "in order along the edge, with its layer and the center of its shape measured from the lower-left",
        f"corner of the die. The supply pins ({supplies}) are straps over the die and are not listed.",
        "",
    ]
    by_edge = {edge: sorted((pin for pin in pins if pin["edge"] == edge), key=along) for edge, _ in EDGES}

    lines += ["Ports by edge", "-------------", ""]
    lines += ["Each port is given by the span of its pins along the edge (y on the west and east edges, x on the",
              "north and south), from its first pin to its last in the direction of the edge's table below.",
              "The floorplan gives each group of ports a stretch of its edge, and the pin placer orders the pins",
              "inside it by wire length, so the bits of a bus are in no fixed order (mixed) unless the table says",
              "otherwise.", ""]
    rows = []
    for edge, _ in EDGES:
        for name, members in ports_of(by_edge[edge]):
            span = f"{coordinate(members[0]):.3f}"
            if len(members) > 1:
                span += f" to {coordinate(members[-1]):.3f}"
            rows.append((edge, port_text(name, members), members[0]["group"], members[0]["direction"],
                         members[0]["layer"], len(members), span, bit_order(members)))
    lines += simple_table(("edge", "port", "group", "dir", "layer", "pins", "offset (um)", "bits"), rows)
    lines.append("")

    for edge, direction in EDGES:
        title = f"{edge.capitalize()} edge, {direction}"
        lines += [title, "-" * len(title), ""]
        if not by_edge[edge]:
            lines += ["No pins.", ""]
            continue
        rows = []
        for index, pin in enumerate(by_edge[edge], 1):
            rows.append((index, f"``{pin['name']}``", pin["direction"], pin["layer"],
                         f"{pin['x']:.3f}", f"{pin['y']:.3f}", pin["group"]))
        lines += simple_table(("order", "pin", "dir", "layer", "x (um)", "y (um)", "group"), rows)
        lines.append("")

    out_path.write_text("\n".join(lines))


def main():
    if len(sys.argv) != 3:
        fail("usage: pin_order.py LEF RST")
    lef_path, out_path = Path(sys.argv[1]), Path(sys.argv[2])
    if not lef_path.is_file():
        fail(f"{lef_path}: no such file (make top-views writes it)")

    macro, size, origin, raw_pins = parse_lef(lef_path)
    signals = [pin for pin in raw_pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = ", ".join(f"``{pin['name']}`` on {'/'.join(sorted({layer for layer, _ in pin['shapes']}))}"
                         for pin in raw_pins if pin["use"] in ("POWER", "GROUND"))
    if not signals:
        fail(f"{lef_path}: no signal pins")
    pins = [place(pin, size, origin) for pin in signals]

    write(out_path, lef_path, macro, size, pins, supplies or "none")
    counts = ", ".join(f"{edge} {sum(pin['edge'] == edge for pin in pins)}" for edge, _ in EDGES)
    print(f"PINS {len(pins)} ({counts}) -> {out_path}")


if __name__ == "__main__":
    main()
