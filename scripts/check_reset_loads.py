#!/usr/bin/env python3
# ==============================================================================
# check_reset_loads.py    Registers without reset loaded under a reset
# ==============================================================================
"""Reads the flattened yosys JSON netlist of the hub (after proc, flatten and
opt_dff) and the module and input lists that yosys printed before
flattening. A register that no reset clears, but whose data or enable cone
holds an asynchronously asserted reset net combinationally, can take a word
in the clock edge where the reset falls while its neighbours do not. Every
such register bit in an instance of the checked modules fails, unless a line
of the table matches it or it samples the reset: it is the only bit of its
instance left under that reset, it has no enable and its data cone does not
hold its own output, so it is loaded afresh in every cycle and cannot keep a
split. Registers of other modules are counted per module and listed
with --list-outside.

Reset nets are the pins of the asynchronous-reset flip-flops and every net
named like rst_n, arst_n, rst_core_n or wr_rst_n. A register counts as reset
when its asynchronous or synchronous reset pin has the reset in its cone.
Memory write enables and write addresses are checked like registers.

Each line of the table holds "waived" (analysed and safe) or "listed" (a
known fault kept visible), a shell pattern on the register name, a shell
pattern on the reset net name and the reason, tab separated. An entry that
matches nothing fails, and so do a netlist without registers or reset nets,
a hierarchy listing without instances, a combinational loop and any cell
type not handled here."""

import argparse
import fnmatch
import json
import re
import sys

RESET_NAME = re.compile(r"(^|_)a?rst(_[a-z0-9]+)?_n$")

# Plain registers, registers with a reset, memories
FLOP_DATA = {
    "$dff": ("D",), "$dffe": ("D", "EN"),
}
FLOP_RESET = {
    "$adff": ("ARST",), "$adffe": ("ARST",),
    "$sdff": ("SRST",), "$sdffe": ("SRST",), "$sdffce": ("SRST",),
    "$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR"),
}
FLOP_RESET_DATA = {
    "$adff": ("D",), "$adffe": ("D", "EN"),
    "$sdff": ("D",), "$sdffe": ("D", "EN"), "$sdffce": ("D", "EN"),
    "$dffsr": ("D",), "$dffsre": ("D", "EN"),
}
ASYNC_PINS = {
    "$adff": ("ARST",), "$adffe": ("ARST",),
    "$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR"),
}
MEMORY_WRITE = {
    "$memwr": ("EN", "ADDR"), "$memwr_v2": ("EN", "ADDR"),
    "$mem": ("WR_EN", "WR_ADDR"), "$mem_v2": ("WR_EN", "WR_ADDR"),
    "DP16KD": ("WEA", "WEB") + tuple(f"ADA{n}" for n in range(14)),
}
MEMORY_OTHER = {"$memrd", "$memrd_v2", "$meminit", "$meminit_v2"}

# Device primitives, LUT4 the only combinational one
PRIMITIVES = {"DCCA", "DELAYF", "DP16KD", "EHXPLLL", "IDDRX1F", "ODDRX1F", "USRMCLK"}
COMBINATIONAL_PRIMITIVES = {"LUT4"}

BOUNDARY = set(FLOP_DATA) | set(FLOP_RESET) | set(MEMORY_WRITE) | MEMORY_OTHER | PRIMITIVES


def read_waivers(path):
    waivers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split("\t")
            if len(fields) != 4 or not all(field.strip() for field in fields) \
                    or fields[0] not in ("waived", "listed"):
                raise ValueError(f"{path}:{number}: expected waived or listed, register, "
                                 "reset and reason")
            waivers.append(fields)
    return waivers


def read_hierarchy(path, top):
    """Instance path to module name, and the input ports by flat name, from
    the module and input lists of a design read with --keep-hierarchy,
    where yosys names each module module$top.path."""
    instances = {"": top}
    inputs = set()
    module = re.compile(r"^\s+\\?([A-Za-z_][A-Za-z0-9_]*)\$" + re.escape(top) + r"\.(\S+)$")
    port = re.compile(r"^\\?([A-Za-z_][A-Za-z0-9_]*)(?:\$" + re.escape(top) + r"\.(\S+))?/\\?(\S+)$")
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            match = module.match(text)
            if match:
                instances[match.group(2)] = match.group(1)
                continue
            match = port.match(text)
            if match and (match.group(2) or match.group(1) == top):
                inputs.add(f"{match.group(2)}.{match.group(3)}" if match.group(2) else match.group(3))
    return instances, inputs


def module_of(name, instances):
    parts = name.split(".")
    for length in range(len(parts) - 1, -1, -1):
        prefix = ".".join(parts[:length])
        if prefix in instances:
            return prefix, instances[prefix]
    return "", instances[""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--hierarchy", required=True,
                        help="yosys ls and select -list i:* output before flatten")
    parser.add_argument("--table", required=True)
    parser.add_argument("--check", nargs="+", required=True, help="modules whose registers are judged")
    parser.add_argument("--list-outside", action="store_true")
    options = parser.parse_args()

    try:
        waivers = read_waivers(options.table)
        instances, inputs = read_hierarchy(options.hierarchy, options.top)
        with open(options.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"check_reset_loads: {error}")
        return 2

    if len(instances) < 2 or not inputs:
        print(f"check_reset_loads: {options.hierarchy} lists no instance or no input of {options.top}")
        return 2
    missing = sorted(set(options.check) - set(instances.values()))
    if missing:
        print(f"check_reset_loads: no instance of {', '.join(missing)}")
        return 2

    module = design.get("modules", {}).get(options.top)
    if module is None:
        print(f"check_reset_loads: no module {options.top} in {options.netlist}")
        return 2
    cells = module["cells"]

    unknown = sorted({cell["type"] for cell in cells.values()
                      if cell["type"] not in BOUNDARY | COMBINATIONAL_PRIMITIVES
                      and (not cell["type"].startswith("$")
                           or re.search(r"latch|\$sr$|\$ff$|\$aldff|\$mem", cell["type"]))})
    if unknown:
        print(f"check_reset_loads: cell types not handled: {', '.join(unknown)}")
        return 2

    # -------------------------------------------------------------------------
    # Drivers and net names
    # -------------------------------------------------------------------------

    driver = {}
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = name

    names = {}
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index, len(net["bits"])))

    def bit_name(bit, prefer_deep=True, source=None):
        """The deepest name of a register bit that is not an input port is
        the one its own module gives it. Reset nets take their top name.
        A register's output can also run into a deeper module under a name
        of that module's own, so names in instances of the module that the
        register's source file is named after come first."""
        candidates = [entry for entry in names.get(bit, []) if entry[0] not in inputs]
        if not candidates:
            candidates = names.get(bit)
        if source and candidates:
            owner = re.sub(r"\.sv$", "", source.split(":")[0].split("/")[-1])
            own = [entry for entry in candidates if module_of(entry[0], instances)[1] == owner]
            candidates = own or candidates
        if not candidates:
            return f"bit {bit}"
        depth = (lambda entry: (entry[0].count("."), -len(entry[0]))) if prefer_deep else \
                (lambda entry: (-entry[0].count("."), -len(entry[0])))
        name, index, width = max(candidates, key=depth)
        return name if width == 1 else f"{name}[{index}]"

    # -------------------------------------------------------------------------
    # Reset nets
    # -------------------------------------------------------------------------

    reset_bits = set()
    for name, net in module["netnames"].items():
        if RESET_NAME.search(name.split(".")[-1]):
            reset_bits.update(bit for bit in net["bits"] if isinstance(bit, int))
    for cell in cells.values():
        for port in ASYNC_PINS.get(cell["type"], ()):
            reset_bits.update(bit for bit in cell["connections"][port] if isinstance(bit, int))
    if not reset_bits:
        print("check_reset_loads: no reset nets in the netlist")
        return 2

    reset_index = {bit: number for number, bit in enumerate(sorted(reset_bits))}
    reset_label = [bit_name(bit, prefer_deep=False) for bit in sorted(reset_bits)]

    # -------------------------------------------------------------------------
    # Combinational cones
    # -------------------------------------------------------------------------

    cone = {}
    open_bits = set()
    loops = []

    def fan_in(bit):
        owner = driver.get(bit)
        if owner is None or cells[owner]["type"] in BOUNDARY:
            return []
        cell = cells[owner]
        return [b for port, direction in cell["port_directions"].items() if direction == "input"
                for b in cell["connections"][port] if isinstance(b, int)]

    def reach(start):
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in cone:
                stack.pop()
                continue
            inputs = fan_in(bit)
            if bit not in open_bits:
                open_bits.add(bit)
                stack.extend(b for b in inputs if b not in cone and b not in open_bits)
                loops.extend(bit for b in inputs if b in open_bits and b not in cone)
                continue
            stack.pop()
            open_bits.discard(bit)
            mask = 1 << reset_index[bit] if bit in reset_index else 0
            for b in inputs:
                mask |= cone.get(b, 0)
            cone[bit] = mask
        return cone[start]

    def holds(start, target):
        """Whether the combinational cone of start holds the net target."""
        seen = set()
        stack = [start]
        while stack:
            bit = stack.pop()
            if bit == target:
                return True
            if bit in seen:
                continue
            seen.add(bit)
            stack.extend(fan_in(bit))
        return False

    def settle(bits):
        mask = 0
        for bit in bits:
            if isinstance(bit, int):
                mask |= reach(bit)
        return mask

    # -------------------------------------------------------------------------
    # Registers and memory writes
    # -------------------------------------------------------------------------

    registers = in_scope = 0
    loaded = []
    fresh = {}
    for name, cell in cells.items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind in FLOP_DATA or kind in FLOP_RESET:
            reset_mask = settle(b for port in FLOP_RESET.get(kind, ()) for b in connections[port])
            shared = settle(connections["EN"]) if "EN" in connections else 0
            for index, bit in enumerate(connections["Q"]):
                registers += 1
                register = bit_name(bit, source=cell.get("attributes", {}).get("src"))
                if module_of(register, instances)[1] in options.check:
                    in_scope += 1
                mask = (shared | settle([connections["D"][index]])) & ~reset_mask
                if mask:
                    loaded.append((register, mask))
                    if "EN" not in connections:
                        fresh[register] = (connections["D"][index], bit)
        elif kind in MEMORY_WRITE:
            mask = settle(b for port in MEMORY_WRITE[kind] for b in connections.get(port, []))
            if mask:
                memory = cell.get("parameters", {}).get("MEMID", name).lstrip("\\")
                loaded.append((f"{memory} (memory)", mask))
    if not registers:
        print("check_reset_loads: no registers in the netlist")
        return 2
    if loops:
        print(f"check_reset_loads: combinational loop through {bit_name(loops[0])}")
        return 2

    # -------------------------------------------------------------------------
    # Verdict
    # -------------------------------------------------------------------------

    per_instance = {}
    for register, mask in loaded:
        instance, _ = module_of(register, instances)
        for number in range(len(reset_label)):
            if mask >> number & 1:
                per_instance.setdefault((instance, number), []).append(register)

    used = [0] * len(waivers)
    failed = waived = listed = sampled = 0
    outside = {}
    for (instance, number), registers_loaded in sorted(per_instance.items()):
        kind = instances.get(instance, options.top)
        reset = reset_label[number]
        if kind not in options.check:
            outside.setdefault(kind, []).extend((register, reset) for register in registers_loaded)
            continue

        # Table entries first, then a single bit left that is loaded in every
        # cycle is a sampler
        open_registers = []
        for register in registers_loaded:
            match = next((number for number, (_, pattern, reset_pattern, _) in enumerate(waivers)
                          if fnmatch.fnmatchcase(register, pattern)
                          and fnmatch.fnmatchcase(reset, reset_pattern)), None)
            if match is None:
                open_registers.append(register)
                continue
            used[match] += 1
            entry_kind, reason = waivers[match][0], waivers[match][3]
            if entry_kind == "waived":
                waived += 1
            else:
                listed += 1
            label = "waived  " if entry_kind == "waived" else "listed miss"
            print(f"{label} {register}  ({kind}) under {reset}: {reason}")

        candidate = open_registers[0] if len(open_registers) == 1 else None
        if candidate in fresh and not (isinstance(fresh[candidate][0], int)
                                       and holds(fresh[candidate][0], fresh[candidate][1])):
            sampled += 1
            print(f"sampler  {open_registers[0]}  samples {reset}")
            continue
        for register in open_registers:
            failed += 1
            print(f"FAIL     {register}  ({kind}) loaded under {reset}, which does not reset it")

    for number, count in enumerate(used):
        if not count:
            failed += 1
            print(f"FAIL     {waivers[number][0]} entry {waivers[number][1]} under "
                  f"{waivers[number][2]} matches no register")

    for kind in sorted(outside):
        print(f"outside  {kind}: {len(outside[kind])} register bits loaded under a reset, not judged")
        if options.list_outside:
            for register, reset in outside[kind]:
                print(f"         {register} under {reset}")

    checked = sum(1 for kind in instances.values() if kind in options.check)
    print(f"reset_loads: {registers} register bits, {len(reset_label)} reset bits, "
          f"{checked} instances of the checked modules holding {in_scope} register bits, "
          f"{sampled} samplers, {waived} waived, {listed} in listed misses")
    print(f"{in_scope - failed - listed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
