"""Parallel-load check of the patterns on the final netlist.

Every pattern of patterns.txt runs in the two-state simulator on the final netlist, with the cell and pad models
that the Liberty reader writes from the kit's Liberty (the scan flush's models), the hand-written clock gate model
and SRAM models: the state of every scan flop is set to the pattern's load, the capture's inputs are applied, the
outputs are strobed, clk pulses once (rst_n pulses low in a reset pattern), and every scan flop is read and compared
bit for bit with the unload and the outputs with po; X is not compared. Each pattern runs twice, with every SRAM
output bit that no read of the pattern set at 0 and at 1, so that a compared bit that follows a single macro output
bit shows as a mismatch in one of the runs (a bit that depends on several macro bits together need not), and the
compared bits of the two runs must agree.

The SRAM models keep what the running pattern writes: at a rising edge of the macro's selected clock (the memory
test's clock when its enable pin is 1, as in the kit's model), memory enable and write enable at 1 write the masked
word, memory enable and read enable at 1 read it (the word written in the same pattern, else the fill value), and
every write and read is counted. In test mode the wrappers hold every macro disabled, so any write or read fails the
check. The netlist must be the one whose sha256 patterns.txt names. The check passes only if no compared bit
mismatches, the runs agree, no macro is written or read, and the numbers of compared bits are those that this script
counts from patterns.txt.

The kit's Verilog models keep a flop's state in a user-defined primitive, which a testbench cannot set; the models
that the Liberty reader writes keep it in a variable (IQ), which the testbench sets and reads by its hierarchical
name. A flop whose reset pin is low after the load is set to 0, as its reset holds it, since the model resets on the
pin's edge only. The model is also the one that the fault sample check (tests/atpg_fault_sample.py) runs with
injected faults.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import atpg_files  # noqa: E402
import atpg_netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TB_INPUTS = (["clk", "ilink_frame", "link_clk", "rst_n", "scan_en", "spi_csn", "spi_mosi", "spi_sclk", "sync",
              "test_mode"] + [f"ilink_data[{index}]" for index in range(16)] + [f"scan_in[{index}]" for index in range(4)])
TB_OUTPUTS = (["irq", "olink_frame", "spi_miso"] + [f"olink_data[{index}]" for index in range(16)]
              + [f"scan_out[{index}]" for index in range(4)])
KINDS = {"chain": "00", "clock": "01", "reset": "10"}
FILL_LINE = re.compile(r"^atpg parallel: fill (\d): (\d+) patterns run, (\d+) bits compared, (\d+) mismatches in "
                       r"(\d+) patterns")
ACCESS_LINE = re.compile(r"^atpg parallel: fill (\d): (\d+) macro writes and (\d+) macro reads in (\d+) patterns$")
DIFFER_LINE = re.compile(r"^atpg parallel: the runs with the SRAM outputs at 0 and at 1 differ at (\d+) compared bits "
                         r"in (\d+) patterns$")
ACCESS = re.compile(r"^atpg parallel: macro (write|read) in pattern (\d+) fill (\d) at (.+?)(?:\.unnamedblk\d+)? port "
                    r"([AB]) address (\d+)$")
MISMATCH = re.compile(r"^atpg parallel: mismatch pattern (\d+) fill (\d) (output|cell) (\d+) observed (\d) "
                      r"expected (\d)")


class CheckError(Exception):
    pass


def run_logged(command, log, cwd=None, environment=None):
    with log.open("w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, env=environment)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        raise CheckError(f"{command[0]} exited with {result.returncode}, log in {log}")


def sram_model(cell, pins):
    """The Verilog of an SRAM model with the pins that the Liberty reader gives: one port (A_) or two (A_ and B_) on
    one memory, each with its memory test pins selected by its BIST_EN pin as in the kit's model, where the cell has
    them, and its bit mask where it has one (all bits written where it has none)."""
    ports = [prefix for prefix in ("A_", "B_") if f"{prefix}CLK" in pins]
    needed = ["CLK", "MEN", "WEN", "REN", "ADDR", "DIN", "DOUT"]
    bist = ["BIST_EN", "BIST_CLK", "BIST_MEN", "BIST_WEN", "BIST_REN", "BIST_ADDR", "BIST_DIN"]
    if not ports:
        raise CheckError(f"SRAM cell {cell} has no pin A_CLK")
    for prefix in ports:
        for name in needed:
            if f"{prefix}{name}" not in pins:
                raise CheckError(f"SRAM cell {cell} has no pin {prefix}{name}")
        present = [name for name in bist if f"{prefix}{name}" in pins]
        if present and len(present) != len(bist):
            raise CheckError(f"SRAM cell {cell} has some memory test pins of port {prefix[0]} and not others")
        if f"{prefix}BIST_BM" in pins and f"{prefix}BM" not in pins:
            raise CheckError(f"SRAM cell {cell} has a memory test bit mask on port {prefix[0]} but no bit mask")
    width = pins["A_DOUT"][1] or 1
    address_width = pins["A_ADDR"][1] or 1
    text = [f"module {cell} (" + ", ".join(pins) + ");"]
    for pin, (direction, pin_width) in pins.items():
        text.append(f"  {direction} " + (f"[{pin_width - 1}:0] " if pin_width else "") + f"{pin};")
    text += [f"  // the words that the running pattern wrote, by address",
             f"  bit [{width - 1}:0] memory [int];",
             "  int memory_pattern = -1;"]
    for prefix in ports:
        port = prefix[0].lower()
        has_bist = f"{prefix}BIST_EN" in pins

        def selected(name):
            return f"{prefix}BIST_EN ? {prefix}BIST_{name} : {prefix}{name}" if has_bist else f"{prefix}{name}"

        if f"{prefix}BM" not in pins:
            mask = f"{{{width}{{1'b1}}}}"
        elif f"{prefix}BIST_BM" in pins and has_bist:
            mask = selected("BM")
        else:
            mask = f"{prefix}BM"
        text += [f"  // port {prefix[0]}",
                 f"  wire {port}_clock = {selected('CLK')};",
                 f"  wire {port}_men = {selected('MEN')};",
                 f"  wire {port}_wen = {selected('WEN')};",
                 f"  wire {port}_ren = {selected('REN')};",
                 f"  wire [{address_width - 1}:0] {port}_addr = {selected('ADDR')};",
                 f"  wire [{width - 1}:0] {port}_din = {selected('DIN')};",
                 f"  wire [{width - 1}:0] {port}_bm = {mask};",
                 f"  bit [{width - 1}:0] {port}_read_word;",
                 f"  int {port}_read_pattern = -1;",
                 f"  always @(posedge {port}_clock) begin",
                 f"    bit [{width - 1}:0] word;",
                 "    if (memory_pattern != atpg_sim_pkg::pattern_serial) begin",
                 "      memory.delete();",
                 "      memory_pattern = atpg_sim_pkg::pattern_serial;",
                 "    end",
                 f"    word = memory.exists(int'({port}_addr)) ? memory[int'({port}_addr)] : "
                 f"{{{width}{{atpg_sim_pkg::sram_fill}}}};",
                 f"    if ({port}_men && {port}_wen) begin",
                 f"      word = (word & ~{port}_bm) | ({port}_din & {port}_bm);",
                 f"      memory[int'({port}_addr)] = word;",
                 f"      atpg_sim_pkg::record_access(1'b1, $sformatf(\"%m port {prefix[0]}\"), longint'({port}_addr));",
                 f"    end else if ({port}_men && {port}_ren) begin",
                 f"      atpg_sim_pkg::record_access(1'b0, $sformatf(\"%m port {prefix[0]}\"), longint'({port}_addr));",
                 "    end",
                 f"    if ({port}_men && {port}_ren) begin",
                 f"      {port}_read_word = word;",
                 f"      {port}_read_pattern = atpg_sim_pkg::pattern_serial;",
                 "    end",
                 "  end",
                 f"  assign {prefix}DOUT = ({port}_read_pattern == atpg_sim_pkg::pattern_serial) ? {port}_read_word : "
                 f"{{{width}{{atpg_sim_pkg::sram_fill}}}};"]
    text += ["endmodule", ""]
    return text


def write_models(kit, out, liberty_reader):
    """Cell and pad models from the kit's Liberty, as the scan flush writes them, and SRAM models with the pins that
    the Liberty reader gives (sram_model). Returns the model files and the pin directions of every cell."""
    stdcell = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    pads = kit / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
    srams = sorted((kit / "sg13g2_sram/lib").glob("RM_IHPSG13_*_typ_1p20V_25C.lib"))
    for library in [stdcell, pads]:
        if not library.is_file():
            raise CheckError(f"no Liberty file {library}")
    if not srams:
        raise CheckError(f"no SRAM Liberty files in {kit / 'sg13g2_sram/lib'}")
    out.mkdir(parents=True, exist_ok=True)
    cells = out / "cells.v"
    boxes_raw = out / "sram_pins.v"
    script = [f"read_liberty -ignore_miss_func {stdcell}", f"read_liberty -ignore_miss_func {pads}",
              f"write_verilog -noattr {cells}", "design -reset",
              *(f"read_liberty -lib {library}" for library in srams), f"write_verilog -noattr -blackboxes {boxes_raw}"]
    environment = dict(os.environ, TMPDIR="/tmp")
    run_logged([*shlex.split(liberty_reader), "-q", "-p", "; ".join(script)], out / "models.log",
               environment=environment)
    clock_gate = ROOT / "tests/scan_flush_clock_gate.sv"
    directions = atpg_netlist.read_pin_directions([cells, boxes_raw, clock_gate])
    if "sg13g2_slgcp_1" in atpg_netlist.read_pin_directions([cells]):
        raise CheckError("the Liberty reader wrote a model of sg13g2_slgcp_1, which would clash with the hand-written one")
    boxes = out / "srams.v"
    text = ["// SRAM models for the parallel-load runs, written by tests/atpg_parallel.py from the pins that the",
            "// Liberty reader gives: each keeps the words that the running pattern writes, counts every write and read,",
            "// and gives atpg_sim_pkg::sram_fill at every output bit that no read of the pattern set"]
    for cell in sorted(name for name in directions if name.startswith("RM_IHPSG13_")):
        text += sram_model(cell, directions[cell])
    boxes.write_text("\n".join(text) + "\n")
    return [cells, boxes, clock_gate], directions


def write_cell_tasks(path, instances):
    lines = [f"localparam int CELLS = {len(instances)};", "",
             "// written by tests/atpg_parallel.py: cell k is the k-th cell record of patterns.txt",
             "task automatic set_cells(input bit [CELLS-1:0] state);"]
    names = [atpg_netlist.verilog_name(name, {}) for name in instances]
    lines += [f"  u_chip.{name}.IQ <= state[{index}];" for index, name in enumerate(names)]
    lines += ["endtask", "", "task automatic hold_reset_cells();"]
    lines += [f"  if (u_chip.{name}.RESET_B == 1'b0) u_chip.{name}.IQ <= 1'b0;" for name in names]
    lines += ["endtask", "", "task automatic get_cells(output bit [CELLS-1:0] state);"]
    lines += [f"  state[{index}] = u_chip.{name}.IQ;" for index, name in enumerate(names)]
    lines += ["endtask"]
    Path(path).write_text("\n".join(lines) + "\n")


def build(netlist, out, models, instances, pattern_count, simulator, jobs, extra_sources=()):
    """Compile the testbench, the models and the netlist into one binary; returns its path."""
    out.mkdir(parents=True, exist_ok=True)
    write_cell_tasks(out / "atpg_parallel_cells.svh", instances)
    build_dir = out / "obj"
    command = [
        *shlex.split(simulator), "--binary", "--timing", "-j", str(jobs), "--threads", "1",
        "--top-module", "atpg_parallel_tb", "--Mdir", str(build_dir), "-o", "atpg_parallel",
        "--x-assign", "unique", "--x-initial", "unique", f"-I{out}", f"-GPATTERNS={pattern_count}",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-MULTIDRIVEN",
        "-CFLAGS", "-O1",
        str(ROOT / "tests/atpg_sim_pkg.sv"), str(ROOT / "tests/atpg_parallel_tb.sv"),
        *(str(model) for model in models), *(str(source) for source in extra_sources), str(netlist),
    ]
    run_logged(command, out / "build.log")
    return build_dir / "atpg_parallel"


def cell_order(patterns):
    return [cell for chain in range(len(patterns.chains)) for cell in patterns.cells[chain]]


def check_netlist_sum(patterns, path):
    """The netlist must be the one that the patterns were made for."""
    digest = atpg_netlist.sha256_of(path)
    if digest != patterns.netlist_sha256:
        raise CheckError(f"{path} (sha256 {digest}) is not the netlist of the patterns (sha256 "
                         f"{patterns.netlist_sha256})")


def check_ports_and_cells(patterns, netlist):
    if sorted(patterns.inputs) != sorted(netlist.port_bits("input")) or \
            sorted(patterns.outputs) != sorted(netlist.port_bits("output")):
        raise CheckError("the inputs and outputs of patterns.txt are not the netlist's ports")
    if netlist.port_bits("input") != TB_INPUTS or netlist.port_bits("output") != TB_OUTPUTS:
        raise CheckError("the netlist's ports are not those of the testbench")
    flops = {instance.name for instance in netlist.instances if instance.cell.startswith("sg13g2_sdfrbpq")}
    listed = [cell.instance for cell in cell_order(patterns)]
    missing = sorted(flops - set(listed))
    extra = sorted(set(listed) - flops)
    if missing or extra:
        raise CheckError(f"cell records and the netlist's scan flops differ: {len(missing)} flops without a record "
                         f"(first {missing[:3]}), {len(extra)} records of no scan flop (first {extra[:3]})")


def write_data(patterns, out):
    """The testbench's data files; returns the number of bits that each run compares."""
    cells = cell_order(patterns)
    input_index = {name: index for index, name in enumerate(patterns.inputs)}
    output_index = {name: index for index, name in enumerate(patterns.outputs)}
    loads = []
    values = []
    masks = []
    captures = []
    compared = 0
    for pattern in patterns.patterns:
        load = [pattern["load"][cell.chain][cell.position] for cell in cells]
        unload = [pattern["unload"][cell.chain][cell.position] for cell in cells]
        loads.append("".join(reversed(load)))
        values.append("".join(reversed(["0" if value == "X" else value for value in unload])))
        masks.append("".join(reversed(["0" if value == "X" else "1" for value in unload])))
        compared += sum(1 for value in unload if value != "X")
        bits = [KINDS[pattern["kind"]]]
        if pattern["kind"] == "chain":
            # a chain pattern's cells stand with the inputs at their shift values and clk low
            for name in TB_INPUTS:
                value = patterns.shift[input_index[name]]
                bits.append("0" if value in ("P", "S") else value)
            bits.append("0" * (2 * len(TB_OUTPUTS)))
        else:
            for name in TB_INPUTS:
                value = pattern["pi"][input_index[name]]
                bits.append("1" if value == "P" else value)
            po = [pattern["po"][output_index[name]] for name in TB_OUTPUTS]
            if pattern["kind"] == "reset":
                # a reset capture strobes no output
                po = ["X"] * len(po)
            bits += ["0" if value == "X" else value for value in po]
            bits += ["0" if value == "X" else "1" for value in po]
            compared += sum(1 for value in po if value != "X")
        captures.append("".join(bits))
    for name, lines in (("loads", loads), ("unload_values", values), ("unload_masks", masks), ("captures", captures)):
        (out / f"{name}.mem").write_text("\n".join(lines) + "\n")
    return compared


def data_arguments(out):
    return [f"+{name}={out / (name + '.mem')}" for name in ("loads", "unload_values", "unload_masks", "captures")]


def main():
    parser = argparse.ArgumentParser(description="Run every pattern by parallel load on the final netlist.")
    parser.add_argument("--patterns", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulator", required=True,
                        help="the two-state simulator's command (TWO_STATE_SIMULATION in tools/flow.mk)")
    parser.add_argument("--liberty-reader", required=True,
                        help="the command that writes cell models from Liberty (LIBERTY_MODELS in tools/flow.mk)")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    start = time.monotonic()
    out = arguments.out.resolve()
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    try:
        for path in (arguments.patterns, arguments.netlist):
            if not path.is_file():
                raise CheckError(f"no file {path}")
        patterns = atpg_files.read_patterns(arguments.patterns)
        check_netlist_sum(patterns, arguments.netlist)
        netlist = atpg_netlist.read_netlist(arguments.netlist)
        check_ports_and_cells(patterns, netlist)
        out.mkdir(parents=True, exist_ok=True)
        expected = write_data(patterns, out)
        models, _ = write_models(kit, out / "models", arguments.liberty_reader)
        binary = build(arguments.netlist.resolve(), out, models, [cell.instance for cell in cell_order(patterns)],
                       len(patterns.patterns), arguments.simulator, arguments.jobs)
    except (CheckError, atpg_files.FormatError, atpg_netlist.NetlistError, OSError, ValueError) as error:
        print(f"atpg parallel: FAIL, {error}")
        sys.exit(1)
    built = time.monotonic()
    cells = cell_order(patterns)
    counts = {kind: sum(1 for pattern in patterns.patterns if pattern["kind"] == kind) for kind in KINDS}
    print(f"atpg parallel: {arguments.patterns}: {len(patterns.patterns)} patterns ({counts['chain']} chain, "
          f"{counts['clock']} clock, {counts['reset']} reset), {len(cells)} scan cells, {expected} bits to compare "
          "in each run")
    log = out / "simulation.log"
    with log.open("w") as output:
        result = subprocess.run([str(binary), "+verilator+rand+reset+2", "+verilator+seed+7", *data_arguments(out)],
                                stdout=output, stderr=subprocess.STDOUT)
    finished = time.monotonic()
    text = log.read_text()
    fills = {}
    accesses = {}
    differing = None
    for line in text.splitlines():
        match = FILL_LINE.match(line)
        if match:
            fills[int(match.group(1))] = [int(field) for field in match.groups()[1:]]
        match = ACCESS_LINE.match(line)
        if match:
            accesses[int(match.group(1))] = [int(field) for field in match.groups()[1:]]
        match = DIFFER_LINE.match(line)
        if match:
            differing = [int(field) for field in match.groups()]
        match = ACCESS.match(line)
        if match:
            number = int(match.group(2))
            print(f"atpg parallel: macro {match.group(1)} in pattern {number} "
                  f"({patterns.patterns[number]['kind']}), SRAM outputs at {match.group(3)}: {match.group(4)} port "
                  f"{match.group(5)} address {match.group(6)}")
        match = MISMATCH.match(line)
        if match:
            number = int(match.group(1))
            if match.group(3) == "output":
                where = f"output {TB_OUTPUTS[int(match.group(4))]}"
            else:
                cell = cells[int(match.group(4))]
                where = f"chain {cell.chain} cell {cell.position} {cell.instance}"
            print(f"atpg parallel: mismatch in pattern {number} ({patterns.patterns[number]['kind']}), SRAM outputs at "
                  f"{match.group(2)}: {where} observed {match.group(5)}, expected {match.group(6)}")
    print(f"atpg parallel: build {built - start:.0f} s, simulation {finished - built:.0f} s, log {log}")
    if sorted(fills) != [0, 1] or sorted(accesses) != [0, 1] or differing is None or result.returncode != 0 or \
            "atpg parallel: simulation done" not in text:
        print(text[-3000:])
        print(f"atpg parallel: FAIL, the simulation did not finish both runs (exit {result.returncode})")
        sys.exit(1)
    failed = False
    for fill in (0, 1):
        run, compared, mismatches, missed = fills[fill]
        print(f"atpg parallel: SRAM outputs at {fill}: {run} patterns run, {compared} bits compared (expected "
              f"{expected}), {mismatches} mismatches in {missed} patterns")
        if run != len(patterns.patterns) or compared != expected or mismatches != 0:
            failed = True
        writes, reads, accessed = accesses[fill]
        print(f"atpg parallel: SRAM outputs at {fill}: {writes} macro writes and {reads} macro reads in {accessed} "
              "patterns")
        if writes != 0 or reads != 0:
            failed = True
    print(f"atpg parallel: the runs with the SRAM outputs at 0 and at 1 differ at {differing[0]} compared bits in "
          f"{differing[1]} patterns")
    if differing[0] != 0:
        failed = True
    if failed:
        print("atpg parallel: FAIL")
        sys.exit(1)
    print(f"atpg parallel: PASS, {len(patterns.patterns)} patterns, {2 * expected} bits compared, no mismatch, the "
          "runs agree, no macro written or read")


if __name__ == "__main__":
    main()
