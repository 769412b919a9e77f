import argparse
import shlex
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 4
CHAIN_LINE = re.compile(r"^chain (\d+)  scan_in\[(\d+)\] to scan_out\[(\d+)\]\s+(\d+) flops  (\d+) lockup latches")
CELL_LINE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S")
MODULE_LINE = re.compile(r"^module (\w+)")
SEED = 7


def fail(message):
    print(f"scan flush: FAIL, {message}")
    sys.exit(1)


def chain_lengths(report):
    if not report.is_file():
        fail(f"no chain record at {report}")
    lengths = {}
    for line in report.read_text().splitlines():
        match = CHAIN_LINE.match(line)
        if match is None:
            continue
        chain, scan_in, scan_out, flops, _ = (int(field) for field in match.groups())
        if not chain == scan_in == scan_out:
            fail(f"chain record line names other ports: {line}")
        lengths[chain] = flops
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"chain record {report} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)]


def used_cells(netlist):
    cells = set()
    with netlist.open() as text:
        for line in text:
            match = CELL_LINE.match(line)
            if match:
                cells.add(match.group(1))
    return cells


def run(command, log, cwd=None):
    with log.open("w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, log in {log}")


# cell models from the kit's Liberty
# The standard cells and pads get their Liberty functions, the SRAMs empty boxes, since no chain passes through them.
# The reader leaves out the clock gate, whose model stands beside the testbench.
def write_cell_models(kit, srams, out, liberty_reader):
    stdcell = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    pads = kit / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
    sram_libraries = [kit / f"sg13g2_sram/lib/{sram}_typ_1p20V_25C.lib" for sram in sorted(srams)]
    for library in [stdcell, pads, *sram_libraries]:
        if not library.is_file():
            fail(f"no Liberty file {library}")
    cells = out / "cells.v"
    boxes = out / "srams.v"
    script = [
        f"read_liberty -ignore_miss_func {stdcell}",
        f"read_liberty -ignore_miss_func {pads}",
        f"write_verilog -noattr {cells}",
        "design -reset",
        *(f"read_liberty -lib {library}" for library in sram_libraries),
        f"write_verilog -noattr -blackboxes {boxes}",
    ]
    environment = dict(os.environ, TMPDIR="/tmp")
    log = out / "models.log"
    with log.open("w") as output:
        result = subprocess.run([*shlex.split(liberty_reader), "-q", "-p", "; ".join(script)], stdout=output, stderr=subprocess.STDOUT,
                                env=environment)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        fail(f"yosys exited with {result.returncode}, log in {log}")
    return [cells, boxes]


def defined_modules(files):
    modules = set()
    for path in files:
        for line in path.read_text().splitlines():
            match = MODULE_LINE.match(line)
            if match:
                modules.add(match.group(1))
    return modules


def main():
    parser = argparse.ArgumentParser(description="Flush the four scan chains of the final netlist and compare each "
                                     "with the chain record.")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/flow/final/avs_chip.v")
    parser.add_argument("--report", type=Path, default=ROOT / "build/flow/reports/scan_chains.txt")
    parser.add_argument("--out", type=Path, default=ROOT / "build/flush")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--simulator", required=True,
                        help="the two-state simulator's command (TWO_STATE_SIMULATION in tools/flow.mk)")
    parser.add_argument("--liberty-reader", required=True,
                        help="the command that writes cell models from Liberty (LIBERTY_MODELS in tools/flow.mk)")
    arguments = parser.parse_args()
    start = time.monotonic()

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    netlist = arguments.netlist.resolve()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    if not netlist.is_file():
        fail(f"no netlist at {netlist}")
    lengths = chain_lengths(arguments.report)

    # models for every cell of the netlist
    cells = used_cells(netlist)
    srams = {cell for cell in cells if cell.startswith("RM_IHPSG13_")}
    models = write_cell_models(kit, srams, out, arguments.liberty_reader)
    clock_gate = ROOT / "tests/scan_flush_clock_gate.sv"
    testbench = ROOT / "tests/scan_flush_tb.sv"
    generated = defined_modules(models)
    if "sg13g2_slgcp_1" in generated:
        fail("the Liberty reader wrote a model of sg13g2_slgcp_1, which would clash with the hand-written one")
    missing = sorted(cells - generated - {"sg13g2_slgcp_1"})
    if missing:
        fail(f"no model for {', '.join(missing)}")

    # build
    # The netlist's clock tree has no delays, so the run relies on Verilator settling every derived clock before
    # any register takes its new value; a race would show as a delay shorter than the chain. Without delays the run
    # checks the order and connection of every chain, not the hold time that the lockup latches keep between the
    # trees, which is the shift mode's timing.
    build = out / "obj"
    command = [
        *shlex.split(arguments.simulator), "--binary", "--timing", "-j", str(arguments.jobs), "--threads", "1",
        "--top-module", "scan_flush_tb", "--Mdir", str(build), "-o", "scan_flush",
        "--x-assign", "unique", "--x-initial", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-MULTIDRIVEN",
        "-CFLAGS", "-O1",
        str(testbench), str(clock_gate), *(str(model) for model in models), str(netlist),
    ]
    run(command, out / "build.log")
    built = time.monotonic()

    # shift
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    simulation = subprocess.run([str(build / "scan_flush"), "+verilator+rand+reset+2", f"+verilator+seed+{SEED}",
                                 *plusargs], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / "flush.log").write_text(simulation.stdout)
    lines = [line for line in simulation.stdout.splitlines() if line.startswith(("chain", "scan flush"))]
    print("\n".join(lines))
    finished = time.monotonic()
    print(f"netlist {netlist}, build {built - start:.0f} s, shift {finished - built:.1f} s")
    passed = "scan flush: PASS" in simulation.stdout and "scan flush: FAIL" not in simulation.stdout
    if simulation.returncode != 0 or not passed:
        fail(f"simulation exited with {simulation.returncode}, log in {out / 'flush.log'}")


if __name__ == "__main__":
    main()
