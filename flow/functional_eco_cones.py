"""The edits of a functional ECO, from the patched RTL's synthesis.

No tool computes a functional patch, so this script writes one: it reads the netlist that synthesis made of the
patched RTL and the released final netlist, takes the registers that the patch changes (named by pattern), and copies
into the layout the fan-in cone of each such register's D pin and of its clock gate's enable, and of the reset pin of
each register named by --reset-registers (a register whose reset the patch changes, a synchronizer that runs through a
reset with its reset pin tied inactive). A cone ends at nets that
both netlists share by name of a pin: a macro's input pin (so that a tap sits after the layout's hold delay cells at
the macro), a macro's output pin, a register's or clock gate's output, and a pad's core-side output. Buffers of the
synthesized netlist are passed through, not copied; every other gate is copied once, however many cones share it.

New cells and nets are named PREFIX_cell_N and PREFIX_net_N (--prefix, the ECO's name).

Output: a Tcl file of edit commands that flow/functional_eco.tcl carries out on the released routed database, and a
report of the registers, clock gates and cells. The script stops with an error where the two netlists disagree in a
way the copy can't follow (a register missing from the layout, a layout clock gate that also clocks a register
outside the change, two enables for one layout clock gate).
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bB][01xXzZ]+|\d+|[()\[\]{}.,;:]")

PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate")
REGISTER = ("sg13g2_dfr", "sg13g2_sdfr", "sg13g2_dlh", "sg13g2_dll", "sg13g2_slgcp")
CLOCK_GATE = "sg13g2_slgcp"
CLOCK_PASS = ("sg13g2_buf_", "sg13g2_inv_")


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """A flat structural netlist: instances with pin -> net bits, and each net's driver and loads."""

    def __init__(self, path, outputs):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = set()
        text = open(path).read()
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        ranges = {}
        i = 0
        n = len(tokens)

        def reference():
            nonlocal i
            token = tokens[i]
            if token == "{":
                i += 1
                bits = []
                while tokens[i] != "}":
                    if tokens[i] == ",":
                        i += 1
                        continue
                    bits.extend(reference())
                i += 1
                return bits
            if re.match(r"\d+'", token):
                raise ValueError(f"{path}: a constant in a connection is not read")
            net = name_of(token)
            i += 1
            if i < n and tokens[i] == "[":
                bit = tokens[i + 1]
                if tokens[i + 2] != "]":
                    raise ValueError(f"{path}: a part select of {net} is not read")
                i += 3
                return [f"{net}[{bit}]"]
            if ranges.get(net):
                high, low = ranges[net]
                step = -1 if high >= low else 1
                return [f"{net}[{k}]" for k in range(high, low + step, step)]
            return [net]

        while i < n:
            token = tokens[i]
            if token == "module":
                i += 2
                while tokens[i] != ";":
                    i += 1
                i += 1
                continue
            if token in ("input", "output", "wire", "inout"):
                kind = token
                i += 1
                width = None
                if tokens[i] == "[":
                    width = (int(tokens[i + 1]), int(tokens[i + 3]))
                    i += 5
                while tokens[i] != ";":
                    if tokens[i] != ",":
                        ranges[name_of(tokens[i])] = width
                        if kind != "wire":
                            self.ports.add(name_of(tokens[i]))
                    i += 1
                i += 1
                continue
            if token == "assign":
                raise ValueError(f"{path}: assign statements are not read")
            if token == "endmodule":
                i += 1
                continue
            cell = name_of(token)
            inst = name_of(tokens[i + 1])
            i += 3
            pins = {}
            while tokens[i] != ")":
                if tokens[i] == ",":
                    i += 1
                    continue
                pin = name_of(tokens[i + 1])
                i += 3
                bits = [] if tokens[i] == ")" else reference()
                i += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    width = len(bits)
                    for k, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - k}]"] = bit
            i += 2
            self.cells[inst] = cell
            self.pins[inst] = pins
            for pin, net in pins.items():
                if is_output(cell, pin, outputs):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))


def liberty_outputs(paths):
    """Output pins of every cell of the given Liberty files, with a bus's pins as name[k]."""
    outputs = defaultdict(set)
    for path in paths:
        cell = None
        text = open(path).read()
        for m in re.finditer(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)|^\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{"
                             r"|^\s*direction\s*:\s*\"?(\w+)", text, re.M):
            if m.group(1):
                cell = m.group(1)
                last = None
            elif m.group(2):
                last = m.group(3)
            elif m.group(4) and cell and last:
                if m.group(4) == "output":
                    outputs[cell].add(last)
                last = None
    return outputs


def is_output(cell, pin, outputs):
    base = pin.split("[")[0]
    return pin in outputs.get(cell, ()) or base in outputs.get(cell, ())


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth", required=True, help="netlist of the patched RTL")
    parser.add_argument("--final", required=True, help="the released final netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--registers", action="append", required=True,
                        help="pattern of the changed registers' instance names")
    parser.add_argument("--reset-registers", action="append", default=[],
                        help="pattern of the registers whose reset pin's cone is copied as well")
    parser.add_argument("--prefix", required=True, help="name of the ECO, the prefix of its new cells and nets")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = liberty_outputs(args.liberty)
    synth = Netlist(args.synth, outputs)
    final = Netlist(args.final, outputs)

    def is_macro(cell):
        return cell.startswith("RM_")

    def is_pad(cell):
        return cell.startswith("sg13g2_IOPad")

    registers = sorted(inst for inst, cell in synth.cells.items()
                       if cell.startswith(REGISTER) and not cell.startswith(CLOCK_GATE)
                       and any(fnmatch.fnmatchcase(inst, p) for p in args.registers))
    if not registers:
        sys.exit("functional_eco_cones: no register matches the patterns")
    # A register keeps its name; the suffix after '$' names the kind of flop that synthesis chose, which the patch
    # may change (a bit that test mode holds at 0 becomes a flop with a synchronous clear).
    final_register = {}
    for inst, cell in final.cells.items():
        if cell.startswith(REGISTER):
            final_register.setdefault(inst.split("$")[0], inst)
    missing = [r for r in registers if r.split("$")[0] not in final_register]
    if missing:
        sys.exit(f"functional_eco_cones: {len(missing)} changed registers are not in the layout, e.g. {missing[0]}")

    def layout_name(inst):
        return final_register[inst.split("$")[0]]

    copies = {}            # synthesized instance -> new instance name
    target = [None]        # the layout register or clock gate whose cone is being copied: new cells start beside it
    new_nets = {}          # synthesized net -> new net name
    commands = []
    leaves = defaultdict(int)

    def wrapper_of(name):
        """The wrapper (or unit) that holds a layout register or clock gate: its name up to the last dot."""
        return (name or "").split("$")[0].rsplit(".", 1)[0]

    def common_prefix(a, b):
        count = 0
        for x, y in zip(a, b):
            if x != y:
                break
            count += 1
        return count

    def leaf(net, tap_macro=True):
        """The layout reference of a shared net, or None when the net is made by a gate to be copied."""
        # A net that feeds several macros (one write bus for two buffers) is tapped at the pin of the macro whose
        # wrapper holds the register being copied: in the layout each macro's pin has a net of its own behind its
        # hold delay cells.
        macro_loads = [(inst, pin) for inst, pin in synth.loads.get(net, ()) if is_macro(synth.cells[inst])]
        if macro_loads and tap_macro:
            inst, pin = max(macro_loads, key=lambda load: (common_prefix(load[0], target[0] or ""), load))
            leaves["macro input pin"] += 1
            return ("pin", inst, pin)
        if net in synth.ports:
            leaves["port"] += 1
            return ("port", net)
        source = synth.driver.get(net)
        if source is None:
            raise ValueError(f"net {net} has no driver in the synthesized netlist")
        inst, pin = source
        cell = synth.cells[inst]
        if is_macro(cell):
            # The macro's output reaches the register's D pin in the layout through the buffers that its repairs
            # added: the copy takes the net at the D pin, so that those buffers stay.
            register = target[0]
            if register in final.pins and "D" in final.pins[register]:
                net_at_d = final.pins[register]["D"]
                trace = net_at_d
                while trace in final.driver and final.cells[final.driver[trace][0]].startswith(PASS_THROUGH):
                    trace = final.pins[final.driver[trace][0]]["A"]
                if final.driver.get(trace) == (inst, pin):
                    leaves["macro output, at the register's D pin"] += 1
                    return ("pin", register, "D")
            leaves["macro output pin"] += 1
            return ("pin", inst, pin)
        if cell.startswith(REGISTER):
            if inst.split("$")[0] not in final_register:
                raise ValueError(f"register {inst} of the synthesized netlist is not in the layout")
            leaves["register output"] += 1
            return ("tree", layout_name(inst), pin)
        if is_pad(cell):
            leaves["pad output"] += 1
            return ("tree", inst, pin)
        return None

    def reference(net, tap_macro=True):
        """Layout reference of a synthesized net, copying its driving cone as needed. With tap_macro False a net that
        also feeds a macro input is not taken at the macro's pin (a reset pin's tie cell is copied beside the
        register, not tapped at a distant macro's tied pin)."""
        found = leaf(net, tap_macro)
        if found:
            return found
        inst, pin = synth.driver[net]
        cell = synth.cells[inst]
        if cell.startswith(PASS_THROUGH):
            source_pin = "A"
            return reference(synth.pins[inst][source_pin])
        # A gate is copied once for each wrapper whose registers use it: two macros that synthesis feeds from one
        # bus get a copy each, tapped at their own pins, and placed beside their own registers.
        key = (inst, wrapper_of(target[0]))
        if key not in copies:
            copy = f"{args.prefix}_cell_{len(copies)}"
            copies[key] = copy
            connections = {}
            for p, n in synth.pins[inst].items():
                if is_output(cell, p, outputs):
                    name = f"{args.prefix}_net_{len(new_nets)}"
                    new_nets[(n, key[1])] = name
                    connections[p] = ("new", name)
            commands.append(("cell", copy, cell, target[0], inst))
            for p, n in sorted(synth.pins[inst].items()):
                if not is_output(cell, p, outputs):
                    connections[p] = reference(n)
            for p, ref in sorted(connections.items()):
                commands.append(("connect", copy, p, ref))
        return ("new", new_nets[(net, wrapper_of(target[0]))])

    def final_clock_gate(inst):
        """The layout's clock gate of a register: back from its clock pin through the tree's buffers."""
        net = final.pins[inst]["CLK"]
        while True:
            source = final.driver.get(net)
            if source is None:
                return None
            gate, pin = source
            cell = final.cells[gate]
            if cell.startswith(CLOCK_GATE):
                return gate
            if cell.startswith(CLOCK_PASS):
                net = final.pins[gate]["A"]
                continue
            return None

    def final_sinks(gate):
        """Registers that a layout clock gate clocks, through the tree's buffers."""
        sinks = []
        stack = [final.pins[gate]["GCLK"]]
        while stack:
            net = stack.pop()
            for inst, pin in final.loads.get(net, ()):
                cell = final.cells[inst]
                if cell.startswith(CLOCK_PASS):
                    stack.append(final.pins[inst]["X" if "X" in final.pins[inst] else "Y"])
                elif pin == "CLK":
                    sinks.append(inst)
        return sinks

    report = []
    # register inputs: the D cone of each changed register
    for register in registers:
        d_net = synth.pins[register]["D"]
        target[0] = layout_name(register)
        commands.append(("reconnect", layout_name(register), "D", reference(d_net)))

    # reset pins: the cone of the reset pin of each register named by --reset-registers (a tie cell where the patch
    # takes the reset away)
    reset_registers = sorted(inst for inst, cell in synth.cells.items()
                             if cell.startswith(REGISTER) and not cell.startswith(CLOCK_GATE)
                             and any(fnmatch.fnmatchcase(inst, p) for p in args.reset_registers))
    if args.reset_registers and not reset_registers:
        sys.exit("functional_eco_cones: no register matches the reset patterns")
    for register in reset_registers:
        if register.split("$")[0] not in final_register:
            sys.exit(f"functional_eco_cones: register {register} is not in the layout")
        reset_net = synth.pins[register]["RESET_B"]
        target[0] = layout_name(register)
        commands.append(("reconnect", layout_name(register), "RESET_B", reference(reset_net, tap_macro=False)))

    # clock enables: the enable cone of each layout clock gate of the changed registers
    # A register whose synthesized clock gate clocks only changed registers takes its enable from that gate. A
    # register that synthesis clocks from a gate shared with other logic (a unit's root gate) carries its enable in
    # its D cone, which holds its value when the enable is low; under a layout gate that is enabled by the others of
    # its group it then loads the same values.
    def synth_sinks(gate):
        return [inst for inst, pin in synth.loads.get(synth.pins[gate]["GCLK"], ()) if pin == "CLK"]

    changed_synth = set(registers)
    enables = {}
    layout_gates = set()
    for register in registers:
        gate = final_clock_gate(layout_name(register))
        clock_net = synth.pins[register]["CLK"]
        source = synth.driver.get(clock_net)
        synth_gated = source is not None and synth.cells[source[0]].startswith(CLOCK_GATE)
        if gate is None and not synth_gated:
            # a register on a free clock in both netlists: its D cone is the whole change
            report.append(f"no clock gate in either netlist: {register}")
            continue
        if gate is None:
            raise ValueError(f"register {register} has no clock gate in the layout")
        layout_gates.add(gate)
        if not synth_gated:
            raise ValueError(f"register {register} has no clock gate in the synthesized netlist")
        synth_gate = source[0]
        if any(sink not in changed_synth for sink in synth_sinks(synth_gate)):
            report.append(f"enable in the D cone: {register}")
            continue
        gate_net = synth.pins[synth_gate]["GATE"]
        target[0] = gate
        enable = reference(gate_net)
        if gate in enables and enables[gate] != enable:
            raise ValueError(f"layout clock gate {gate} would need two enables")
        enables[gate] = enable
    # A layout clock gate that gets no new enable keeps its own. That is right for a gate that also clocks registers
    # outside the change (a unit's root gate, whose enable is the unit's clock request: the changed registers hold
    # their value in their D cones), and wrong for a gate that clocks only changed registers.
    changed = set(layout_name(r) for r in registers)
    unset = sorted(layout_gates - set(enables))
    for gate in unset:
        if all(sink in changed for sink in final_sinks(gate)):
            raise ValueError(f"layout clock gate {gate} clocks only registers without an enable of their own")
        report.append(f"clock gate kept with its enable, shared with registers outside the change: {gate}")
    for gate in sorted(enables):
        outside = [s for s in final_sinks(gate) if s not in changed]
        if outside:
            raise ValueError(f"layout clock gate {gate} also clocks {len(outside)} registers outside the change, "
                             f"e.g. {outside[0]}")
        commands.append(("reconnect", gate, "GATE", enables[gate]))

    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/functional_eco_cones.py from the patched RTL's synthesis and the released final\n")
        out.write("# netlist; carried out by flow/functional_eco.tcl. Do not edit.\n")
        for command in commands:
            kind = command[0]
            if kind == "cell":
                _, copy, cell, near, source = command
                out.write(f"eco_cell {copy} {cell} {tcl_word(near)} {tcl_word(source)}\n")
            else:
                _, inst, pin, ref = command
                words = " ".join(tcl_word(w) for w in ref)
                out.write(f"eco_{kind} {tcl_word(inst)} {tcl_word(pin)} {words}\n")

    census = defaultdict(int)
    for inst, _ in copies:
        census[synth.cells[inst]] += 1
    with open(args.report, "w") as out:
        out.write(f"changed registers {len(registers)}\n")
        if args.reset_registers:
            out.write(f"registers given a new reset {len(reset_registers)}\n")
        out.write(f"layout clock gates given a new enable {len(enables)}\n")
        out.write(f"copied cells {len(copies)}\n")
        for cell, count in sorted(census.items()):
            out.write(f"  {cell} {count}\n")
        for line in report:
            out.write(line + "\n")
        out.write("cone ends\n")
        for kind, count in sorted(leaves.items()):
            out.write(f"  {kind} {count}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
