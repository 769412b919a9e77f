# Review cases of the test-mode path (release 2.2)

Cases of the design review's section "Test-mode path of release 2.2" (TR-10 to TR-22). Each reads the files that it
is given; none writes into the repository.

| Case | Command | Result at review |
| --- | --- | --- |
| TR-10, TR-14 | `python3 tests/cases/eco1_review/macro_pin_taps.py NETLIST` with the synthesis of the changed RTL (`make eco-synth`: `$(BUILD)/eco1/synth/avs_chip.v`), later the changed final netlist | FAIL on the synthesis: 16 two-port enable pin bits reach no read-data register (a listed miss); FAIL on the release 2.1 final netlist (443 pin bits) |
| TR-12 | `python3 tests/cases/eco1_review/memory_test_pin_cells.py NETLIST` with a release final netlist | one lane 227 cells, 972 pin faults, 1,013 tie cells; two lanes 253, 1,090 and 1,341 |
| TR-18 | `python3 tests/cases/eco1_review/folded_pairs.py NETLIST` | PASS on both release 2.1 final netlists; FAIL on `shared_pair.v` |
| TR-20 | `python3 tests/cases/eco1_review/function_mode_equivalence.py rtl $(BUILD)/eco1/rtl` (after `make eco-rtl`), and the same with `--test-mode-free` | PASS (three wrappers proven equal with `test_mode` at 0); with `--test-mode-free` all three differ, as they must |

`netlist_graph.py` is the netlist reader that the three netlist cases share (pin directions by the kit's pin names).
`shared_pair.v` is the bad input of `folded_pairs.py`, written for it.
