#!/usr/bin/env python3
"""Gate estimate of each B0 change"""

import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path

# change: file, module, and the cells of the change as a Yosys selection after proc
CHANGES = {
    "b0_arbiter": ("rtl/top/rpm_txn_arbiter.sv", "rpm_txn_arbiter",
                   "w:contending %ci*:-$dff,$sdff,$dffe,$sdffe,$adff c:* %i"),
    "b0_rx_credit": ("rtl/slice/rpm_rx_link.sv", "rpm_rx_link",
                     "w:free_beats_next %co1 c:* %i"),
}

# The flow's don't-use list for logic cells
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*"]


def unpack_libraries(library_dir, out):
    """ABC reads Liberty only uncompressed"""
    libraries = []
    for family in ("SIMPLE_RVT_TT_nldm_211120", "AO_RVT_TT_nldm_211120", "OA_RVT_TT_nldm_211120",
                   "INVBUF_RVT_TT_nldm_220122"):
        target = out / f"{family}.lib"
        if not target.is_file():
            target.write_bytes(gzip.decompress((library_dir / f"asap7sc7p5t_{family}.lib.gz").read_bytes()))
        libraries.append(target)
    return libraries


def cell_count(log):
    counts = re.findall(r"^\s+(\d+) cells$", log, re.MULTILINE)
    if not counts:
        raise SystemExit("gates: no cell count in the Yosys log")
    return int(counts[-1])


def synthesize(root, label, change, libraries, out, cone):
    """Cells of the whole module, or of the change's cells alone when cone is set"""
    file, module, selection = CHANGES[change]
    mapping = " ".join(f"-liberty {library}" for library in libraries)
    mapping += " " + " ".join(f"-dont_use {cell}" for cell in DONT_USE)
    script = [f"read_slang {root}/rtl/common/rpm_pkg.sv {root}/{file} --top {module}",
              f"hierarchy -top {module}", "proc", "opt_clean"]
    top = module
    if cone:
        script += [f"select -set change {selection}", "select -assert-min 1 @change",
                   "submod -name change @change", "hierarchy -top change"]
        top = "change"
    script += [f"synth -top {top} -flatten", f"abc {mapping}", "opt_clean", "stat"]
    log_path = out / f"{change}_{label}_{'cone' if cone else 'module'}.log"
    result = subprocess.run(["yosys", "-p", "; ".join(script)], capture_output=True, text=True)
    log_path.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return None
    return cell_count(result.stdout)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a0", type=Path, required=True)
    parser.add_argument("--b0", type=Path, required=True)
    parser.add_argument("--libraries", type=Path, required=True, help="the kit's NLDM folder")
    parser.add_argument("--out", type=Path, default=Path("build/b0/gates"))
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    libraries = unpack_libraries(arguments.libraries, arguments.out)

    # Count each module whole, then the change's cells moved into a module of their own
    failed = 0
    rows = []
    for change, (_, module, _) in CHANGES.items():
        print(f"gates: synthesizing {module} of A0 and B0", flush=True)
        figures = [synthesize(arguments.a0.resolve(), "a0", change, libraries, arguments.out, False),
                   synthesize(arguments.b0.resolve(), "b0", change, libraries, arguments.out, False),
                   synthesize(arguments.a0.resolve(), "a0", change, libraries, arguments.out, True),
                   synthesize(arguments.b0.resolve(), "b0", change, libraries, arguments.out, True)]
        if figures[0] is None or figures[1] is None or figures[3] is None:
            failed += 1
        rows.append([change, module] + ["-" if figure is None else str(figure) for figure in figures])

    # Report the cells of each module and of each change's logic alone
    print(f"{'change':14s} {'module':16s} {'A0 module':>10s} {'B0 module':>10s} {'A0 logic':>9s} {'B0 logic':>9s}")
    for row in rows:
        print(f"{row[0]:14s} {row[1]:16s} {row[2]:>10s} {row[3]:>10s} {row[4]:>9s} {row[5]:>9s}")
    print("gates: the logic columns count the change's cells synthesized alone, '-' where A0 has none")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
