"""usage: eco_netlist.py BASE_FINAL.v PATCHED_SYNTH.v OUT.v [REGISTER_PREFIX ..], also writing OUT_pairs.txt"""

import os
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+[ \t]|[^\s(]+)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
KEYWORDS = {"module", "input", "output", "wire", "assign", "inout"}
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def instances(text):
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        yield match, master, name.strip().lstrip("\\"), dict(PIN.findall(body))


def is_register(master):
    return master.startswith(("DFF", "SDF", "DLL", "DHL", "ICG"))


def is_macro(master):
    return master.startswith(("fakeram", "fakeregfile"))


def base_chains(text):
    driver = {}
    cells = {}
    for _, master, name, pins in instances(text):
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (name, pin)

    # scan input of every scan flop and latch, traced back through buffers and inverters to a flop, a latch
    # or a port, with the number of inversions on the way
    def source(net):
        inverted = False
        while net in driver:
            name, pin = driver[net]
            master, pins = cells[name]
            if master.startswith(("BUF", "HB", "INV")):
                inverted ^= master.startswith("INV")
                net = pins["A"]
                continue
            return ("cell", name, inverted)
        return ("port", net, inverted)

    scan = {}
    for name, (master, pins) in cells.items():
        if master.startswith("SDF"):
            scan[name] = (master, source(pins["SI"]))
        elif master.startswith("DLL"):
            scan[name] = (master, source(pins["D"]), pins["CLK"], pins["Q"])
    ends = {}
    for net in list(driver) + [p for p in re.findall(r"scan_out\[\d+\]", text)]:
        if net.startswith("scan_out["):
            ends[net] = source(net)
    return cells, scan, ends


def kept_cones(base_cells, driver, patterns):
    """The input cones of the base's registers that match the patterns, cut at registers, macros and ports:
    the cells, and the nets at the cut with the register or port that drives each."""
    cells = {}
    leaves = {}
    roots = {}
    for name, (master, pins) in base_cells.items():
        if is_register(master) and any(name.startswith(pattern) for pattern in patterns):
            roots[name] = pins["D"].strip()
    stack = list(roots.values())
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            leaves[net] = ("port", net)
            continue
        name, pin = driver[net]
        master, pins = base_cells[name]
        if is_register(master):
            leaves[net] = ("register", name, pin)
            continue
        if is_macro(master):
            raise SystemExit(f"kept cone reaches macro {name}")
        cells[name] = (master, pins)
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUTS:
                stack.append(input_net.strip())
    return roots, cells, leaves


# Synthesis names a register after its signal and its cell type. A register whose reset the patch changes keeps
# its signal but can get another type, so it is paired with the one register of the base that has its signal.
def paired_names(base_cells, patched_registers):
    def signal(name):
        return name.split("$_")[0]

    base_registers = {}
    for name, (master, _) in base_cells.items():
        if is_register(master) and "$_" in name:
            base_registers.setdefault(signal(name), []).append(name)
    paired = {}
    for name in patched_registers:
        if name in base_cells:
            continue
        candidates = [base for base in base_registers.get(signal(name), []) if base not in patched_registers]
        if len(candidates) == 1:
            paired[name] = candidates[0]
    return paired


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


# Every register that the base holds becomes the base's scan flop again, with its scan input taken from the
# same chain neighbour, the lockup latches are copied, and each scan output is driven by the end of its chain.
# Registers named by a prefix keep the base's own input cone, cell for cell. Gates and nets of the patched
# netlist get the prefix eco_, so that none pairs with a base cell by name.
def main(base_path, patched_path, out_path, *kept_patterns):
    base = open(base_path).read()
    patched = open(patched_path).read()
    base_cells, scan, ends = base_chains(base)
    base_driver = {}
    for name, (master, pins) in base_cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                base_driver[net.strip()] = (name, pin)
    kept_roots, kept_cells, kept_leaves = kept_cones(base_cells, base_driver, kept_patterns)

    ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+);", patched, re.M))

    def net_name(net):
        net = net.strip()
        if net.startswith("{"):
            return "{ " + ", ".join(net_name(part) for part in net.strip("{} ").split(",")) + " }"
        if not net or re.match(r"\d+'", net):
            return net
        root = net.split("[")[0].lstrip("\\").strip()
        if root in ports:
            return net
        plain = net.lstrip("\\").rstrip()
        return escape("eco_" + plain)

    # register outputs of the patched netlist, by register name
    patched_registers = {name for _, master, name, _ in instances(patched) if is_register(master)}
    paired = paired_names(base_cells, patched_registers)
    output_net = {}
    for _, master, name, pins in instances(patched):
        if is_register(master):
            output_net[paired.get(name, name)] = pins.get("QN", pins.get("Q"))

    inverters = []

    # a kept cone's nets keep the base's names, and its cut nets are the patched netlist's
    def kept_net(net):
        net = net.strip()
        if net not in kept_leaves:
            return escape(net.lstrip("\\").rstrip()) if net.startswith("\\") else net
        leaf = kept_leaves[net]
        if leaf[0] == "port":
            return net
        if leaf[1] not in output_net:
            raise SystemExit(f"kept cone reads register {leaf[1]}, which the patched netlist lacks")
        return net_name(output_net[leaf[1]])

    def chain_net(origin):
        kind, name, inverted = origin
        if kind == "port":
            net = name
        elif base_cells[name][0].startswith("DLL"):
            net = name + "_q"
        else:
            net = net_name(output_net[name])
        if not inverted:
            return net
        index = len(inverters)
        inverters.append(f"  INVx1_ASAP7_75t_R eco_scan_inverter_{index}(\n    .A({net}),\n"
                         f"    .Y(eco_scan_inverted_{index})\n  );\n")
        return f"eco_scan_inverted_{index}"

    pieces = []
    last = 0
    swapped = kept = 0
    for match, master, name, pins in instances(patched):
        pieces.append(patched[last:match.start()])
        last = match.end()
        connections = {pin: net_name(net) for pin, net in pins.items()}
        if is_register(master) or is_macro(master):
            name = paired.get(name, name)
            cell_name = escape(name)
            if name in scan and master.startswith("DFF"):
                master = scan[name][0]
                connections["SE"] = "scan_en"
                connections["SI"] = chain_net(scan[name][1])
                swapped += 1
            else:
                kept += 1
            if name in kept_roots:
                connections["D"] = kept_net(kept_roots[name])
        else:
            cell_name = escape("eco_" + name)
        if "scan_out[" in pins.get("Y", ""):
            connections["A"] = chain_net(ends[pins["Y"]])
        body = ",\n".join(f"    .{pin}({net})" for pin, net in connections.items())
        pieces.append(f"  {master} {cell_name}(\n{body}\n  );\n")
    tail = patched[last:]

    # lockup latches of the base, clocked from the port of their clock
    lockups = []
    wires = []
    for name, entry in scan.items():
        if not entry[0].startswith("DLL"):
            continue
        master, origin, clock, _ = entry
        clock_port = "pclk" if clock.endswith("pclk") else "clk"
        lockups.append(f"  {master} {escape(name)}(\n    .CLK({clock_port}),\n    .D({chain_net(origin)}),\n"
                       f"    .Q({name}_q)\n  );\n")
        wires.append(f"  wire {name}_q;\n")
    wires += [f"  wire eco_scan_inverted_{index};\n" for index in range(len(inverters))]

    # the kept cones, cell for cell as the base holds them
    cone_cells = []
    kept_wires = set()
    for name, (master, pins) in kept_cells.items():
        connections = {pin: kept_net(net) for pin, net in pins.items()}
        for net in connections.values():
            if not net.startswith("eco_") and net.split("[")[0] not in ports:
                kept_wires.add(net)
        body = ",\n".join(f"    .{pin}({net})" for pin, net in connections.items())
        cone_cells.append(f"  {master} {escape(name)}(\n{body}\n  );\n")
    wires += [f"  wire {net};\n" for net in sorted(kept_wires)]
    lockups += cone_cells
    tail = tail.replace("endmodule", "".join(lockups + inverters) + "endmodule", 1)
    head = "".join(pieces)

    # rename the declared wires too
    def wire_line(match):
        width, names = match.group(1) or "", match.group(2)
        renamed = ", ".join(net_name(n) for n in names.split(","))
        return f"  wire {width}{renamed};"

    head = re.sub(r"^  wire (\[\d+:\d+\] )?(.*?);", wire_line, head, flags=re.M)
    head = head.replace("\nendmodule", "\nendmodule")
    first_cell = head.find(");\n", head.find("module")) + 3
    head = head[:first_cell] + "".join(wires) + head[first_cell:]
    open(out_path, "w").write(head + tail)
    with open(os.path.splitext(out_path)[0] + "_pairs.txt", "w") as pairs:
        pairs.writelines(f"{old} {new}\n" for new, old in paired.items())
    print(f"scan flops {swapped}, registers left as synthesized {kept}, lockups {len(lockups) - len(kept_cells)}, "
          f"inverted links {len(inverters)}, kept cone cells {len(kept_cells)} for {len(kept_roots)} registers, "
          f"registers paired by signal {len(paired)}: {', '.join(f'{new} as {old}' for new, old in paired.items())}")


if __name__ == "__main__":
    main(*sys.argv[1:])
