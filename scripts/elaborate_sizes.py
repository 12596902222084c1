#!/usr/bin/env python3
"""Elaborate the RTL at each accepted number of weight tables"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PARAMETER = re.compile(r"(localparam int WEIGHT_TABLES = )\d+;")


def elaborate(tables, folder):
    # copy the RTL with the package set to this size
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder)
    package = folder / "bpu_pkg.sv"
    text, count = PARAMETER.subn(rf"\g<1>{tables};", package.read_text())
    if count != 1:
        print(f"sizes: WEIGHT_TABLES not found once in bpu_pkg.sv ({count} matches)")
        return False
    package.write_text(text)
    files = [str(package)] + sorted(str(path) for path in folder.glob("*.sv") if path != package and path.name != "droop_thermal_sensor.sv")
    files.append(str(ROOT / "views" / "droop_thermal_sensor.v"))

    # elaborate both levels with Verilator, SRAM models and a stand-in clock gate
    gate = folder / "clock_gate_model.v"
    gate.write_text("module ICGx1_ASAP7_75t_R(input CLK, ENA, SE, output GCLK);\n"
                    "  reg open;\n  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;\n"
                    "  assign GCLK = CLK & open;\nendmodule\n")
    models = [str(ROOT / "views" / "fakeram_256x64.v"), str(ROOT / "views" / "fakeram7_64x256.v"), str(gate)]
    for top in ("bpu_part", "bpu"):
        command = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top, *files, *models]
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        errors = [line for line in result.stderr.splitlines() if line.startswith("%Error")]
        if result.returncode != 0 or errors:
            print(f"sizes: {tables} tables, {top}: Verilator failed")
            print("\n".join(errors[:10] or result.stderr.splitlines()[-10:]))
            return False
        print(f"sizes: {tables} tables, {top}: elaborated", flush=True)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", type=int, nargs="+", default=[6, 8, 10])
    parser.add_argument("--build", default=str(ROOT / "build" / "sizes"))
    args = parser.parse_args()
    failed = [tables for tables in args.tables if not elaborate(tables, pathlib.Path(args.build) / f"w{tables}")]
    print(f"{len(args.tables) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
