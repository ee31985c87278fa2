#!/usr/bin/env python3
"""Scan shift simulation of a placed or routed database in Icarus, with the kit's cell models."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

STDCELL = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
FLAVOURS = ("L", "SL")
PHYSICAL = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")


def cell_models(out):
    """The kit ships models of the RVT cells only; LVT and SLVT copies differ in name alone."""
    files = sorted(STDCELL.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    for flavour in FLAVOURS:
        text = "".join(path.read_text() for path in files)
        text = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.S | re.M)
        text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}(")
        (out / f"cells_{flavour}.v").write_text(text)
        files_out = [out / f"cells_{flavour}.v"]
    physical = "".join(f"module {cell}_ASAP7_75t_{flavour};\nendmodule\n" for cell in PHYSICAL for flavour in ("R",) + FLAVOURS)
    (out / "physical.v").write_text(physical)
    return files + [out / f"cells_{flavour}.v" for flavour in FLAVOURS] + [out / "physical.v"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/flow/place/malaita_eq.odb")
    parser.add_argument("--netlist", help="a netlist to use in place of one written from --odb")
    parser.add_argument("--out", default="build/scan_shift")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    netlist = Path(args.netlist) if args.netlist else out / "malaita_eq.v"
    if not args.netlist:
        script = out / "write_netlist.tcl"
        script.write_text(f"read_db {args.odb}\nwrite_verilog {netlist}\n")
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], check=True,
                       stdout=subprocess.DEVNULL)
    text = netlist.read_text()
    flops = len(re.findall(r"^\s*SDFH\w+\s", text, re.M))
    plain_names = re.findall(r"^\s*DFF\w+\s+(\S+)", text, re.M)
    spares = [name for name in plain_names if name.startswith("spare_c")]
    plain = len(plain_names) - len(spares)
    print(f"netlist {netlist}: {flops} scan flops, {plain} flops without scan, {len(spares)} spare flops")
    if flops == 0:
        print("SCAN FAIL no scan flop in the netlist")
        return 1

    models = cell_models(out)
    sources = [str(path) for path in models] + sorted(str(path) for path in Path("tb/macros").glob("*.sv"))
    compiled = out / "scan.vvp"
    subprocess.run(["iverilog", "-g2012", "-o", str(compiled), "-s", "scan_tb", "tb/scan_tb.v", str(netlist), *sources],
                   check=True, stderr=open(out / "iverilog.log", "w"))
    run = subprocess.run(["vvp", "-n", str(compiled), f"+flops={flops}"], capture_output=True, text=True)
    (out / "scan.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith(("chain", "SCAN"))]
    print("\n".join(lines))
    if plain:
        print(f"SCAN FAIL {plain} flops are not scan flops")
        return 1
    return 0 if any(line.startswith("SCAN PASS") for line in lines) else 1


if __name__ == "__main__":
    sys.exit(main())
