#!/usr/bin/env python3
# ============================================================================
# gate_enable_cone.py
# Inputs that reach a clock gate enable through logic
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Inputs of a clock gate enable's cone, stopped at registers")
parser.add_argument("sources", nargs="+", help="RTL of the top and its submodules")
parser.add_argument("--top", required=True)
parser.add_argument("--bank", required=True, help="instance whose gates are checked")
parser.add_argument("--input", required=True, help="input that must stay outside the cone")
parser.add_argument("--gate-model", required=True, help="the gate cell's model, read for its ports alone")
parser.add_argument("--gate-cell", default="ICGx1_ASAP7_75t_L")
parser.add_argument("--gate-pin", default="ENA")
parser.add_argument("--work", required=True, help="folder for the script, log and lists")
parser.add_argument("--yosys", default="yosys")
arguments = parser.parse_args()

work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
lists = {name: work / f"{name}.txt" for name in ("ports", "gates", "enable", "cone", "inputs")}
for path in lists.values():
    path.unlink(missing_ok=True)


def broken(text):
    print(f"GATE_ENABLE_CONE ERROR: {text}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Cone
# ----------------------------------------------------------------------------

# Flops and latches end the cone at their outputs
REGISTERS = ",".join(["$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
                      "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"])

script = f"""read_verilog -sv -lib {arguments.gate_model}
read_slang --top {arguments.top} {' '.join(arguments.sources)}
hierarchy -check -top {arguments.top}
proc
flatten
tee -q -o {lists['ports']} select -list {arguments.top}/i:*
select -set gates {arguments.top}/t:{arguments.gate_cell} {arguments.top}/{arguments.bank}.* %i
tee -q -o {lists['gates']} select -list @gates
select -set enable @gates %ci1:+{arguments.gate_cell}[{arguments.gate_pin}] @gates %d
tee -q -o {lists['enable']} select -list @enable
select -set cone @enable %ci*:-{REGISTERS}[Q]
tee -q -o {lists['cone']} select -list @cone
tee -q -o {lists['inputs']} select -list @cone {arguments.top}/i:* %i
"""
(work / "cone.ys").write_text(script)

log = work / "yosys.log"
try:
    run = subprocess.run([arguments.yosys, "-q", "-l", str(log), "-s", str(work / "cone.ys")],
                         stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
except OSError as error:
    broken(f"cannot run {arguments.yosys}: {error}")
if run.returncode != 0:
    broken(f"yosys exited {run.returncode}, see {log}")

# ----------------------------------------------------------------------------
# Lists
# ----------------------------------------------------------------------------

# One object a line, module/name
OBJECT = re.compile(rf"^{re.escape(arguments.top)}/(\S+)$")


def names(key):
    path = lists[key]
    if not path.is_file():
        broken(f"yosys wrote no {key} list")
    found = []
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = OBJECT.match(line.strip())
        if not match:
            broken(f"cannot read '{line.strip()}' in {path}")
        found.append(match.group(1))
    return found


ports = names("ports")
gates = names("gates")
enable = names("enable")
cone = names("cone")
inputs = names("inputs")

if arguments.input not in ports:
    broken(f"{arguments.top} has no input {arguments.input}")
if not gates:
    broken(f"no {arguments.gate_cell} under {arguments.bank}")
if len(enable) < 1 or len(enable) > len(gates):
    broken(f"{len(gates)} gates under {arguments.bank} and {len(enable)} enable nets")
if len(cone) <= len(enable):
    broken(f"the cone of {', '.join(enable)} holds nothing but the enable")

print(f"gate_enable_cone: {arguments.top}: {arguments.bank} has {len(gates)} {arguments.gate_cell}, "
      f"enable {', '.join(enable)}")
print(f"gate_enable_cone: {len(cone)} objects in the cone, inputs {' '.join(sorted(inputs)) or 'none'}")

if arguments.input in inputs:
    print(f"GATE_ENABLE_CONE FAIL: {arguments.input} reaches the enable of {arguments.bank} with no register between")
    sys.exit(1)
print(f"GATE_ENABLE_CONE PASS: {arguments.input} is outside the enable cone of {arguments.bank}, which stops at registers")
