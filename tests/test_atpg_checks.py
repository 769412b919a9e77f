"""Tests of the STIL writer, the checks' STIL reader and the fault injection on small written inputs.

The small pattern file tests/cases/atpg_small/patterns.txt has two chains of 3 and 2 cells, the first with an
inversion before its last cell (in_inv 0 0 1, out_inv 1 1 0), and one chain, one clock and one reset pattern. The
expected scan data below were worked out by hand from the tester protocol: shift cycle s applies the bit that ends
in position Lmax - 1 - s, XOR that cell's in_inv, and strobes position L - 1 - s, XOR its out_inv.
"""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))
sys.path.insert(0, str(ROOT / "tools"))
import atpg_fault_sample  # noqa: E402
import atpg_files  # noqa: E402
import atpg_netlist  # noqa: E402
import atpg_serial  # noqa: E402
import atpg_stil  # noqa: E402
import atpg_stil_reader  # noqa: E402

SMALL = ROOT / "tests/cases/atpg_small/patterns.txt"

# per load_unload Call: scan_in[0], scan_in[1], scan_out[0], scan_out[1]
CALLS = [
    ("010", "001", "XXX", "XXX"),
    ("101", "010", "HLH", "LHX"),
    ("011", "011", "LXL", "HHX"),
    ("000", "000", "LHH", "XLX"),
]


@pytest.fixture(scope="module")
def stil(tmp_path_factory):
    folder = tmp_path_factory.mktemp("stil")
    result = subprocess.run([sys.executable, str(ROOT / "tools/atpg_stil.py"), "--patterns", str(SMALL), "--output",
                             str(folder / "small.stil"), "--excerpt", str(folder / "excerpt.stil")],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    return atpg_stil_reader.read_stil(folder / "small.stil")


def test_scan_structures(stil):
    chain0, chain1 = stil.chains
    assert (chain0.scan_in, chain0.scan_out, chain0.length) == ("scan_in[0]", "scan_out[0]", 3)
    assert chain0.cells == ["c0_a", "c0_b", "c0_c"]
    assert chain0.marks == [0, 0, 1]
    assert chain0.in_inv() == [0, 0, 1]
    assert chain0.inversion == 1
    assert chain1.marks == [0, 0] and chain1.inversion == 0


def test_calls_and_scan_data(stil):
    table, patterns, last_call = atpg_serial.pattern_calls(stil)
    assert table == "tester_cycle"
    assert [kind for kind, _, _ in patterns] == ["chain", "clock", "reset"]
    calls = [load for _, load, _ in patterns] + [last_call]
    for call, (in0, in1, out0, out1) in zip(calls, CALLS):
        assert call[2] == {"scan_in[0]": in0, "scan_in[1]": in1, "scan_out[0]": out0, "scan_out[1]": out1}
    assert patterns[0][2] is None
    assert patterns[1][2] == ("Call", "capture_clock", {"inputs_without_clk": "10110", "outputs": "HXL"})
    # a reset capture's first cycle holds rst_n high
    assert patterns[2][2] == ("Call", "capture_reset", {"inputs_without_clk": "10101"})


def test_expanded_cycles(stil):
    table, patterns, last_call = atpg_serial.pattern_calls(stil)
    timing = atpg_serial.Timing(stil, table)
    assert (timing.period, timing.t_input, timing.t_fall, timing.t_strobe, timing.t_rise) == (40, 0, 12, 24, 32)
    expander = atpg_stil_reader.Expander(stil)
    cycles = []
    expander.call(("W", table), "setup", cycles)
    expander.call(("Macro", "test_setup"), "setup", cycles)
    for kind, load, capture in patterns:
        expander.call(load, "load", cycles)
        if capture is not None:
            expander.call(capture, "capture", cycles)
    expander.call(last_call, "load", cycles)
    assert len(cycles) == 3 + 4 * 4 + 2 + 3

    def inputs(cycle):
        return "".join(timing.drive_value(name, cycle.characters[name])
                       for name in ["clk", "rst_n", "scan_en", "test_mode", "scan_in[0]", "scan_in[1]"])

    # test setup: rst_n low for two cycles with clk low, then high
    assert [inputs(cycle) for cycle in cycles[:3]] == ["001100", "001100", "011100"]
    # the first load: one cycle with clk low, then three shift cycles with a pulse each
    assert [inputs(cycle) for cycle in cycles[3:7]] == ["011100", "111100", "111110", "111101"]
    # the unload of pattern 0 at scan_out[0] and scan_out[1] in the second load's shift cycles
    strobes = [(cycle.characters["scan_out[0]"], cycle.characters["scan_out[1]"]) for cycle in cycles[8:11]]
    assert strobes == [("H", "L"), ("L", "H"), ("H", "X")]
    # the clock capture: inputs with clk low, then the same inputs, the strobe and the pulse
    capture = cycles[11:13]
    assert [inputs(cycle) for cycle in capture] == ["010110", "110110"]
    assert [capture[1].characters[name] for name in ("data_out", "scan_out[0]", "scan_out[1]")] == ["H", "X", "L"]
    # the reset capture: rst_n high, low, high, clk low in all three
    reset = cycles[17:20]
    assert [inputs(cycle) for cycle in reset] == ["010101", "000101", "010101"]


def test_pattern_reader():
    patterns = atpg_files.read_patterns(SMALL)
    assert [pattern["kind"] for pattern in patterns.patterns] == ["chain", "clock", "reset"]
    assert patterns.patterns[1]["unload"] == {0: "1X0", 1: "11"}
    assert [cell.instance for cell in patterns.cells[0]] == ["c0_a", "c0_b", "c0_c"]


@pytest.mark.parametrize("old, new", [("unload 0 011\n", "unload 0 01\n"), ("end\npattern 1", "pattern 1"),
                                      ("patterns 3", "patterns 4"), ("po 1X0", "po 1Z0")])
def test_broken_pattern_files(tmp_path, old, new):
    text = SMALL.read_text()
    assert old in text
    broken = tmp_path / "broken.txt"
    broken.write_text(text.replace(old, new, 1))
    with pytest.raises(atpg_files.FormatError):
        atpg_files.read_patterns(broken)
    with pytest.raises(atpg_stil.PatternFileError):
        atpg_stil.read_patterns(broken)


def test_fault_injection(tmp_path):
    source = tmp_path / "small.v"
    source.write_text("module small (a, b, y);\n input a;\n input [1:0] b;\n output y;\n wire n1;\n wire n2;\n"
                      " wire n3;\n"
                      " sg13g2_IOPadIn \\u_pa  (.p2c(n1), .pad(a));\n"
                      " sg13g2_nand2_1 g1 (.A(n1), .B(b[1]), .Y(n2));\n"
                      " sg13g2_nand2_1 g3 (.A(n1), .B(n2), .Y(n4));\n"
                      " sg13g2_inv_1 g2 (.A(n2), .Y(n3));\n"
                      " sg13g2_IOPadOut16mA \\u_py  (.c2p(n3), .pad(y));\n"
                      "endmodule\n")
    netlist = atpg_netlist.read_netlist(source)
    directions = {"sg13g2_IOPadIn": {"p2c": ("output", None), "pad": ("input", None)},
                  "sg13g2_nand2_1": {"A": ("input", None), "B": ("input", None), "Y": ("output", None)},
                  "sg13g2_inv_1": {"A": ("input", None), "Y": ("output", None)},
                  "sg13g2_IOPadOut16mA": {"c2p": ("input", None), "pad": ("output", None)}}
    fault = atpg_files.Fault
    faults = [fault(1, "a", 0, "not_decided", None, 1), fault(2, "u_pa/pad", 1, "not_decided", None, 2),
              fault(3, "y", 1, "not_decided", None, 3), fault(4, "u_py/pad", 0, "not_decided", None, 4),
              fault(5, "g1/A", 1, "not_decided", None, 5), fault(6, "g1/Y", 0, "not_decided", None, 6),
              fault(7, "b[1]", 1, "not_decided", None, 7)]
    target = tmp_path / "faults.v"
    atpg_fault_sample.inject(netlist, directions, faults, target, "F")
    text = target.read_text()
    # a port fault: every load of the port reads the new wire, and a pin fault on that load comes after it
    assert " assign atpg_fault_port_0 = (F == 1) ? 1'b0 : a;" in text
    assert " assign atpg_fault_pin_1 = (F == 2) ? 1'b1 : atpg_fault_port_0;" in text
    assert ".pad(atpg_fault_pin_1)" in text
    # an output port and the pad pin that drives it: one conditional on the whole net
    assert " assign y = (F == 3) ? 1'b1 : (F == 4) ? 1'b0 : atpg_fault_drive_3;" in text
    # an output pin: the whole net, which both g2 and g3 read
    assert " assign n2 = (F == 6) ? 1'b0 : atpg_fault_drive_2;" in text
    assert ".Y(atpg_fault_drive_2)" in text and ".B(n2)" in text and ".A(n2)" in text
    # an input pin: that pin alone; g3 still reads n1
    assert " assign atpg_fault_pin_0 = (F == 5) ? 1'b1 : n1;" in text
    assert "g1 (.A(atpg_fault_pin_0)" in text and "g3 (.A(n1)" in text
    with pytest.raises(atpg_netlist.NetlistError):
        atpg_fault_sample.inject(netlist, directions, [fault(8, "g9/A", 0, "not_decided", None, 8)], target, "F")


@pytest.mark.parametrize("old, new", [("pi P10110", "pi P00110"), ("pi 000101", "pi P00101"),
                                      ("shift P111SS", "shift P011SS")])
def test_protocol_refused(tmp_path, old, new):
    """The STIL writer refuses a clock capture with rst_n low, a reset capture that pulses clk and a shift with
    rst_n low."""
    broken = tmp_path / "broken.txt"
    broken.write_text(SMALL.read_text().replace(old, new, 1))
    with pytest.raises(atpg_stil.PatternFileError):
        atpg_stil.read_patterns(broken)


SMALL_WRAPPER = ("module small (clk, d);\n input clk;\n input [1:0] d;\n wire q0;\n wire q1;\n wire q2;\n"
                 " wire o0;\n wire o1;\n"
                 " RM_IHPSG13_1P_64x2 \\w.u_sram  (.A_CLK(clk), .A_DOUT({o1, o0}));\n"
                 " sg13g2_sdfrbpq_1 \\w.dout_q[0]$_DFFE_PP_  (.CLK(clk), .D(d[0]), .Q(q0));\n"
                 " sg13g2_sdfrbpq_1 \\w.dout_q[1]$_DFFE_PP_  (.CLK(clk), .D(d[1]), .Q(q1));\n"
                 " sg13g2_sdfrbpq_1 \\w.other_q[0]$_DFFE_PP_  (.CLK(clk), .D(d[1]), .Q(q2));\n"
                 "endmodule\n")


def test_read_data_registers(tmp_path):
    """A wrapper's read-data registers are found by name, one for each output bit of its macro, or not at all."""
    source = tmp_path / "small.v"
    source.write_text(SMALL_WRAPPER)
    registers = atpg_netlist.read_data_registers(atpg_netlist.read_netlist(source))
    assert registers == {"w": ["w.dout_q[0]$_DFFE_PP_", "w.dout_q[1]$_DFFE_PP_"]}
    source.write_text(SMALL_WRAPPER.replace("\\w.dout_q[1]$_DFFE_PP_", "\\w.other_q[1]$_DFFE_PP_"))
    with pytest.raises(atpg_netlist.NetlistError):
        atpg_netlist.read_data_registers(atpg_netlist.read_netlist(source))


class _Chain:
    def __init__(self, cells):
        self.cells = cells


def test_macro_use():
    """A pattern uses a macro only where its capture clocked a read-data register and its unload expects a known
    value of that register."""
    chain = _Chain(["a", "r0", "r1"])

    class Run:
        pass

    run = Run()
    run.read_registers = [("w0", "r0", 1), ("w1", "r1", 2)]
    run.cells = [(chain, 0), (chain, 1), (chain, 2)]
    run.labels = [("setup", None), ("capture", 3), ("capture", 3), ("capture", 5), ("capture", 5), ("capture", 7),
                  ("capture", 7)]
    # pattern 3: r0 known in the unload; pattern 5: r1 clocked but unknown; pattern 7: r1 known but not clocked
    run.unload_masks = {3: ["1", "1", "0"], 5: ["1", "1", "0"], 7: ["0", "0", "1"]}
    text = "\n".join(["atpg serial: capture cycle 1 read-data registers clocked 00",
                      "atpg serial: capture cycle 2 read-data registers clocked 01",
                      "atpg serial: capture cycle 3 read-data registers clocked 00",
                      "atpg serial: capture cycle 4 read-data registers clocked 10",
                      "atpg serial: capture cycle 5 read-data registers clocked 01",
                      "atpg serial: capture cycle 6 read-data registers clocked 01"])
    uses, reported, captures = atpg_serial.macro_use(run, text)
    assert uses == {3: {"w0"}}
    assert (reported, captures) == (6, 6)


def test_sram_model():
    """The parallel check's SRAM model writes at memory and write enable, reads at memory and read enable, follows
    the memory test's pins where BIST_EN selects them, and refuses a cell without an enable pin."""
    import atpg_parallel
    pins = {"A_CLK": ("input", None), "A_MEN": ("input", None), "A_WEN": ("input", None), "A_REN": ("input", None),
            "A_ADDR": ("input", 6), "A_DIN": ("input", 2), "A_BM": ("input", 2), "A_DOUT": ("output", 2)}
    text = "\n".join(atpg_parallel.sram_model("RM_SMALL", pins))
    assert "always @(posedge a_clock)" in text and "wire a_clock = A_CLK;" in text
    assert "if (a_men && a_wen) begin" in text and "end else if (a_men && a_ren) begin" in text
    assert "atpg_sim_pkg::record_access(1'b1" in text and "atpg_sim_pkg::record_access(1'b0" in text
    assert "assign A_DOUT = (a_read_pattern == atpg_sim_pkg::pattern_serial) ? a_read_word : " \
           "{2{atpg_sim_pkg::sram_fill}};" in text
    bist = dict(pins, A_BIST_EN=("input", None), A_BIST_CLK=("input", None), A_BIST_MEN=("input", None),
                A_BIST_WEN=("input", None), A_BIST_REN=("input", None), A_BIST_ADDR=("input", 6),
                A_BIST_DIN=("input", 2), A_BIST_BM=("input", 2))
    text = "\n".join(atpg_parallel.sram_model("RM_SMALL", bist))
    assert "wire a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;" in text
    del pins["A_MEN"]
    with pytest.raises(atpg_parallel.CheckError):
        atpg_parallel.sram_model("RM_SMALL", pins)
