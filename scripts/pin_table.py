#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table.py           Pin timing of two sets of timing models
# ----------------------------------------------------------------------------

"""Usage: pin_table.py BEFORE_DIR AFTER_DIR [BEFORE_NAME AFTER_NAME]

Each folder holds felis_ppe_ss.lib, felis_ppe_ss_min.lib, felis_ppe_ff.lib and
felis_ppe_ff_min.lib as make views writes them. Prints, in ps, the worst
setup at SS (late model) and the worst hold at FF (early model) of each group
of inputs, the latest clock-to-output at SS (late model) and the earliest at
FF (early model) of each group of outputs at its load (8 fF for the trigger,
4 fF for the others), and the earliest and latest insertion of each clock's
rising edge at SS and FF."""

import fnmatch
import re
import sys

INPUTS = [
    ("``probe_*``", ["probe_*"]),
    ("AHB inputs", ["ahb_haddr*", "ahb_htrans*", "ahb_hwrite", "ahb_hsize*", "ahb_hwdata*", "ahb_hready",
                    "ahb_hsel"]),
    ("``rst_core_n``", ["rst_core_n"]),
    ("``hresetn``", ["hresetn"]),
]
OUTPUTS = [
    ("``pred_*``, ``win_*``", ["pred_*", "win_*"]),
    ("``trig_over_budget``", ["trig_over_budget"]),
    ("AHB outputs", ["ahb_hreadyout", "ahb_hresp", "ahb_hrdata*"]),
]
CLOCKS = ["clk_core", "hclk"]

# Output loads of FELIS-PPE Specification, section 11, in fF
LOADS = {"trig_*": 8.0}


def table_value(block, load):
    """A scalar table's value, or a table over load interpolated at load."""
    values = [float(v) for v in re.search(r'values\("([^"]+)"\)', block).group(1).split(",")]
    index = re.search(r'index_1\("([^"]+)"\)', block)
    if index is None:
        return values[0]
    loads = [float(v) for v in index.group(1).split(",")]
    if len(loads) != len(values):
        raise ValueError("a table of more than one index")
    for low, high, first, second in zip(loads, loads[1:], values, values[1:]):
        if low <= load <= high:
            return first + (second - first) * (load - low) / (high - low)
    raise ValueError(f"load {load} fF outside the table")


def parse(path, loads):
    """Arcs of a Liberty file: {pin: [(timing_type, [values])]}, with output
    tables taken at the pin's load from loads ({pattern: fF})."""
    text = open(path).read()
    arcs = {}
    pin_re = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{', re.M)
    starts = [(m.start(), m.group(1)) for m in pin_re.finditer(text)]
    if not starts:
        sys.exit(f"FAIL no pin in {path}")
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        load = next((value for pattern, value in loads.items() if fnmatch.fnmatch(name.split("[")[0], pattern)), 4.0)
        for timing in re.split(r'\btiming\(\)\s*\{', body)[1:]:
            kind = re.search(r'timing_type\s*:\s*(\w+)', timing)
            blocks = re.findall(r'\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\)\s*\{([^}]*)\}', timing)
            # A clock's insertion is that of its rising, active edge
            if kind is not None and kind.group(1).endswith("clock_tree_path"):
                blocks = [block for block in blocks if block[0] == "cell_rise"]
            try:
                values = [table_value(block, load) for _, block in blocks]
            except (AttributeError, ValueError) as error:
                sys.exit(f"FAIL unparsed timing arc of pin {name} in {path}: {error}")
            if kind is None or not values:
                sys.exit(f"FAIL unparsed timing arc of pin {name} in {path}")
            arcs.setdefault(name, []).append((kind.group(1), values))
    return arcs


def matching(arcs, patterns, kinds):
    values = []
    for pin, pin_arcs in arcs.items():
        base = pin.split("[")[0]
        if not any(fnmatch.fnmatch(pin, p) or fnmatch.fnmatch(base, p) for p in patterns):
            continue
        for kind, numbers in pin_arcs:
            if kind in kinds:
                values.extend(numbers)
    return values


def worst(models, folder, label, patterns, model, kinds, pick):
    values = matching(models[model], patterns, kinds)
    if not values:
        sys.exit(f"FAIL no {' or '.join(sorted(kinds))} arc for {label} in {folder}")
    return pick(values)


def figures(folder):
    models = {name: parse(f"{folder}/felis_ppe_{name}.lib", LOADS) for name in ("ss", "ss_min", "ff", "ff_min")}
    rows = []
    for label, patterns in INPUTS:
        for figure, model, kind in (("setup, SS", "ss", "setup_rising"), ("hold, FF", "ff_min", "hold_rising")):
            rows.append((label, figure, f"{worst(models, folder, label, patterns, model, {kind}, max):.1f}"))
    for label, patterns in OUTPUTS:
        for figure, model, pick in (("output, latest SS", "ss", max), ("output, earliest FF", "ff_min", min)):
            rows.append((label, figure, f"{worst(models, folder, label, patterns, model, {'rising_edge'}, pick):.1f}"))
    for clock in CLOCKS:
        for corner, late_model, early_model in (("SS", "ss", "ss_min"), ("FF", "ff", "ff_min")):
            earliest = worst(models, folder, clock, [clock], early_model, {"min_clock_tree_path"}, min)
            latest = worst(models, folder, clock, [clock], late_model, {"max_clock_tree_path"}, max)
            rows.append((f"{clock} insertion, {corner}", "earliest, latest", f"{earliest:.1f}, {latest:.1f}"))
    return rows


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__)
    names = sys.argv[3:5] if len(sys.argv) == 5 else ["before", "after"]
    before = figures(sys.argv[1])
    after = figures(sys.argv[2])
    widths = (37, 19, 13, 13)
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(text.ljust(w) for text, w in zip(["Pins", "Figure", *names], widths)).rstrip())
    print(rule)
    for (label, figure, old), (_, _, new) in zip(before, after):
        print("  ".join(text.ljust(w) for text, w in zip([label, figure, old, new], widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
