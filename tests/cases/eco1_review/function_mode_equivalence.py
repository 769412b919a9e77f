"""Function-mode equivalence of the SRAM wrappers before and after the test-mode path (release 2.2's RTL change).

For each of the three wrappers, the release wrapper (gold) and the changed wrapper (gate) are read by Yosys with the
macro as a black box from the kit's Liberty. The macro instance is removed and its pins become ports of both modules
(``expose -evert``), so that the macro's outputs are the same free inputs for both and its inputs are compared as
outputs. ``test_mode`` is tied to 0 in both copies, and every net of the same name is proven equal by temporal
induction (``equiv_make``, ``equiv_simple``, ``equiv_induct``, ``equiv_status -assert``).

With ``--test-mode-free`` the tie is left out: the test-mode path then differs, and the proof must fail. That run is
the check's own bad input: it shows that the check can fail.

Usage: python3 function_mode_equivalence.py RELEASE_RTL_DIR CHANGED_RTL_DIR [--test-mode-free]
(RELEASE_RTL_DIR is rtl/; CHANGED_RTL_DIR is the patched copy that ``make eco-rtl`` writes.)
Exit status 0 only if every wrapper is proven equal (or, with --test-mode-free, if every wrapper's proof fails).
"""

import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

WRAPPERS = {
    "sram_1p_256x48": "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "sram_1p_512x32": "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "sram_2p_256x32": "RM_IHPSG13_2P_256x32_c2_bm_bist",
}
PORT = re.compile(r"^(\s*)input(\s+)logic(\s+)test_mode,\s*$", re.MULTILINE)


def prepared(text, module, name, tie):
    text, count = re.subn(rf"^module {module} \(", f"module {name} (", text, flags=re.MULTILINE)
    if count != 1:
        raise SystemExit(f"{module}: no module header to rename")
    if tie:
        text, count = PORT.subn(r"\1input\2logic\3test_mode_port,", text)
        if count != 1:
            raise SystemExit(f"{module}: no test_mode port to tie")
        text = text.replace(");\n", ");\n\n  logic test_mode;\n  assign test_mode = 1'b0;\n", 1)
    return text


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    free = "--test-mode-free" in sys.argv[1:]
    if len(args) != 2:
        raise SystemExit(__doc__)
    release, changed = Path(args[0]).resolve(), Path(args[1]).resolve()
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    results = {}
    for module, macro in WRAPPERS.items():
        with tempfile.TemporaryDirectory() as work:
            work = Path(work)
            gold = prepared((release / f"{module}.sv").read_text(), module, "gold", not free)
            gate = prepared((changed / f"{module}.sv").read_text(), module, "gate", not free)
            (work / "gold.sv").write_text(gold)
            (work / "gate.sv").write_text(gate)
            liberty = kit / f"{macro}_typ_1p20V_25C.lib"
            if not liberty.is_file():
                raise SystemExit(f"missing {liberty}")
            script = "\n".join([
                f"read_liberty -lib {liberty}",
                f"read_slang --top gold --top gate {release / 'avs_pkg.sv'} {work / 'gold.sv'} {work / 'gate.sv'}",
                "proc",
                "opt_clean",
                "expose -evert gold/c:u_sram gate/c:u_sram",
                "equiv_make gold gate equiv",
                "hierarchy -top equiv",
                "equiv_simple -seq 4",
                "equiv_induct -seq 4",
                "equiv_status -assert",
            ])
            run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, cwd=work)
            log = run.stdout + run.stderr
            unproven = re.search(r"Found (\d+) unproven \$equiv cells", log)
            if run.returncode == 0:
                results[module] = "proven equal"
            elif unproven:
                results[module] = f"not equal: {unproven.group(1)} unproven nets"
            else:
                print(log[-3000:])
                results[module] = "no result (the run failed)"
    for module, result in results.items():
        print(f"{module}: {result}" + (" (test_mode free)" if free else " (test_mode 0)"))
    if free:
        ok = all(r.startswith("not equal") for r in results.values())
    else:
        ok = all(r == "proven equal" for r in results.values())
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
