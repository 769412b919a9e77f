"""Stuck-at pattern generator of the project (the test chapter of the specification).

Reads the final netlist and the kit's Liberty, builds the test-mode frame, traces the scan chains, writes the model for
the compiled engine (tools/atpg/engine.c), runs it, and writes the patterns, the fault list with classes and the
figures:

    python3 tools/atpg/atpg.py --netlist N.v --chain-order scan_chain_order.txt --out DIR --seed 1 --threads 8
"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import liberty  # noqa: E402
import model as frame  # noqa: E402
import netlist as verilog  # noqa: E402

CLASSES = ["detected_chain", "detected_capture", "untestable_tied", "untestable_redundant", "memory_shadow",
           "not_decided"]
PERIOD_NS = 40
# the last simulation's note on a fault: the class before it for a fault it counted as detected; frame_only for a
# fault that changes the shift or can make a clear follow a flop, which it detected in the capture frame without
# counting it (the frame does not describe that faulty machine)
MOVED = ["not_decided_search", "memory_shadow"]
LAST_NOTES = MOVED + ["frame_only"]


def fail(message):
    print(f"atpg: FAIL, {message}")
    sys.exit(1)


def read_libraries(netlist, kit):
    used = {instance.cell for instance in netlist.instances}
    stdcell = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    pads = kit / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
    libraries = {}
    for path, kind in ((stdcell, "std"), (pads, "pad")):
        if not path.is_file():
            fail(f"no Liberty file {path}")
        for name, cell in liberty.read_cells(path, used).items():
            libraries[name] = (kind, cell)
    for name in sorted(used):
        if name.startswith("RM_IHPSG13_"):
            path = kit / f"sg13g2_sram/lib/{name}_typ_1p20V_25C.lib"
            if not path.is_file():
                fail(f"no Liberty file {path}")
            for cell_name, cell in liberty.read_cells(path, {name}).items():
                libraries[cell_name] = ("macro", cell)
    missing = sorted(used - set(libraries))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing)}")
    return libraries


def renumber(model, order):
    """Puts the nodes in topological order and returns the map old id -> new id."""
    new_id = [0] * len(order)
    for position, old in enumerate(order):
        new_id[old] = position
    nodes = [model.nodes[old] for old in order]
    for node in nodes:
        node.fanins = [new_id[fanin] for fanin in node.fanins]
    model.nodes = nodes
    for site in model.sites:
        site.node = new_id[site.node]
    model.inputs = [(new_id[node], port, capture, shift) for node, port, capture, shift in model.inputs]
    model.control = new_id[model.control]
    model.flops = [(name, new_id[state], new_id[next_node]) for name, state, next_node in model.flops]
    model.outputs = [(port, new_id[site], new_id[observed]) for port, site, observed in model.outputs]
    model.macro_inputs = sorted(new_id[node] for node in model.macro_inputs)
    return new_id


def shift_network(model):
    """Held values of the shift mode and the shift network.

    A node is held when the shift mode fixes its value whatever the flops hold: a held input (test_mode, scan_en,
    rst_n, clk, the functional inputs), a constant, or a gate whose value held inputs decide. Its support is the set
    of held inputs that decide it. The shift network holds every flop's next state and the scan outputs and, going
    back, every input of a node that is not held, and the support of every held node: a fault outside it cannot
    change what the chains shift."""
    count = len(model.nodes)
    held = [None] * count
    support = [[] for _ in range(count)]
    shift_value = {}
    for node, port, capture, shift in model.inputs:
        if shift in (0, 1):
            shift_value[node] = shift
    shift_value[model.control] = 0
    for index, node in enumerate(model.nodes):
        kind = node.kind
        fanins = node.fanins
        if kind == frame.INPUT:
            held[index] = shift_value.get(index)
            continue
        if kind in (frame.CONST0, frame.CONST1):
            held[index] = 1 if kind == frame.CONST1 else 0
            continue
        if kind in (frame.STATE, frame.XSRC, frame.XMACRO):
            continue
        values = [held[fanin] for fanin in fanins]
        if kind in (frame.BUF, frame.NOT):
            if values[0] is not None:
                held[index] = values[0] if kind == frame.BUF else 1 - values[0]
                support[index] = [fanins[0]]
        elif kind in (frame.AND, frame.NAND, frame.OR, frame.NOR):
            controlling = 0 if kind in (frame.AND, frame.NAND) else 1
            inverted = kind in (frame.NAND, frame.NOR)
            deciding = [fanin for fanin, value in zip(fanins, values) if value == controlling]
            if deciding:
                held[index] = controlling ^ inverted
                support[index] = deciding
            elif all(value is not None for value in values):
                held[index] = (1 - controlling) ^ inverted
                support[index] = list(fanins)
        elif kind in (frame.XOR, frame.XNOR):
            if all(value is not None for value in values):
                result = 0
                for value in values:
                    result ^= value
                held[index] = result ^ (kind == frame.XNOR)
                support[index] = list(fanins)
        elif kind == frame.MUX:
            select, low, high = values
            if select is not None:
                chosen = fanins[2] if select else fanins[1]
                if held[chosen] is not None:
                    held[index] = held[chosen]
                    support[index] = [fanins[0], chosen]
            elif low is not None and low == high:
                held[index] = low
                support[index] = [fanins[1], fanins[2]]
    in_network = [False] * count
    for _, _, next_node in model.flops:
        in_network[next_node] = True
    for port, _, observed in model.outputs:
        if port in model.scan_out_ports:
            in_network[observed] = True
    for index in range(count - 1, -1, -1):
        if not in_network[index]:
            continue
        sources = support[index] if held[index] is not None else model.nodes[index].fanins
        for fanin in sources:
            in_network[fanin] = True
    # held nodes that shut off inputs from logic outside the network and outside the sources
    blocking = [False] * count
    for index in range(count):
        if held[index] is None or not in_network[index]:
            continue
        chosen = set(support[index])
        for fanin in model.nodes[index].fanins:
            if fanin in chosen:
                continue
            kind = model.nodes[fanin].kind
            if kind in (frame.INPUT, frame.STATE, frame.XSRC, frame.XMACRO):
                continue
            if not in_network[fanin]:
                blocking[index] = True
    full = [False] * count
    for index in range(count - 1, -1, -1):
        if blocking[index] or full[index]:
            if held[index] is not None:
                full[index] = True
                for fanin in support[index]:
                    full[fanin] = True
    return held, in_network, full, blocking


def held_value(kind, values):
    """held value of a gate from its inputs' held values (None: not held), as shift_network decides it"""
    if kind in (frame.BUF, frame.NOT):
        if values[0] is None:
            return None
        return values[0] if kind == frame.BUF else 1 - values[0]
    if kind in (frame.AND, frame.NAND, frame.OR, frame.NOR):
        controlling = 0 if kind in (frame.AND, frame.NAND) else 1
        inverted = int(kind in (frame.NAND, frame.NOR))
        if any(value == controlling for value in values):
            return controlling ^ inverted
        if all(value is not None for value in values):
            return (1 - controlling) ^ inverted
        return None
    if kind in (frame.XOR, frame.XNOR):
        if any(value is None for value in values):
            return None
        result = 0
        for value in values:
            result ^= value
        return result ^ int(kind == frame.XNOR)
    if kind == frame.MUX:
        select, low, high = values
        if select is not None:
            return high if select else low
        if low is not None and low == high:
            return low
        return None
    if kind == frame.CONST0:
        return 0
    if kind == frame.CONST1:
        return 1
    return None


def shift_unchanged(model, outs, held, sinks, site, forced, limit=4000):
    """True when forcing the site leaves every node that can reach a flop's next state or a scan output as it was in
    shift: the change dies at held nodes whose held value it does not alter. A proof for every state."""
    changed = {site: forced}
    pending = sorted(outs[site])
    queued = set(pending)
    import heapq
    heapq.heapify(pending)
    if site in sinks:
        return False
    while pending:
        node = heapq.heappop(pending)
        gate = model.nodes[node]
        values = [changed.get(fanin, held[fanin]) if fanin in changed else held[fanin] for fanin in gate.fanins]
        new = held_value(gate.kind, values)
        if held[node] is not None and new == held[node]:
            continue
        if node in sinks:
            return False
        changed[node] = new
        if len(changed) > limit:
            return False
        for target in outs[node]:
            if target not in queued:
                queued.add(target)
                heapq.heappush(pending, target)
    return True


def reset_dependent_faults(model, representatives, widest=16):
    """Faults that can make a flop's or latch's asynchronous clear depend on a flop's state (or on an unknown). The
    frame evaluates a clear from the state before the edge only, which the chip does not do when a clear follows a
    flop, so such faults are not decided. Each clear pin is followed back through buffers and inverters to the gate
    that decides it; that gate's function of the inputs of its cone is evaluated on every assignment, with test_mode
    at 1 and the held clocks low, once fault-free and once with each fault of the cone forced."""
    held_inputs = {}
    for node, port, capture, shift in model.inputs:
        if capture is not None and capture == shift:
            held_inputs[node] = capture
    roots = set()
    for site in model.sites:
        if site.kind == "pin" and site.pin == "RESET_B":
            node = site.node
            while model.nodes[node].kind in (frame.BUF, frame.NOT) and model.nodes[node].fanins:
                node = model.nodes[node].fanins[0]
            roots.add(node)
    found = set()
    fault_sites = {}
    for fault in sorted(set(representatives)):
        fault_sites.setdefault(model.sites[fault // 2].node, []).append(fault)
    for root in sorted(roots):
        cone = set()
        pending = [root]
        while pending:
            node = pending.pop()
            if node in cone:
                continue
            cone.add(node)
            if model.nodes[node].kind not in (frame.STATE, frame.INPUT, frame.XSRC, frame.XMACRO):
                pending.extend(model.nodes[node].fanins)
        order = sorted(cone)
        free = [node for node in order if model.nodes[node].kind in (frame.STATE, frame.XSRC, frame.XMACRO)
                or (model.nodes[node].kind == frame.INPUT and node not in held_inputs)]
        states = [index for index, node in enumerate(free) if model.nodes[node].kind != frame.INPUT]
        if len(free) > widest:
            # too wide to enumerate: every fault of the cone is taken as dependent
            for node in order:
                found.update(fault_sites.get(node, []))
            continue

        def table(site, forced):
            results = []
            for assignment in range(1 << len(free)):
                value = {}
                for bit, node in enumerate(free):
                    value[node] = (assignment >> bit) & 1
                for node in order:
                    kind = model.nodes[node].kind
                    if node in value:
                        pass
                    elif kind == frame.INPUT:
                        value[node] = held_inputs[node]
                    else:
                        value[node] = frame_value(kind, [value[f] for f in model.nodes[node].fanins])
                    if node == site:
                        value[node] = forced
                results.append(value[root])
            return results

        def depends(results):
            for index in states:
                step = 1 << index
                for assignment in range(1 << len(free)):
                    if not assignment & step and results[assignment] != results[assignment | step]:
                        return True
            return False

        if depends(table(-1, None)):
            fail(f"a clear depends on a flop's state in the fault-free test mode (gate node {root})")
        for node in order:
            for fault in fault_sites.get(node, []):
                site = model.sites[fault // 2]
                if depends(table(node, site.forced[fault % 2])):
                    found.add(fault)
    return found


def frame_value(kind, values):
    if kind == frame.BUF:
        return values[0]
    if kind == frame.NOT:
        return 1 - values[0]
    if kind in (frame.AND, frame.NAND):
        result = int(all(values))
        return result ^ int(kind == frame.NAND)
    if kind in (frame.OR, frame.NOR):
        result = int(any(values))
        return result ^ int(kind == frame.NOR)
    if kind in (frame.XOR, frame.XNOR):
        result = 0
        for value in values:
            result ^= value
        return result ^ int(kind == frame.XNOR)
    if kind == frame.MUX:
        return values[2] if values[0] else values[1]
    if kind == frame.CONST0:
        return 0
    if kind == frame.CONST1:
        return 1
    raise ValueError(f"node kind {kind} has no value")

def trace_chains(model, netlist, held, chain_record):
    """Follows each scan input through buffers, inverters, lockup latches and the scan output holds, whose other
    inputs the shift mode holds, to the scan data pin of the next flop or to a scan output."""
    outs = frame.fanout(model)
    scan_data = {}
    for index, site in enumerate(model.sites):
        if site.kind == "pin" and site.pin == "SCD" and site.cell in model.flop_index:
            scan_data[site.node] = model.flop_index[site.cell]
    q_node = {}
    for site in model.sites:
        if site.kind == "output" and site.cell in model.flop_index and site.pin == "Q":
            q_node[model.flop_index[site.cell]] = site.node
    scan_out_node = {}
    for port, node, _ in model.outputs:
        if port in model.scan_out_ports:
            scan_out_node[node] = port
    input_node = {port: node for node, port, _, _ in model.inputs}
    port_site = {site.name: site.node for site in model.sites if site.kind == "port"}

    def passes(gate, through):
        """parity of the path through gate from input through, or None if the other inputs are not held so"""
        node = model.nodes[gate]
        kind = node.kind
        others = [fanin for fanin in node.fanins if fanin != through]
        values = [held[fanin] for fanin in others]
        if node.fanins.count(through) != 1:
            return None
        if kind == frame.BUF:
            return 0
        if kind == frame.NOT:
            return 1
        if kind in (frame.AND, frame.NAND):
            return int(kind == frame.NAND) if all(value == 1 for value in values) else None
        if kind in (frame.OR, frame.NOR):
            return int(kind == frame.NOR) if all(value == 0 for value in values) else None
        if kind in (frame.XOR, frame.XNOR):
            if any(value is None for value in values):
                return None
            return (sum(values) + int(kind == frame.XNOR)) % 2
        if kind == frame.MUX:
            select = held[node.fanins[0]]
            if through == node.fanins[0] or select is None:
                return None
            chosen = node.fanins[2] if select else node.fanins[1]
            return 0 if chosen == through else None
        return None

    def hop(start):
        found = []
        pending = [(start, 0)]
        seen = {start}
        while pending:
            node, parity = pending.pop()
            for gate in outs[node]:
                if gate in scan_data or gate in scan_out_node:
                    step = passes(gate, node)
                    if step is not None:
                        found.append((gate, parity ^ step))
                    continue
                if gate in seen:
                    continue
                step = passes(gate, node)
                if step is None:
                    continue
                seen.add(gate)
                pending.append((gate, parity ^ step))
        return found

    chains = []
    for chain, scan_in in enumerate(model.scan_in_ports):
        start = port_site[scan_in]
        cells = []
        parity = 0
        used = set()
        while True:
            found = hop(start)
            if len(found) != 1:
                fail(f"chain {chain}: {len(found)} scan paths leave {model.nodes[start].site or start}")
            node, step = found[0]
            parity ^= step
            if node in scan_out_node:
                port = scan_out_node[node]
                break
            flop = scan_data[node]
            if flop in used:
                fail(f"chain {chain} passes flop {model.flops[flop][0]} twice")
            used.add(flop)
            cells.append([flop, parity, 0])
            start = q_node[flop]
        # the inversion from each flop's state to the scan output
        tail = parity
        for cell in cells:
            cell[2] = tail ^ cell[1]
        chains.append((scan_in, port, cells))
    if chain_record is not None:
        record = {}
        for line in chain_record.read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            number, name = line.split(None, 1)
            record.setdefault(int(number), []).append(name.replace("\\", ""))
        for chain, (_, _, cells) in enumerate(chains):
            traced = [model.flops[flop][0] for flop, _, _ in cells]
            if traced != record.get(chain, []):
                fail(f"chain {chain}: the traced order differs from the chain record {chain_record}")
    return chains


def chain_patterns(chains):
    """The chain test: two loads, 0110 0110... and 0101..., by chain position; the first holds both values in any
    chain of two flops or more."""
    first = [[((position + 1) >> 1) & 1 for position in range(len(cells))] for _, _, cells in chains]
    second = [[position & 1 for position in range(len(cells))] for _, _, cells in chains]
    return first, second


def shift_stream(chains, states, longest):
    """scan_in bits of each shift cycle that leave each chain holding states[chain][position]"""
    stream = []
    for cycle in range(longest):
        bits = []
        for chain, (_, _, cells) in enumerate(chains):
            position = longest - 1 - cycle
            if position < len(cells):
                bits.append(states[chain][position] ^ cells[position][1])
            else:
                bits.append(0)
        stream.append(bits)
    return stream


def unload_expect(chains, states, longest):
    expect = []
    for cycle in range(longest):
        bits = []
        for chain, (_, _, cells) in enumerate(chains):
            length = len(cells)
            if cycle < length:
                position = length - 1 - cycle
                bits.append(states[chain][position] ^ cells[position][2])
            else:
                bits.append(-1)
        expect.append(bits)
    return expect


def write_model(path, model, held, in_network, full, blocking, representatives, chains):
    sites = model.sites
    lines = ["atpg-model 1", f"nodes {len(model.nodes)}"]
    for node in model.nodes:
        lines.append(f"{node.kind} {len(node.fanins)} " + " ".join(str(f) for f in node.fanins))
    lines.append(f"control {model.control}")
    chain_of_in = {scan_in: index for index, (scan_in, _, _) in enumerate(chains)}
    chain_of_out = {scan_out: index for index, (_, scan_out, _) in enumerate(chains)}
    lines.append(f"inputs {len(model.inputs)}")
    for node, port, capture, shift in model.inputs:
        lines.append(f"{node} {-1 if capture is None else capture} {2 if shift == 'S' else shift} "
                     f"{chain_of_in.get(port, -1)}")
    lines.append(f"flops {len(model.flops)}")
    for _, state, next_node in model.flops:
        lines.append(f"{state} {next_node}")
    lines.append(f"outputs {len(model.outputs)}")
    for port, site, observed in model.outputs:
        lines.append(f"{site} {observed} {chain_of_out.get(port, -1)}")
    lines.append(f"macro_inputs {len(model.macro_inputs)} " + " ".join(str(n) for n in model.macro_inputs))
    lines.append("shift_network")
    flags = []
    for index in range(len(model.nodes)):
        value = (int(in_network[index]) | (2 if held[index] is not None else 0) | (4 if held[index] == 1 else 0)
                 | (8 if blocking[index] else 0))
        flags.append(str(value))
    lines.append(" ".join(flags))
    lines.append(f"sites {len(sites)}")
    for site in sites:
        lines.append(f"{site.node} {site.forced[0]} {site.forced[1]}")
    reps = sorted(set(representatives))
    lines.append(f"faults {len(reps)}")
    shift_kinds = {}
    outs = frame.fanout(model)
    sinks = {next_node for _, _, next_node in model.flops}
    sinks |= {observed for port, _, observed in model.outputs if port in model.scan_out_ports}
    dependent = reset_dependent_faults(model, reps)
    for fault in reps:
        site = sites[fault // 2]
        stuck = fault % 2
        node = site.node
        forced = site.forced[stuck]
        if fault in dependent:
            kind = 3
        elif not in_network[node] or held[node] == forced:
            kind = 0
        elif shift_unchanged(model, outs, held, sinks, node, forced):
            kind = 0
        elif full[node]:
            kind = 2
        else:
            kind = 1
        shift_kinds[fault] = kind
        lines.append(f"{fault} {fault // 2} {stuck} {kind}")
    longest = max(len(cells) for _, _, cells in chains)
    first, second = chain_patterns(chains)
    stream = shift_stream(chains, first, longest) + shift_stream(chains, second, longest)
    expect = [[-1] * len(chains) for _ in range(longest)] + unload_expect(chains, first, longest)
    lines.append(f"chain_test {len(chains)} {len(stream)} 1")
    for bits, compare in zip(stream, expect):
        lines.append(" ".join(str(b) for b in bits) + " " + " ".join(str(e) for e in compare))
    lines.append("end")
    path.write_text("\n".join(lines) + "\n")
    return shift_kinds


def read_results(path):
    lines = path.read_text().splitlines()
    position = 0

    def take():
        nonlocal position
        line = lines[position]
        position += 1
        return line

    if take() != "atpg-results 2":
        fail("engine results: unknown format")
    key, value = take().split()
    if key != "last_simulation" or value not in ("0", "1"):
        fail("engine results: no last_simulation line")
    last_simulation = value == "1"
    chain_resolved = int(take().split()[1])
    count = int(take().split()[1])
    variables = [int(take()) for _ in range(count)]
    count = int(take().split()[1])
    patterns = []
    for _ in range(count):
        values, states, outputs = take().split()
        patterns.append((values, states, outputs))
    count = int(take().split()[1])
    faults = {}
    last = {}
    for _ in range(count):
        fault, name, pattern, note = take().split()
        faults[int(fault)] = (name, int(pattern))
        if note != "-":
            if note not in LAST_NOTES:
                fail(f"engine results: last simulation note {note}")
            last[int(fault)] = note
    if take() != "end":
        fail("engine results: no end line")
    return chain_resolved, variables, patterns, faults, last_simulation, last


def main():
    parser = argparse.ArgumentParser(description="stuck-at pattern generation for a full-scan netlist")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chain-order", type=Path, help="the scan stage's chain record, compared with the trace")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--design", default="avs_chip")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--backtracks", type=int, default=100)
    parser.add_argument("--random-blocks", type=int, default=256)
    parser.add_argument("--budget", type=float, default=3600.0, help="seconds for the deterministic search")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--held-low", default="link_clk,spi_sclk")
    parser.add_argument("--shift-high", default="spi_csn")
    parser.add_argument("--compiler", default="gcc")
    parser.add_argument("--no-search", action="store_true", help="random patterns only, for the written cases")
    parser.add_argument("--no-last-simulation", action="store_true",
                        help="leave out the last simulation of the undetected faults, for the written cases")
    arguments = parser.parse_args()
    started = time.monotonic()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    if not arguments.netlist.is_file():
        fail(f"no netlist {arguments.netlist}")

    netlist = verilog.read(arguments.netlist)
    libraries = read_libraries(netlist, kit)
    scan_in = sorted((port for port in netlist.inputs if re.fullmatch(r"scan_in\[\d+\]", port)),
                     key=lambda name: int(name[8:-1]))
    scan_out = sorted((port for port in netlist.outputs if re.fullmatch(r"scan_out\[\d+\]", port)),
                      key=lambda name: int(name[9:-1]))
    if not scan_in or len(scan_in) != len(scan_out):
        fail(f"{len(scan_in)} scan inputs and {len(scan_out)} scan outputs")
    held_low = [port for port in arguments.held_low.split(",") if port]
    shift_high = [port for port in arguments.shift_high.split(",") if port]
    for port in [arguments.clock, arguments.reset, arguments.test_mode, arguments.scan_enable, *held_low,
                 *shift_high]:
        if port not in netlist.inputs:
            fail(f"the netlist has no input {port}")
    roles = frame.Roles(arguments.clock, arguments.reset, arguments.test_mode, arguments.scan_enable, held_low,
                        shift_high, scan_in, scan_out)
    try:
        model = frame.build(netlist, libraries, roles)
        frame.mark_clock_network(model, netlist, libraries, roles)
        representatives = frame.collapse(model, netlist, libraries)
        order = frame.topological_order(model)
    except frame.ModelError as error:
        fail(str(error))
    renumber(model, order)
    model.scan_in_ports = scan_in
    model.scan_out_ports = set(scan_out)
    held, in_network, full, blocking = shift_network(model)
    chains = trace_chains(model, netlist, held, arguments.chain_order)
    built = time.monotonic()

    model_path = out / "model.txt"
    shift_kinds = write_model(model_path, model, held, in_network, full, blocking, representatives, chains)
    engine = out / "engine"
    source = HERE / "engine.c"
    command = [arguments.compiler, "-O2", "-fopenmp", "-std=gnu11", "-o", str(engine), str(source)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"compiling the engine failed: {result.stderr[-2000:]}")
    results_path = out / "results.txt"
    log_path = out / "engine.log"
    with log_path.open("w") as log:
        run = subprocess.run([str(engine), "--model", str(model_path), "--results", str(results_path),
                              "--seed", str(arguments.seed), "--threads", str(arguments.threads),
                              "--backtracks", str(arguments.backtracks), "--random-blocks",
                              str(arguments.random_blocks), "--budget", str(arguments.budget),
                              *(["--no-search"] if arguments.no_search else []),
                              *(["--no-last-simulation"] if arguments.no_last_simulation else [])],
                             stdout=log, stderr=subprocess.STDOUT)
    if run.returncode != 0:
        print(log_path.read_text()[-3000:])
        fail(f"the engine exited with {run.returncode}")
    chain_resolved, variables, capture, fault_results, last_simulation, last = read_results(results_path)
    if last_simulation == arguments.no_last_simulation:
        fail("the engine's results do not say whether the last simulation ran as asked")
    generated = time.monotonic()
    write_outputs(arguments, out, netlist, model, chains, representatives, variables, capture, fault_results,
                  chain_resolved, shift_kinds, built - started, generated - built, last_simulation, last)
    print(f"atpg: model {built - started:.0f} s, engine {generated - built:.0f} s, "
          f"total {time.monotonic() - started:.0f} s")


def write_outputs(arguments, out, netlist, model, chains, representatives, variables, capture, fault_results,
                  chain_resolved, shift_kinds, model_seconds, engine_seconds, last_simulation, last):
    digest = hashlib.sha256(arguments.netlist.read_bytes()).hexdigest()
    inputs = list(netlist.inputs)
    outputs = list(netlist.outputs)
    node_of_input = {port: node for node, port, _, _ in model.inputs}
    variable_position = {node: index for index, node in enumerate(variables)}
    state_variable = [variable_position[state] for _, state, _ in model.flops]
    control_position = variable_position[model.control]
    capture_value = {port: capture for _, port, capture, _ in model.inputs}
    shift_value = {port: shift for _, port, _, shift in model.inputs}
    longest = max(len(cells) for _, _, cells in chains)

    lines = ["# stuck-at patterns, written by tools/atpg/atpg.py", "format atpg-patterns 1",
             f"design {arguments.design}", f"netlist {arguments.netlist.name} sha256 {digest}", f"period_ns {PERIOD_NS}",
             f"inputs {len(inputs)}"]
    lines += [f"input {index} {port}" for index, port in enumerate(inputs)]
    lines.append(f"outputs {len(outputs)}")
    lines += [f"output {index} {port}" for index, port in enumerate(outputs)]
    shift = []
    for port in inputs:
        if port == arguments.clock:
            shift.append("P")
        elif port == arguments.reset:
            shift.append("1")
        elif shift_value.get(port) == "S":
            shift.append("S")
        else:
            shift.append(str(shift_value[port]))
    lines.append("shift " + "".join(shift))
    lines.append(f"chains {len(chains)}")
    for chain, (scan_in, scan_out, cells) in enumerate(chains):
        lines.append(f"chain {chain} {len(cells)} {scan_in} {scan_out}")
        for position, (flop, in_inv, out_inv) in enumerate(cells):
            lines.append(f"cell {chain} {position} {in_inv} {out_inv} {model.flops[flop][0]}")
    first, second = chain_patterns(chains)
    total = 2 + len(capture)
    lines.append(f"patterns {total}")
    for number, states in enumerate((first, second)):
        lines.append(f"pattern {number} chain")
        for chain, values in enumerate(states):
            lines.append(f"load {chain} " + "".join(str(v) for v in values))
        for chain, values in enumerate(states):
            lines.append(f"unload {chain} " + "".join(str(v) for v in values))
        lines.append("end")
    kinds = {"chain": 2, "clock": 0, "reset": 0}
    for number, (values, states, observed) in enumerate(capture):
        reset = values[control_position] == "1"
        kind = "reset" if reset else "clock"
        kinds[kind] += 1
        lines.append(f"pattern {number + 2} {kind}")
        for chain, (_, _, cells) in enumerate(chains):
            lines.append(f"load {chain} " + "".join(values[state_variable[flop]] for flop, _, _ in cells))
        pi = []
        for port in inputs:
            if port == arguments.clock:
                pi.append("0" if reset else "P")
            elif port == arguments.reset:
                pi.append("0" if reset else "1")
            elif capture_value.get(port) is not None:
                pi.append(str(capture_value[port]))
            else:
                pi.append(values[variable_position[node_of_input[port]]])
        lines.append("pi " + "".join(pi))
        lines.append("po " + ("X" * len(outputs) if reset else observed))
        for chain, (_, _, cells) in enumerate(chains):
            lines.append(f"unload {chain} " + "".join(states[flop] for flop, _, _ in cells))
        lines.append("end")
    (out / "patterns.txt").write_text("\n".join(lines) + "\n")

    # faults: every uncollapsed fault takes its representative's class
    class_count = {name: 0 for name in CLASSES}
    collapsed_count = {name: 0 for name in CLASSES}
    fault_lines = ["# every stuck-at fault with its class, written by tools/atpg/atpg.py", "format atpg-faults 1"]
    reasons = {"search": 0, "shift": 0, "reset": 0}
    moved = {name: 0 for name in MOVED}
    moved_collapsed = {name: 0 for name in MOVED}
    frame_only = {"not_decided_shift": 0, "not_decided_reset": 0}
    for fault, representative in enumerate(representatives):
        name, pattern = fault_results[representative]
        note = last.get(representative)
        if note == "frame_only":
            if name not in frame_only:
                fail(f"engine results: fault {representative} detected in the frame only but of class {name}")
            frame_only[name] += 1
        elif note is not None:
            if name != "detected_capture":
                fail(f"engine results: fault {representative} moved by the last simulation but of class {name}")
            moved[note] += 1
            if fault == representative:
                moved_collapsed[note] += 1
        if name.startswith("not_decided_"):
            reasons[name[len("not_decided_"):]] += 1
            name = "not_decided"
        site = model.sites[fault // 2]
        if name == "detected_chain":
            first_pattern = "0"
        elif name == "detected_capture":
            first_pattern = str(pattern + 2)
        else:
            first_pattern = "-"
        class_count[name] += 1
        if fault == representative:
            collapsed_count[name] += 1
        fault_lines.append(f"fault {fault} {site.name} {fault % 2} {name} {first_pattern} {representative}")
    (out / "faults.txt").write_text("\n".join(fault_lines) + "\n")

    total_faults = len(representatives)
    collapsed_total = len(set(representatives))
    detected = class_count["detected_chain"] + class_count["detected_capture"]
    untestable = class_count["untestable_tied"] + class_count["untestable_redundant"]
    shift_cycles = longest + 1
    cycles = 3 + total * shift_cycles + shift_cycles + 2 * kinds["clock"] + 3 * kinds["reset"]
    summary = {
        "design": arguments.design,
        "netlist_sha256": digest,
        "seed": arguments.seed,
        "threads": arguments.threads,
        "backtrack_limit": arguments.backtracks,
        "faults_uncollapsed": total_faults,
        "faults_collapsed": collapsed_total,
        "classes_uncollapsed": class_count,
        "classes_collapsed": collapsed_count,
        "chain_test_detected_from_known_starts_collapsed": chain_resolved,
        "not_decided_reasons_uncollapsed": reasons,
        "last_simulation": last_simulation,
        "last_simulation_detected_uncollapsed": moved,
        "last_simulation_detected_collapsed": moved_collapsed,
        "last_simulation_frame_only_uncollapsed": frame_only,
        "fault_coverage_percent": round(100.0 * detected / total_faults, 3),
        "test_coverage_percent": round(100.0 * detected / (total_faults - untestable), 3),
        "patterns": total,
        "patterns_by_kind": kinds,
        "chains": [len(cells) for _, _, cells in chains],
        "shift_cycles_per_pattern": shift_cycles,
        "tester_cycles": cycles,
        "tester_time_ms_at_25_MHz": round(cycles * PERIOD_NS * 1e-6, 3),
        "scan_flops": len(model.flops),
        "model_nodes": len(model.nodes),
        "model_seconds": round(model_seconds, 1),
        "engine_seconds": round(engine_seconds, 1),
        "notes": model.notes[:20],
    }
    (out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(json.dumps({key: summary[key] for key in ("faults_uncollapsed", "faults_collapsed", "classes_uncollapsed",
                                                    "fault_coverage_percent", "test_coverage_percent", "patterns",
                                                    "tester_time_ms_at_25_MHz")}, indent=1))


if __name__ == "__main__":
    main()
