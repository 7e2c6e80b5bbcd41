#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import textwrap

FIELDS = {"KIND_DATA0": "data 0", "KIND_DATA1": "data 1", "KIND_TAG": "tag", "KIND_LEN": "length"}
FLAG_WORDS = ("MBIST_FAIL_LO", "MBIST_FAIL_HI")
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
MACRO_NAME = re.compile(r"^g_way\[(\d+)\]\.(u_\w+)\.(u_\w+)$")


def fail(message):
    print(f"FAIL mbist-map: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def find_all(pattern, text, path, what):
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        fail(f"no {what} in {path}")
    return found


# package constants, each an integer expression of earlier ones
def read_package(path):
    constants = {}
    for name, expression in find_all(r"^\s*localparam\s+int\s+(\w+)\s*=\s*([^;]+);", read(path), path, "localparam"):
        if not re.fullmatch(r"[\w\s*+\-/()]+", expression):
            fail(f"{path}: unparsed value of {name}: {expression}")
        try:
            constants[name] = int(eval(expression.replace("/", "//"), {"__builtins__": {}}, dict(constants)))
        except (NameError, SyntaxError) as error:
            fail(f"{path}: cannot evaluate {name} = {expression}: {error}")
    for name in ["WAYS", "MACROS", *FIELDS]:
        if name not in constants:
            fail(f"{path}: no {name}")
    return constants


def evaluate(expression, constants, where):
    expression = expression.strip() or "0"
    if not re.fullmatch(r"[\w\s*+\-]+", expression):
        fail(f"{where}: unparsed offset {expression}")
    try:
        return int(eval(expression, {"__builtins__": {}}, dict(constants)))
    except (NameError, SyntaxError) as error:
        fail(f"{where}: cannot evaluate {expression}: {error}")


# the fail flag of macro number w * 4 + kind compares this slice of way w's registers
def read_comparators(path, constants):
    text = read(path)
    if not re.search(r"mismatch\s*<=\s*compare_read\s*\?\s*differs\s*:", text):
        fail(f"{path}: mismatch is not registered straight from differs")
    if not re.search(r"fail_flags\s*<=\s*fail_flags\s*\|\s*mismatch\s*;", text):
        fail(f"{path}: fail flags are not the sticky OR of mismatch")
    slices = {}
    pattern = r"assign\s+differs\[w \* 4 \+ (\w+)\]\s*=\s*\|\(way_data\[w \* WAY_BITS(?:\s*\+\s*([^\]]*?))?\s*\+:\s*(\w+)\]"
    for kind, offset, width in find_all(pattern, text, path, "comparator"):
        if kind not in FIELDS:
            fail(f"{path}: comparator of unknown macro kind {kind}")
        if kind in slices:
            fail(f"{path}: two comparators for {kind}")
        slices[kind] = (evaluate(offset, constants, path), evaluate(width, constants, path))
    if set(slices) != set(FIELDS):
        fail(f"{path}: comparators for {sorted(slices)}, not for every kind")
    return slices


# each way register word, its place in way_data and the macro read bus that loads it
def read_way_registers(path, constants):
    text = read(path)
    widths = {}
    for high, name in re.findall(r"logic\s*\[(\w+)\s*-\s*1\s*:\s*0\]\s*(\w+_word)\s*;", text):
        widths[name] = evaluate(high, constants, path)
    order = find_all(r"assign\s+way_data\[w \* WAY_BITS \+: WAY_BITS\]\s*=\s*\{([^}]*)\}\s*;", text, path, "way_data")
    if len(order) != 1:
        fail(f"{path}: way_data assigned {len(order)} times")
    words = [word.strip() for word in order[0].split(",")]
    places = {}
    offset = 0
    for word in reversed(words):
        if word not in widths:
            fail(f"{path}: no width for way register {word}")
        places[(offset, widths[word])] = word
        offset += widths[word]
    if offset != constants["WAY_BITS"]:
        fail(f"{path}: way registers hold {offset} bits, not WAY_BITS = {constants['WAY_BITS']}")
    buses = dict(find_all(r"^\s*(\w+_word)\s*<=\s*(\w+)\[w \* \w+ \+: \w+\]\s*;", text, path, "way register load"))
    return places, buses


# wrapper instances in the way loop, each with the read bus it drives
def read_wrappers(top_path, rtl_dir):
    text = read(top_path)
    loop = re.search(r"for\s*\(genvar w = 0; w < WAYS; w\+\+\)\s*begin\s*:\s*(\w+)(.*?)\n  end\n", text, re.DOTALL)
    if not loop or loop.group(1) != "g_way":
        fail(f"{top_path}: no g_way loop of the arrays")
    instances = {}
    for module, instance, body in re.findall(r"(uopc_ram_\w+)\s+(u_\w+)\s*\((.*?)\);", loop.group(2), re.DOTALL):
        bus = re.search(r"\.rdata\((\w+)\[", body)
        issue = re.search(r"\.read_issue\(read_issue\[w \* 4 \+ (\w+)\]\)", body)
        if not bus or not issue:
            fail(f"{top_path}: {instance} has no rdata or numbered read_issue connection")
        wrapper_path = f"{rtl_dir}/{module}.sv"
        cells = find_all(r"^\s*(fake\w+)\s+(u_\w+)\s*\(", read(wrapper_path), wrapper_path, "macro instance")
        if len(cells) != 1:
            fail(f"{wrapper_path}: {len(cells)} macro instances, not one")
        instances[bus.group(1)] = (instance, cells[0][1], cells[0][0], issue.group(1))
    if not instances:
        fail(f"{top_path}: no wrapper instances in the g_way loop")
    return instances


def numbering(rtl_dir):
    constants = read_package(f"{rtl_dir}/uopc_pkg.sv")
    slices = read_comparators(f"{rtl_dir}/uopc_mbist.sv", constants)
    places, buses = read_way_registers(f"{rtl_dir}/uopc_lookup.sv", constants)
    wrappers = read_wrappers(f"{rtl_dir}/uopc.sv", rtl_dir)
    if constants["MACROS"] != 4 * constants["WAYS"] or sorted(constants[kind] for kind in FIELDS) != [0, 1, 2, 3]:
        fail("macro kinds are not numbered 0 to 3 within 4 per way")

    kinds = {}
    for kind, place in slices.items():
        if place not in places:
            fail(f"the {kind} comparator reads bits {place[0]} to {sum(place) - 1} of a way, which no way register holds")
        word = places[place]
        if word not in buses or buses[word] not in wrappers:
            fail(f"way register {word} is loaded from no wrapper's read data")
        wrapper, ram, cell, issue = wrappers[buses[word]]

        # the way-register gate of each wrapper carries the macro number too, and the two must agree
        if issue != kind:
            fail(f"the {kind} fail flag compares the read data of {wrapper}, whose read is numbered {issue}")
        kinds[constants[kind]] = (FIELDS[kind], wrapper, ram, cell)

    macros = []
    for number in range(constants["MACROS"]):
        way, kind = divmod(number, 4)
        field, wrapper, ram, cell = kinds[kind]
        macros.append((number, way, field, f"g_way[{way}].{wrapper}.{ram}", cell))
    return macros


# component statements of the layout, which may run over several lines up to their semicolon
def read_layout(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    if not units:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    placed = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if len(words) < 3 or words[0] != "-":
            fail(f"{path}: unparsed component: {' '.join(words)}")
        name = words[1].replace("\\", "")
        placed[name] = (words[2], words[3:])
    return int(units.group(1)), placed


def placement(name, words, dbu, path):
    match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
    if not match or match.group(4) not in ORIENTATIONS:
        fail(f"{path}: macro {name} is not placed: {' '.join(words)}")
    return int(match.group(2)) / dbu, int(match.group(3)) / dbu, ORIENTATIONS[match.group(4)]


def write_map(output, macros, positions, args):
    introduction = (
        "MBIST tests all 48 macros in lockstep and keeps one sticky fail flag per macro. A macro is numbered "
        "4 x way + kind (:ref:`spec-storage`), and its flag is bit n of ``MBIST_FAIL_LO`` for macro n below 32 "
        "and bit n - 32 of ``MBIST_FAIL_HI`` otherwise (:ref:`doc-registers`). The table gives each macro's "
        "instance and its place in the layout, the lower left corner of the placed macro and its orientation. "
        f"The places come from {args.layout}. This page is generated by ``scripts/mbist_map.py`` "
        "(``make mbist-map``), which reads the numbering from the RTL's fail flags and stops if a macro of "
        "the numbering is missing from the layout."
    )
    test = (
        "Every macro runs March C- twice, first with the solid background and then with the checkerboard, "
        "ten operations on each of its 64 words per background. The elements, the data of each bit and the "
        "cycle count are defined in :ref:`spec-mbist`. Started on an idle core, the run took "
        f"{args.cycles:,} ``clk`` cycles from the edge at which the core takes the start command to ``done``, "
        f"in the testbench's ``mbist_cycles`` figure of sign-off run ``{args.run}``."
    )
    lines = [
        f".. Generated by scripts/mbist_map.py from {args.layout_file} and the RTL; edit the generator, not this file.",
        "",
        ".. _doc-mbist-map:",
        "",
        "MBIST map",
        "=========",
        "",
        textwrap.fill(introduction, 100),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 8 22 6 10 30 8 8 8",
        "",
        "   * - Macro",
        "     - Fail flag",
        "     - Way",
        "     - Field",
        "     - Instance",
        "     - x (um)",
        "     - y (um)",
        "     - Orient.",
    ]
    for number, way, field, instance, cell in macros:
        x, y, orientation = positions[instance]
        lines += [
            f"   * - {number}",
            f"     - ``{FLAG_WORDS[number // 32]}[{number % 32}]``",
            f"     - {way}",
            f"     - {field}",
            f"     - ``{instance}``",
            f"     - {x:.3f}",
            f"     - {y:.3f}",
            f"     - {orientation}",
        ]
    lines += ["", "Test", "----", "", textwrap.fill(test, 100), ""]
    with open(output, "w") as target:
        target.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout_file", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--figures", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    macros = numbering(args.rtl)
    dbu, placed = read_layout(args.layout_file)

    # every macro of the layout must be one of the numbering
    expected = {instance: cell for _, _, _, instance, cell in macros}
    cells = set(expected.values())
    problems = []
    for name, (master, _) in placed.items():
        if master not in cells:
            continue
        if not MACRO_NAME.match(name):
            problems.append(f"macro name {name} ({master}) cannot be parsed as g_way[WAY].WRAPPER.MACRO")
        elif name not in expected:
            problems.append(f"macro {name} ({master}) is not in the numbering")
    positions = {}
    for instance, cell in expected.items():
        if instance not in placed:
            problems.append(f"macro {instance} is missing from the layout")
        elif placed[instance][0] != cell:
            problems.append(f"macro {instance} is a {placed[instance][0]}, not a {cell}")
        else:
            positions[instance] = placement(instance, placed[instance][1], dbu, args.layout_file)
    if problems:
        for problem in problems:
            print(f"FAIL mbist-map: {problem}")
        sys.exit(1)

    cycles = None
    try:
        with open(args.figures) as figures:
            for row in csv.DictReader(figures):
                if row.get("figure") == "bench_mbist_cycles":
                    cycles = int(row["value"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read bench_mbist_cycles from {args.figures}: {error}")
    if cycles is None:
        fail(f"no bench_mbist_cycles in {args.figures}")
    args.cycles = cycles

    write_map(args.output, macros, positions, args)
    print(f"PASS mbist-map: {len(macros)} macros placed, map written to {args.output}")


if __name__ == "__main__":
    main()
