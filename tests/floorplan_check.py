#!/usr/bin/env python3
"""Floorplan and scan checks of a placed block against its targets."""

import argparse
import re
import sys

# Floorplan and scan targets by block
TARGETS = {
    "rbf_slice": {
        "utilization": 0.63,
        "utilization_tolerance": 0.02,
        "aspect": 1.5,
        "aspect_tolerance": 0.05,
        "macro_orients": {"N", "FN"},
        "macro_halo": 1.0,
        "pin_channel": (11.0, 13.0),
        "max_layer": "M6",
        "chains": {"clk": 4},
        "pin_sides": [
            ("fill_*", "W"),
            ("flush_*", "E"),
            ("slot_*", "E"),
            ("ctx_*", "E"),
            ("rbus_*", "E"),
            ("bist_busy", "E"),
            ("clk", "E"),
            ("rst_n", "E"),
            ("test_*", "N"),
        ],
        # pins that sit near the middle of their edge, and those on the
        # eastern quarter of the north edge
        "mid_height": ["clk", "rst_n"],
        "mid_tolerance": 0.1,
        "east_quarter": ["test_*"],
    },
    "rbf_cluster": {
        "utilization": None,
        "aspect": None,
        "macro_orients": {"N"},
        "macro_halo": 0.0,
        "max_layer": "M7",
        "chains": {"clk": 4, "reg_clk": 1},
        "slices": 8,
        "slice_channel_max": 12.0,
        "pin_sides": [
            ("fill*", "W"),
            ("wch*", "E"),
            ("ctx_*", "E"),
            ("clk", "E"),
            ("rst_n", "E"),
            ("csr_*", "N"),
            ("reg_*", "N"),
            ("test_*", "N"),
        ],
        "mid_height": ["clk", "rst_n", "wch*"],
        "mid_tolerance": 0.2,
        "east_quarter": [],
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Failures:
    def __init__(self):
        self.items = []
        self.passed = 0

    def check(self, ok, text):
        if ok:
            self.passed += 1
            print(f"PASS {text}")
        else:
            self.items.append(text)
            print(f"FAIL {text}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    sizes.setdefault("__blocks__", set()).add(macro)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y, _, count, _, step, _ = match.groups()
        rows.append((float(x) / units, float(y) / units,
                     (float(x) + int(count) * float(step)) / units))
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            components.append((name, master, status, float(x) / units, float(y) / units, orient))
        else:
            components.append((name, master, "UNPLACED", None, None, None))
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if place:
            pins[match.group(1)] = (layer.group(1) if layer else None,
                                    float(place.group(2)) / units, float(place.group(3)) / units)
        else:
            pins[match.group(1)] = (layer.group(1) if layer else None, None, None)
    layers = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)\b", text.split("END SPECIALNETS")[-1]))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "signal_layers": layers}


def fnmatch_all(pattern, names):
    regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
    return [name for name in names if regex.match(re.sub(r"\\", "", name).split("[")[0])
            or regex.match(re.sub(r"\\", "", name))]


def footprint(sizes, master, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


def check_floorplan(block, targets, design, sizes, failures):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    blocks = sizes.get("__blocks__", set())
    std_area = 0.0
    macro_area = 0.0
    for name, master, status, x, y, orient in design["components"]:
        w, h = sizes[master]
        if master in blocks:
            macro_area += w * h
        elif not master.startswith("FILL") and not master.startswith("DECAP"):
            std_area += w * h
    if targets.get("utilization"):
        utilization = (std_area + macro_area) / (width * height)
        low = targets["utilization"] - targets["utilization_tolerance"]
        high = targets["utilization"] + targets["utilization_tolerance"]
        failures.check(low <= utilization <= high,
                       f"utilization at floorplan {100 * utilization:.1f}% within {100 * low:.0f}-{100 * high:.0f}%")
    if targets.get("aspect"):
        aspect = width / height
        failures.check(abs(aspect - targets["aspect"]) <= targets["aspect_tolerance"],
                       f"outline {width:.2f} x {height:.2f} um, ratio {aspect:.3f} within "
                       f"{targets['aspect']} +- {targets['aspect_tolerance']}")


def check_macros(block, targets, design, sizes, failures):
    blocks = sizes.get("__blocks__", set())
    macros = [c for c in design["components"] if c[1] in blocks]
    boxes = []
    for name, master, status, x, y, orient in macros:
        failures.check(orient in targets["macro_orients"],
                       f"macro {name} orientation {orient} in {sorted(targets['macro_orients'])}")
        w, h = footprint(sizes, master, orient)
        boxes.append((name, master, x, y, x + w, y + h, orient))
        x0, y0, x1, y1 = design["die"]
        failures.check(x >= x0 - 1e-3 and y >= y0 - 1e-3 and x + w <= x1 + 1e-3 and y + h <= y1 + 1e-3,
                       f"macro {name} inside the die")

    # Keep-out: no standard cell within the halo of a macro
    halo = targets["macro_halo"]
    intruders = 0
    for name, master, status, x, y, orient in design["components"]:
        if master in blocks or x is None:
            continue
        w, h = sizes[master]
        for box in boxes:
            if x < box[4] + halo - 1e-3 and x + w > box[2] - halo + 1e-3 and \
               y < box[5] + halo - 1e-3 and y + h > box[3] - halo + 1e-3:
                intruders += 1
                break
    failures.check(intruders == 0, f"no standard cell within {halo} um of a macro ({intruders} found)")

    # Rows beside macros keep the halo too
    bad_rows = 0
    for rx0, ry, rx1 in design["rows"]:
        for box in boxes:
            if rx0 < box[4] + halo - 1e-3 and rx1 > box[2] - halo + 1e-3 and \
               ry < box[5] + halo - 1e-3 and ry + 0.27 > box[3] - halo + 1e-3:
                bad_rows += 1
                break
    failures.check(bad_rows == 0, f"no row within the macro halo ({bad_rows} found)")

    if "pin_channel" in targets:
        low, high = targets["pin_channel"]
        # Pin channels: an MY macro faces the next R0 macro across a gap
        bottom = sorted([b for b in boxes if abs(b[3] - design["die"][1]) < 1e-3], key=lambda b: b[2])
        channels = []
        for left, right in zip(bottom, bottom[1:]):
            if left[6] == "FN" and right[6] == "N":
                channels.append(right[2] - left[4])
        failures.check(len(channels) == 4 and all(low <= gap <= high for gap in channels),
                       f"four pin channels of {low}-{high} um between mirrored pairs: "
                       + ", ".join(f"{gap:.2f}" for gap in channels))
        failures.check(abs(min(b[2] for b in boxes) - design["die"][0]) < 1e-3,
                       "macro row flush with the west core edge")

    if "slices" in targets:
        slices = sorted([b for b in boxes if b[1] == "rbf_slice"], key=lambda b: b[3])
        failures.check(len(slices) == targets["slices"], f"{len(slices)} slices placed")
        failures.check(len({round(b[2], 3) for b in slices}) == 1, "slices in one column")
        failures.check(bool(slices) and slices[0][0] == "u_slice_0", "u_slice_0 at the bottom")
        gaps = [upper[3] - lower[5] for lower, upper in zip(slices, slices[1:])]
        failures.check(all(0 <= gap <= targets["slice_channel_max"] + 1e-3 for gap in gaps),
                       "channels between slices at most "
                       f"{targets['slice_channel_max']} um: " + ", ".join(f"{gap:.2f}" for gap in gaps))


def check_pins(block, targets, design, failures):
    x0, y0, x1, y1 = design["die"]
    pins = design["pins"]

    def side(x, y):
        if abs(x - x0) < 0.5:
            return "W"
        if abs(x - x1) < 0.5:
            return "E"
        if abs(y - y0) < 0.5:
            return "S"
        if abs(y - y1) < 0.5:
            return "N"
        return "inside"

    for pattern, expected in targets["pin_sides"]:
        names = fnmatch_all(pattern, pins)
        wrong = [n for n in names if pins[n][1] is None or side(pins[n][1], pins[n][2]) != expected]
        failures.check(names and not wrong,
                       f"{len(names)} pins {pattern} on the {expected} edge"
                       + (f", not so: {' '.join(wrong[:5])}" if wrong else ""))
    tolerance = targets["mid_tolerance"]
    for pattern in targets["mid_height"]:
        names = fnmatch_all(pattern, pins)
        wrong = [n for n in names if pins[n][2] is None or abs(pins[n][2] - (y0 + y1) / 2) > tolerance * (y1 - y0)]
        failures.check(names and not wrong,
                       f"{len(names)} pins {pattern} within {100 * tolerance:.0f}% of the height from the middle"
                       + (f", not so: {' '.join(wrong[:5])}" if wrong else ""))
    for pattern in targets["east_quarter"]:
        names = fnmatch_all(pattern, pins)
        wrong = [n for n in names if pins[n][1] is None or pins[n][1] < x0 + 0.75 * (x1 - x0) - 1e-3]
        failures.check(names and not wrong, f"pins {pattern} on the eastern quarter")
    top = LAYER_ORDER.index(targets["max_layer"])
    high = [n for n, (layer, _, _) in pins.items() if layer and LAYER_ORDER.index(layer) > top]
    failures.check(not high, f"signal pins at or below {targets['max_layer']}"
                   + (f", not so: {' '.join(high[:5])}" if high else ""))


def check_layers(block, targets, design, settings, failures):
    top = LAYER_ORDER.index(targets["max_layer"])
    high = [layer for layer in design["signal_layers"] if LAYER_ORDER.index(layer) > top]
    failures.check(not high, f"signal wires at or below {targets['max_layer']}")
    if settings:
        failures.check(settings.get("MAX_ROUTING_LAYER") == targets["max_layer"],
                       f"flow routes signals up to {settings.get('MAX_ROUTING_LAYER')}, target {targets['max_layer']}")


def check_chains(block, targets, path, failures):
    chains = {}
    ends = []
    with open(path) as listing:
        for line in listing:
            if line.startswith("#") or line.startswith(" "):
                continue
            index, clock, length, _, _, first, last = line.split()
            chains.setdefault(clock, []).append(int(length))
            ends.append(last)
    for clock, count in targets["chains"].items():
        found = chains.get(clock, [])
        failures.check(len(found) == count and all(length > 0 for length in found),
                       f"{count} scan chains on {clock}: {len(found)} found, lengths {found}")
    failures.check(set(chains) <= set(targets["chains"]), f"chain clocks {sorted(chains)}")
    bad = [end for end in ends if "stage1" in end]
    failures.check(not bad, "no chain ends on a synchronizer's first stage")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--floorplan-def")
    parser.add_argument("--chains")
    parser.add_argument("--settings")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    targets = TARGETS[args.block]
    try:
        sizes = read_lef_sizes(args.lef)
        design = read_def(args.def_file)
        floorplan = read_def(args.floorplan_def) if args.floorplan_def else design
        settings = {}
        if args.settings:
            for line in open(args.settings):
                if "=" in line:
                    key, value = line.strip().split("=", 1)
                    settings[key.strip()] = value.strip()
    except (OSError, AttributeError, KeyError, ValueError) as error:
        print(f"ERROR cannot read the inputs: {error}")
        return 2

    failures = Failures()
    check_floorplan(args.block, targets, floorplan, sizes, failures)
    check_macros(args.block, targets, design, sizes, failures)
    check_pins(args.block, targets, design, failures)
    check_layers(args.block, targets, design, settings, failures)
    if args.chains:
        check_chains(args.block, targets, args.chains, failures)
    else:
        failures.check(False, "scan chain list given")
    print(f"{failures.passed} passed, {len(failures.items)} failed")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
