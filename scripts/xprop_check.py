#!/usr/bin/env python3
"""Four-state reset check of barograph_chip in Icarus, on the RTL or on a netlist."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# Signals that may stay unknown after reset, with the reason
EXEMPT = [
    (r"\.(iovdd|iovss|vdd|vss)$", "pad supply pins, left open in simulation"),
    (r"\.notifier$", "timing-check notifiers, never set here"),
    (r"u_macro\.(.*\.)?(A_DOUT|dr_r)(\[\d+\])?$", "macro read data before the first read"),
    (r"u_sram\.a_dout(\[\d+\])?$", "macro read data before the first read"),
    (r"(u_sram\.(a_addr|a_din|bist_addr|bist_din)|u_collar\.(a_bist_addr|a_bist_din|pattern)"
     r"|g_sram\[\d+\]\.(a_bist_addr|a_bist_din))(\[\d+\])?(\$\w+)?(\.Q)?$",
     "SRAM address and data registers, which keep no reset, before the first access"),
    (r"u_macro\.(.*\.)?(A_ADDR|A_DIN|A_BIST_ADDR|A_BIST_DIN|ADDR_MUX|DIN_MUX)(\[\d+\])?$",
     "macro address and data pins before the first access"),
]

# Signals judged only from the release of RST_N. A reset clears the BIST
# enable an edge after the other macro enables, so from an unknown start it
# holds its start value through the first edge.
LATE = [
    (r"(a_bist_en(\$\w+)?(\.Q)?|u_macro\.(.*\.)?A_BIST_EN)$", "BIST enable, cleared on the second edge of a reset"),
]


def fail(message):
    print(f"XPROP_CHECK FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    return result.returncode


def kit_models(work):
    # Icarus schedules a zero-delay flop's output ahead of a clock edge that
    # reaches the next flop through gates or buffers, so a bit can pass two
    # flops in one edge. A 100 ps clock-to-output on every register (compiled
    # with -gspecify) orders them as in silicon.
    cells = work / "sg13g2_stdcell.v"
    text = (KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v").read_text()
    text, count = re.subn(r"(=> \(Q(_N)?\s*:[^)]*\)\) = )\(0\.0,0\.0\)", r"\1(0.1,0.1)", text)
    if count < 50:
        fail(f"only {count} register output paths found in the kit's cell models")
    cells.write_text(text)
    return [
        cells,
        KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
        KIT / "sg13g2_io/verilog/sg13g2_io.v",
        KIT / f"sg13g2_sram/verilog/{SRAM}.v",
        KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    ]


def rtl_copy(work, patch):
    design = json.loads((ROOT / "design.json").read_text())
    copy = work / "src"
    shutil.rmtree(copy, ignore_errors=True)
    for name in design["files"]:
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, copy / name)
    if patch:
        if run(["patch", "-p1", "-d", str(copy), "-i", str(Path(patch).resolve())], work / "patch.log", 60):
            fail(f"{patch} does not apply, see {work / 'patch.log'}")

    # Icarus parses no concurrent assertions, and it takes no variable on a
    # pad's inout pin, so the copy drops the first and makes the top's
    # outputs nets.
    files = []
    for name in design["files"]:
        path = copy / name
        text = re.sub(r"^[ \t]*\w+[ \t]*:[ \t]*assert property \(.*?\n[ \t]*\);\n", "",
                      path.read_text(), flags=re.S | re.M)
        if "assert property" in text:
            fail(f"an assertion in {name} was not removed for Icarus")
        if path.stem == design["top"]:
            text = text.replace("output logic", "output wire")
        path.write_text(text)
        files.append(path)
    return files


def read_vcd(vcd, late_from_ps):
    """Every signal as scope and name, the codes of those that were ever
    unknown, and of those unknown at or after late_from_ps."""
    signals = defaultdict(list)
    scope = []
    unknown = set()
    value_unknown = {}
    late_unknown = set()
    time = 0
    with open(vcd) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            word = words[0]
            if word == "$scope":
                scope.append(words[2])
            elif word == "$upscope":
                scope.pop()
            elif word == "$var":
                signals[words[3]].append((".".join(scope), words[4]))
            elif word[0] == "#":
                new_time = int(word[1:])
                if time < late_from_ps <= new_time:
                    late_unknown |= {code for code, state in value_unknown.items() if state}
                time = new_time
            elif word[0] in "bB" or word[0] in "xXzZ01":
                code = words[1] if word[0] in "bB" else word[1:]
                state = bool(re.search(r"[xXzZ]", word if word[0] in "bB" else word[0]))
                value_unknown[code] = state
                if state:
                    unknown.add(code)
                    if time >= late_from_ps:
                        late_unknown.add(code)
    if time < late_from_ps:
        late_unknown |= {code for code, state in value_unknown.items() if state}
    if not signals:
        fail(f"no signals in {vcd}")
    return signals, unknown, late_unknown


def judged_in_netlist(signals):
    """Register and latch outputs, clock gate outputs and macro inputs, by cell scope."""
    cells = defaultdict(set)
    for entries in signals.values():
        for scope, name in entries:
            cells[scope].add(name)
    judged = set()
    for scope, names in cells.items():
        if "A_MEN" in names:
            judged |= {(scope, name) for name in names if name.startswith("A_") and name != "A_DOUT"}
        judged |= {(scope, name) for name in names & {"Q", "Q_N", "GCLK"}}
    return judged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    view = parser.add_mutually_exclusive_group(required=True)
    view.add_argument("--rtl", action="store_true", help="the RTL of design.json")
    view.add_argument("--netlist", help="a gate-level netlist of barograph_chip")
    parser.add_argument("--patch", help="a patch applied to a copy of the RTL")
    parser.add_argument("--work", required=True, help="build folder of this run")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if args.rtl:
        design = rtl_copy(work, args.patch)
        label = "RTL" + (f" with {args.patch}" if args.patch else "")
    else:
        if not Path(args.netlist).is_file():
            fail(f"no netlist {args.netlist}")
        # The bond pads that the floorplan adds have no Verilog model
        stub = work / "bondpad_70x70.v"
        stub.write_text("module bondpad_70x70 (inout pad);\nendmodule\n")
        design = [Path(args.netlist), stub]
        label = args.netlist

    # Compile and run
    binary = work / "xprop.vvp"
    vcd = work / "xprop.vcd"
    log = work / "xprop.log"
    for stale in (binary, vcd, log):
        stale.unlink(missing_ok=True)
    compile_command = ["iverilog", "-g2012", "-gspecify", "-DFUNCTIONAL", "-s", "xprop_tb", "-o", str(binary),
                       str(ROOT / "scripts/xprop_tb.sv")] + [str(path) for path in design + kit_models(work)]
    if run(compile_command, work / "compile.log", args.timeout) or not binary.is_file():
        fail(f"Icarus could not compile {label}, see {work / 'compile.log'}")
    status = run(["vvp", "-n", str(binary), f"+dump={vcd}"], log, args.timeout)

    # Ports and registers as the driver judged them
    lines = log.read_text().splitlines()
    failures = [line for line in lines if line.startswith("XPROP FAIL")]
    for line in failures[:10]:
        print(line)
    if status or "XPROP PASS" not in lines:
        failures.append(f"the driver did not pass (exit {status}), see {log}")

    # In the RTL every signal is judged, save a few. In a netlist the nets
    # between cells can carry the macro's unknown read data, which is harmless
    # until a read loads it, so only what holds state or steers it is judged.
    if not vcd.is_file():
        fail(f"no waveform from {label}")
    release = next((line for line in lines if line.startswith("XPROP reset released at")), None)
    if release is None:
        fail(f"no reset release in {log}")
    release_ps = round(float(release.split()[-2]) * 1000)
    signals, unknown_codes, late_codes = read_vcd(vcd, release_ps)
    judged = None if args.rtl else judged_in_netlist(signals)
    exempt = Counter()
    unknown = []
    for code in unknown_codes:
        for scope, name in signals[code]:
            if judged is not None and (scope, name) not in judged:
                continue
            path = f"{scope}.{name}"
            reason = next((reason for pattern, reason in EXEMPT if re.search(pattern, path)), None)
            late = next((reason for pattern, reason in LATE if re.search(pattern, path)), None)
            if late and code not in late_codes:
                exempt[f"{late}, known from the release"] += 1
            elif reason:
                exempt[reason] += 1
            else:
                unknown.append(path)
    if judged is not None:
        print(f"XPROP {len(judged)} register, clock gate and macro pins judged")
        if not judged:
            failures.append(f"no register, clock gate or macro found in {vcd}")
    for reason, count in sorted(exempt.items()):
        print(f"XPROP exempt {count} signals: {reason}")
    for name in sorted(unknown)[:20]:
        print(f"XPROP unknown after reset: {name}")
    print(f"FIGURE xprop_unknown_signals {len(unknown)}")
    if unknown:
        failures.append(f"{len(unknown)} signals unknown after reset")

    if failures:
        fail(f"{label}: {failures[-1]}")
    print(f"XPROP_CHECK PASS {label}")


if __name__ == "__main__":
    main()
