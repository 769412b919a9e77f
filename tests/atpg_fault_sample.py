"""Fault sample check of the pattern generator's fault list.

Draws by a fixed seed at least 200 faults of faults.txt among those of a detected class and 100 among the others,
injects each into one copy of the final netlist behind a run-time fault number (atpg_sim_pkg::fault_id), exactly at
its site, and simulates:

- a fault at a cell's input pin changes only that pin's connection, as if the pin were cut from its net and tied;
- a fault at a cell's output pin or at a chip port changes the whole net that it drives;
- detected_capture: the pattern that faults.txt names, by parallel load in the two-state simulator with the
  Liberty-derived models (tests/atpg_parallel.py's model), with the SRAM outputs at 0 and at 1; it is detected if a
  compared bit mismatches in both runs;
- detected_chain: the chain test patterns serially, in the four-state simulator from X with the kit's models
  (tests/atpg_serial.py's run, without the reads of the cells, which a tester cannot make); it is detected if a
  compared strobe shows the opposite known value. Where the run from X shows only unknown values at the strobes that
  differ, it runs again with every sequential cell of the kit's models starting at 0 and at 1: a flop that the fault
  keeps from shifting holds one value for the whole test, and a mismatch with a known value from both starts
  detects the fault;
- the other classes: every pattern by parallel load and the chain test serially.

Before the faults, the same two models run without a fault and must match every compared bit. The check fails if a
fault of a detected class is not detected as above; a fault of another class that the simulation detects is listed
and counted, and so is one that only one of the SRAM fills or only an unknown strobe shows. A fault of another
class that the parallel load detects in both SRAM fills runs its detecting pattern serially as well, in the
four-state simulator with the SRAM models' own unknown outputs, and counts as detected only if a strobe there shows
the opposite known value: two fills that each mismatch at some bit do not show that every content of the macros
would.
"""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import atpg_files  # noqa: E402
import atpg_netlist  # noqa: E402
import atpg_parallel  # noqa: E402
import atpg_serial  # noqa: E402
import atpg_stil_reader  # noqa: E402

DETECTED_SAMPLE = 200
OTHER_SAMPLE = 100
SEED = 1993
PIN_BIT = re.compile(r"^(\w+)\[(\d+)\]$")
PARALLEL_RESULT = re.compile(r"^atpg fault: (\d+) (detected by pattern (\d+)|not detected in patterns (\d+) to (\d+), "
                             r"fill 0 (\d), fill 1 (\d))$")


def fail(message):
    print(f"atpg fault sample: FAIL, {message}")
    sys.exit(1)


def sample(faults, seed, detected_size, other_size, include):
    detected = [fault for fault in faults if fault.fault_class in atpg_files.DETECTED]
    others = [fault for fault in faults if fault.fault_class not in atpg_files.DETECTED]
    draw = random.Random(seed)
    chosen = draw.sample(detected, min(detected_size, len(detected)))
    chosen += draw.sample(others, min(other_size, len(others)))
    ids = {fault.id for fault in chosen}
    by_id = {fault.id: fault for fault in faults}
    for fault_id in include:
        if fault_id not in by_id:
            fail(f"no fault {fault_id} in the fault list")
        if fault_id not in ids:
            chosen.append(by_id[fault_id])
            ids.add(fault_id)
    return sorted(chosen, key=lambda fault: fault.id), len(detected), len(others)


# the fault number: a run-time variable in the two-state model, which is compiled once for all faults, and a macro
# in the four-state runs, which compile once a fault and run faster with a constant
RUN_TIME_SELECTOR = "atpg_sim_pkg::fault_id"
COMPILE_TIME_SELECTOR = "`ATPG_FAULT_ID"


def condition(faults_at_site, net_text, selector):
    """The Verilog expression of a net with the faults at one site: fault K forces its value."""
    text = net_text
    for fault in sorted(faults_at_site, key=lambda item: -item.id):
        text = f"({selector} == {fault.id}) ? 1'b{fault.stuck} : {text}"
    return text


def inject(netlist, directions, faults, path, selector):
    """Write a copy of the netlist with every fault at its site behind the fault number selector.

    A fault at an output pin or at a port acts on the whole net: a net that a cell drives gets a new wire from the
    driving pin and a conditional assignment onto the net; a net that an input port drives gets a new wire that
    every load of it reads instead. A fault at an input pin acts on that pin alone, through a wire of its own that
    takes the pin's net, after any fault on that whole net. Faults on the same net or pin share one conditional."""
    buses = {name: width for name, (_, width) in netlist.ports.items() if width is not None}
    drivers, loads = atpg_netlist.drivers_and_loads(netlist, directions)
    input_ports = set(netlist.port_bits("input"))
    output_ports = set(netlist.port_bits("output"))
    net_faults = {}
    pin_faults = {}
    for fault in faults:
        site = fault.site
        if site in input_ports or site in output_ports:
            net_faults.setdefault(site, []).append(fault)
            continue
        if "/" not in site:
            raise atpg_netlist.NetlistError(f"fault site {site} is neither a port nor an instance pin")
        name, pin_name = site.rsplit("/", 1)
        instance = netlist.by_name.get(name)
        if instance is None:
            raise atpg_netlist.NetlistError(f"fault site {site}: no instance {name}")
        index = 0
        pin = pin_name
        match = PIN_BIT.match(pin_name)
        if match and match.group(1) in instance.pins:
            pin, index = match.group(1), int(match.group(2))
        if pin not in instance.pins:
            raise atpg_netlist.NetlistError(f"fault site {site}: {name} has no connected pin {pin}")
        bits = instance.pins[pin]
        if index >= len(bits):
            raise atpg_netlist.NetlistError(f"fault site {site}: pin {pin} has {len(bits)} bits")
        net = bits[len(bits) - 1 - index]
        if "'" in net:
            raise atpg_netlist.NetlistError(f"fault site {site}: the pin is tied to a constant")
        if directions[instance.cell][pin][0] == "output":
            net_faults.setdefault(net, []).append(fault)
        else:
            pin_faults.setdefault((instance.name, pin, index), []).append(fault)

    extra_wires = []
    extra_lines = []
    override = {}
    # nets that input ports drive, as the loads read them after a fault on the whole net
    port_wires = {}

    def set_bit(instance, pin, index, text):
        if (instance.name, pin) not in override:
            override[(instance.name, pin)] = [atpg_netlist.verilog_name(bit, buses) for bit in instance.pins[pin]]
        bits = override[(instance.name, pin)]
        bits[len(bits) - 1 - index] = text

    for number, (net, faults_on_net) in enumerate(sorted(net_faults.items())):
        driver = drivers.get(net)
        if driver is None:
            raise atpg_netlist.NetlistError(f"net {net} has no driver")
        instance, pin, index = driver
        if instance is None:
            wire = f"atpg_fault_port_{number}"
            extra_wires.append(wire)
            extra_lines.append(f" assign {wire} = "
                               f"{condition(faults_on_net, atpg_netlist.verilog_name(net, buses), selector)};")
            for load, load_pin, load_index in loads.get(net, []):
                if load is None:
                    raise atpg_netlist.NetlistError(f"input port {net} drives an output port directly")
                set_bit(load, load_pin, load_index, wire)
            port_wires[net] = wire
        else:
            wire = f"atpg_fault_drive_{number}"
            extra_wires.append(wire)
            set_bit(instance, pin, index, wire)
            extra_lines.append(f" assign {atpg_netlist.verilog_name(net, buses)} = "
                               f"{condition(faults_on_net, wire, selector)};")
    for number, ((name, pin, index), faults_on_pin) in enumerate(sorted(pin_faults.items())):
        instance = netlist.by_name[name]
        bits = instance.pins[pin]
        net = bits[len(bits) - 1 - index]
        base = port_wires.get(net, atpg_netlist.verilog_name(net, buses))
        wire = f"atpg_fault_pin_{number}"
        extra_wires.append(wire)
        extra_lines.append(f" assign {wire} = {condition(faults_on_pin, base, selector)};")
        set_bit(instance, pin, index, wire)
    atpg_netlist.write_netlist(netlist, path, extra_wires=extra_wires, extra_lines=extra_lines, pin_override=override)


def main():
    parser = argparse.ArgumentParser(description="Inject a sample of the fault list into the final netlist and "
                                     "simulate the patterns that should detect each.")
    parser.add_argument("--faults", type=Path, required=True)
    parser.add_argument("--patterns", type=Path, required=True)
    parser.add_argument("--stil", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--two-state", required=True, help="TWO_STATE_SIMULATION in tools/flow.mk")
    parser.add_argument("--four-state", required=True, help="FOUR_STATE_SIMULATION in tools/flow.mk")
    parser.add_argument("--liberty-reader", required=True, help="LIBERTY_MODELS in tools/flow.mk")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--detected-sample", type=int, default=DETECTED_SAMPLE,
                        help="faults drawn among those of a detected class")
    parser.add_argument("--other-sample", type=int, default=OTHER_SAMPLE, help="faults drawn among the others")
    parser.add_argument("--include", type=int, nargs="*", default=[],
                        help="fault ids that join the sample (the written failing case names its edited fault)")
    arguments = parser.parse_args()
    start = time.monotonic()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"

    try:
        for path in (arguments.faults, arguments.patterns, arguments.stil, arguments.netlist):
            if not path.is_file():
                raise atpg_parallel.CheckError(f"no file {path}")
        faults = atpg_files.read_faults(arguments.faults)
        patterns = atpg_files.read_patterns(arguments.patterns)
        atpg_parallel.check_netlist_sum(patterns, arguments.netlist)
        netlist = atpg_netlist.read_netlist(arguments.netlist)
        atpg_parallel.check_ports_and_cells(patterns, netlist)
        stil = atpg_stil_reader.read_stil(arguments.stil)
        chosen, detected_count, other_count = sample(faults, arguments.seed, arguments.detected_sample,
                                                     arguments.other_sample, arguments.include)
        models, directions = atpg_parallel.write_models(kit, out / "models", arguments.liberty_reader)
        faulty = out / "avs_chip_faults.v"
        inject(netlist, directions, chosen, faulty, RUN_TIME_SELECTOR)
        faulty_serial = out / "avs_chip_faults_serial.v"
        inject(netlist, directions, chosen, faulty_serial, COMPILE_TIME_SELECTOR)
    except (atpg_parallel.CheckError, atpg_files.FormatError, atpg_netlist.NetlistError, atpg_stil_reader.StilError,
            OSError, ValueError, KeyError) as error:
        fail(f"{error}")
    by_class = {}
    for fault in chosen:
        by_class[fault.fault_class] = by_class.get(fault.fault_class, 0) + 1
    print(f"atpg fault sample: {len(faults)} faults, {detected_count} of a detected class and {other_count} of the "
          f"others; sample of {len(chosen)} drawn by seed {arguments.seed}: "
          + ", ".join(f"{count} {name}" for name, count in sorted(by_class.items())))
    for fault in chosen:
        if fault.fault_class == "detected_capture":
            if fault.pattern >= len(patterns.patterns) or patterns.patterns[fault.pattern]["kind"] == "chain":
                fail(f"fault {fault.id} is detected_capture by pattern {fault.pattern}, which is no capture pattern")
        if fault.fault_class == "detected_chain":
            if fault.pattern >= len(patterns.patterns) or patterns.patterns[fault.pattern]["kind"] != "chain":
                fail(f"fault {fault.id} is detected_chain by pattern {fault.pattern}, which is no chain pattern")

    # parallel-load model of the faulty copy
    parallel_out = out / "parallel"
    parallel_out.mkdir(parents=True, exist_ok=True)
    try:
        expected = atpg_parallel.write_data(patterns, parallel_out)
        binary = atpg_parallel.build(faulty, parallel_out, models,
                                     [cell.instance for cell in atpg_parallel.cell_order(patterns)],
                                     len(patterns.patterns), arguments.two_state, arguments.jobs)
    except atpg_parallel.CheckError as error:
        fail(f"{error}")
    built = time.monotonic()
    data = atpg_parallel.data_arguments(parallel_out)
    base = [str(binary), "+verilator+rand+reset+2", "+verilator+seed+7", *data]
    good = subprocess.run(base, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (parallel_out / "good.log").write_text(good.stdout)
    fills = [atpg_parallel.FILL_LINE.match(line) for line in good.stdout.splitlines()]
    fills = [match for match in fills if match]
    if good.returncode != 0 or len(fills) != 2 or any(int(match.group(4)) != 0 or int(match.group(3)) != expected
                                                       for match in fills):
        print(good.stdout[-2000:])
        fail("the faulty copy's model without a fault does not match every pattern by parallel load")
    print(f"atpg fault sample: model of the copy without a fault matches all {len(patterns.patterns)} patterns by "
          f"parallel load ({expected} bits a run, SRAM outputs at 0 and at 1)")

    last = len(patterns.patterns) - 1
    jobs = []
    for fault in chosen:
        if fault.fault_class == "detected_capture":
            jobs.append((fault.id, fault.pattern, fault.pattern))
        elif fault.fault_class not in atpg_files.DETECTED:
            jobs.append((fault.id, 0, last))
    # the detected_capture faults that their own pattern misses run again on every pattern, to tell what does
    parallel_results = {}

    def run_part(part):
        name, job_list = part
        job_file = parallel_out / f"{name}.txt"
        job_file.write_text("".join(f"{fault} {first} {last_pattern}\n" for fault, first, last_pattern in job_list))
        result = subprocess.run([*base, f"+jobs={job_file}"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True)
        (parallel_out / f"{name}.log").write_text(result.stdout)
        if result.returncode != 0 or "atpg parallel: simulation done" not in result.stdout:
            print(result.stdout[-2000:])
            fail(f"the parallel fault runs ({name}) did not finish")
        return result.stdout

    def run_jobs(job_list, name):
        # the faults in as many runs side by side as there are jobs
        parts = [(f"{name}_{index}", job_list[index::arguments.jobs]) for index in range(arguments.jobs)]
        with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            texts = list(pool.map(run_part, [part for part in parts if part[1]]))
        found = {}
        for line in "\n".join(texts).splitlines():
            match = PARALLEL_RESULT.match(line)
            if match:
                if match.group(3) is not None:
                    found[int(match.group(1))] = ("detected", int(match.group(3)))
                else:
                    found[int(match.group(1))] = ("not detected", int(match.group(6)) or int(match.group(7)))
        for fault, _, _ in job_list:
            if fault not in found:
                fail(f"the parallel fault runs ({name}) gave no result for fault {fault}")
        return found

    parallel_results = run_jobs(jobs, "jobs")
    missed = [fault for fault in chosen if fault.fault_class == "detected_capture"
              and parallel_results[fault.id][0] != "detected"]
    rerun = run_jobs([(fault.id, 0, last) for fault in missed], "missed_all_patterns") if missed else {}
    parallel_done = time.monotonic()

    # serial chain test in the four-state simulator, one run a fault
    chain_patterns = [number for number, pattern in enumerate(patterns.patterns) if pattern["kind"] == "chain"]
    serial_faults = [fault for fault in chosen if fault.fault_class not in ("detected_capture",)]
    serial_results = {}
    if serial_faults:
        if not chain_patterns:
            fail("faults of the chain test's classes but no chain pattern")
        serial_out = out / "serial"
        run = atpg_serial.SerialRun(stil, netlist)
        if [number for number, entry in enumerate(run.patterns) if entry[0] == "chain"] != chain_patterns:
            fail("the STIL's chain patterns are not those of patterns.txt")
        run.expand(chain_patterns, with_reads=False)
        run.write(serial_out)
        serial_models = atpg_serial.kit_models(kit, arguments.netlist)
        print(f"atpg fault sample: chain test of patterns {', '.join(map(str, chain_patterns))}: {len(run.cycles)} "
              f"tester cycles, {run.expected_strobes} strobes compared")

        def serial(job):
            fault_id, start_state = job
            log = serial_out / f"fault_{fault_id}_{start_state}.log"
            options = [] if start_state == "x" else ["-initreg", start_state]
            command = run.command(arguments.four_state, serial_models, faulty_serial, 1,
                                  [*options, f"+define+ATPG_FAULT_ID={fault_id}", f"+fault={fault_id}"])
            with log.open("w") as output:
                result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
            summary = atpg_serial.parse_summary(log.read_text())
            if summary is None or summary[0] != len(run.cycles) or summary[1] != run.expected_strobes:
                fail(f"the serial chain test of fault {fault_id} from {start_state} did not run to its end (exit "
                     f"{result.returncode}), log in {log}")
            return fault_id, start_state, summary

        # from X; then, where only unknown strobes differ, from every sequential cell at 0 and at 1: a cell that the
        # fault keeps from shifting holds some value, and a chain test that mismatches from both starts detects it
        with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            outcomes = list(pool.map(serial, [(-1, "x")] + [(fault.id, "x") for fault in serial_faults]))
            for fault_id, _, summary in outcomes:
                serial_results[fault_id] = {"x": summary}
            unknown_only = [fault.id for fault in serial_faults
                            if serial_results[fault.id]["x"][3] > 0 and serial_results[fault.id]["x"][4] == 0]
            outcomes = list(pool.map(serial, [(fault_id, start) for fault_id in unknown_only for start in ("0", "1")]))
            for fault_id, start_state, summary in outcomes:
                serial_results[fault_id][start_state] = summary
        if serial_results[-1]["x"][3] != 0:
            fail("the serial chain test without a fault mismatches")
        print(f"atpg fault sample: chain test without a fault: {run.expected_strobes} strobes compared, no mismatch")

    # a fault of another class that the parallel load detects runs its detecting pattern serially too: the load from
    # X through the chains, the capture with the SRAM models' own unknown outputs, the unload; a mismatch with a known
    # value there shows on a tester whatever the macros hold
    confirmations = {}
    to_confirm = [fault for fault in chosen if fault.fault_class not in atpg_files.DETECTED
                  and parallel_results[fault.id][0] == "detected"]
    if to_confirm:
        serial_models = atpg_serial.kit_models(kit, arguments.netlist)
        runs = {}
        for number in sorted({parallel_results[fault.id][1] for fault in to_confirm}):
            pattern_run = atpg_serial.SerialRun(stil, netlist)
            pattern_run.expand([number], with_reads=False)
            pattern_run.write(out / "serial_patterns" / f"pattern_{number}")
            runs[number] = pattern_run

        def confirm(job):
            fault_id, number = job
            pattern_run = runs[number]
            log = pattern_run.out / f"fault_{fault_id}.log"
            command = pattern_run.command(arguments.four_state, serial_models, faulty_serial, 1,
                                          [f"+define+ATPG_FAULT_ID={fault_id}", f"+fault={fault_id}"])
            with log.open("w") as output:
                result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
            summary = atpg_serial.parse_summary(log.read_text())
            if summary is None or summary[1] != pattern_run.expected_strobes:
                fail(f"the serial run of pattern {number} with fault {fault_id} did not run to its end (exit "
                     f"{result.returncode}), log in {log}")
            return fault_id, number, summary

        jobs_to_run = [(-1, number) for number in runs] + [(fault.id, parallel_results[fault.id][1])
                                                          for fault in to_confirm]
        with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            for fault_id, number, summary in pool.map(confirm, jobs_to_run):
                if fault_id == -1:
                    if summary[3] != 0:
                        fail(f"the serial run of pattern {number} without a fault mismatches")
                else:
                    confirmations[fault_id] = summary[4] > 0
    finished = time.monotonic()

    # verdicts
    report = []
    failures = []
    surprises = []
    uncertain = []
    for fault in chosen:
        parallel = parallel_results.get(fault.id)
        serial = serial_results.get(fault.id)
        # the chain test detects the fault from X, or from both known starts; it changes the shift if any compared
        # strobe differs from X
        serial_from_x = serial is not None and serial["x"][4] > 0
        serial_from_starts = serial is not None and all(start in serial and serial[start][4] > 0 for start in "01")
        serial_known = serial_from_x or serial_from_starts
        serial_how = "from X" if serial_from_x else "from every cell at 0 and at 1"
        serial_unknown = serial is not None and serial["x"][3] > 0 and not serial_known
        shift_changed = serial is not None and serial["x"][3] > 0
        if fault.fault_class == "detected_capture":
            outcome = "detected" if parallel[0] == "detected" else "missed"
            if outcome == "missed":
                other = rerun.get(fault.id)
                note = f"pattern {other[1]} detects it" if other and other[0] == "detected" else "no pattern detects it"
                failures.append(f"fault {fault.id} {fault.site} stuck-at-{fault.stuck}, detected_capture by pattern "
                                f"{fault.pattern}: that pattern does not detect it by parallel load; {note}")
        elif fault.fault_class == "detected_chain":
            outcome = f"detected {serial_how}" if serial_known else "missed"
            if not serial_known:
                starts = ", ".join(f"from {start}: {serial[start][4]} of {serial[start][3]} differing strobes known"
                                   for start in ("x", "0", "1") if start in serial)
                failures.append(f"fault {fault.id} {fault.site} stuck-at-{fault.stuck}, detected_chain: the chain test "
                                f"shows no known mismatch ({starts})")
        else:
            by_parallel = parallel[0] == "detected"
            outcome = "undetected"
            if by_parallel or serial_known:
                if serial_known:
                    outcome = f"detected by the chain test {serial_how}"
                elif confirmations.get(fault.id):
                    outcome = f"detected by pattern {parallel[1]} by parallel load and serially"
                else:
                    outcome = "possibly detected"
                    uncertain.append(f"fault {fault.id} {fault.site} stuck-at-{fault.stuck}, {fault.fault_class}: "
                                     f"pattern {parallel[1]} by parallel load with the SRAM outputs at 0 and at 1, "
                                     "not serially with the SRAM models"
                                     + (", and it changes the shift" if shift_changed else ""))
                if outcome != "possibly detected":
                    surprises.append(f"fault {fault.id} {fault.site} stuck-at-{fault.stuck}, {fault.fault_class}: "
                                     f"{outcome}")
            elif (parallel[0] != "detected" and parallel[1]) or serial_unknown:
                outcome = "possibly detected"
                uncertain.append(f"fault {fault.id} {fault.site} stuck-at-{fault.stuck}, {fault.fault_class}: "
                                 + ("one SRAM fill only" if parallel[1] else "unknown strobes of the chain test only"))
        report.append(f"{fault.id} {fault.site} {fault.stuck} {fault.fault_class} "
                      f"{'-' if fault.pattern is None else fault.pattern} {outcome}")
    (out / "results.txt").write_text("# fault site stuck class pattern outcome, written by tests/atpg_fault_sample.py\n"
                                     + "\n".join(report) + "\n")
    for line in surprises:
        print(f"atpg fault sample: called undetected, detected here: {line}")
    for line in uncertain:
        print(f"atpg fault sample: called undetected, possibly detected here: {line}")
    for line in failures:
        print(f"atpg fault sample: miss: {line}")
    detected_sampled = sum(1 for fault in chosen if fault.fault_class in atpg_files.DETECTED)
    print(f"atpg fault sample: build {built - start:.0f} s, parallel runs {parallel_done - built:.0f} s, serial runs "
          f"{finished - parallel_done:.0f} s; results in {out / 'results.txt'}")
    print(f"atpg fault sample: {detected_sampled - len(failures)} of {detected_sampled} faults of a detected class "
          f"detected; {len(surprises)} of {len(chosen) - detected_sampled} of the other classes detected, "
          f"{len(uncertain)} possibly")
    if failures:
        fail(f"{len(failures)} faults called detected are not detected")
    if detected_sampled < min(arguments.detected_sample, detected_count) or \
            len(chosen) - detected_sampled < min(arguments.other_sample, other_count):
        fail("the sample is smaller than the check draws")
    print(f"atpg fault sample: PASS, {detected_sampled} faults called detected, each detected")


if __name__ == "__main__":
    main()
