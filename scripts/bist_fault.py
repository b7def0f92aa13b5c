#!/usr/bin/env python3
"""Memory BIST of barograph_chip with one SRAM read bit inverted, on the RTL or a netlist."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
WORDS = 1024
PAIR_CYCLES = 10243
MARCH_WRITES = 5 * WORDS
MARCH_READS = 5 * WORDS
PLUSARGS = ["+test=bist", "+period_ns=10"]

summary = {}


def fail(message):
    print(f"BIST_FAULT FAIL {message}")
    if "work" in summary:
        summary["verdict"] = f"FAIL {message}"
        write_summary()
    sys.exit(1)


def write_summary():
    Path(summary["work"], "summary.json").write_text(json.dumps(summary, indent=1) + "\n")


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            fail(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    return result.returncode


def macro_path(netlist, pin, sram):
    # Verilator prints a netlist's escaped instance name as it stands, with the
    # slash that the flow's flattening left after u_pin
    joint = "/" if netlist else "."
    return f"barograph_tb.dut.u_core.g_pin[{pin}].u_pin{joint}g_sram[{sram}].u_sram.u_macro"


def macro_of(path):
    found = re.search(r"g_pin\[(\d)\]\.u_pin[./]g_sram\[(\d)\]", path)
    if not found:
        fail(f"no pin and SRAM in the macro path {path}")
    return int(found.group(1)), int(found.group(2))


def status_bit(pin, sram):
    return 2 * pin + sram


def faulty_sram(work):
    # A copy of the kit's model whose read data passes through an XOR mask.
    # The mask is set only in the instance whose %m equals +fault_macro, and
    # every instance reports its BIST windows for the record.
    text = (KIT / f"sg13g2_sram/verilog/{SRAM}.v").read_text()
    text, outputs = re.subn(r"\.A_DOUT\(A_DOUT\)", ".A_DOUT(core_dout)", text)
    if outputs != 2:
        fail(f"expected two A_DOUT connections in the kit's {SRAM} model, found {outputs}")
    declarations = "    input [31:0] A_BIST_BM;\n"
    if text.count(declarations) != 1:
        fail(f"no single A_BIST_BM declaration in the kit's {SRAM} model")
    text = text.replace(declarations, declarations + "\n    wire [31:0] core_dout;\n")
    added = """
    // Fault injection
    string fault_macro;
    int fault_bit;
    logic [31:0] fault_mask = 32'd0;

    initial begin
      if ($value$plusargs("fault_macro=%s", fault_macro) && fault_macro == $sformatf("%m")) begin
        if (!$value$plusargs("fault_bit=%d", fault_bit))
          fault_bit = 0;
        fault_mask = 32'd1 << fault_bit;
        $display("FAULT_INJECTED %m bit %0d", fault_bit);
      end
    end

    assign A_DOUT = core_dout ^ fault_mask;

    // BIST windows, one line each time A_BIST_EN falls
    int window_cycles = 0;
    int window_writes = 0;
    int window_reads = 0;
    realtime window_start = 0.0;

    always @(posedge A_BIST_EN)
      window_start = $realtime;

    always @(posedge A_BIST_CLK)
      if (A_BIST_EN) begin
        window_cycles++;
        if (A_BIST_MEN && A_BIST_WEN)
          window_writes++;
        else if (A_BIST_MEN && A_BIST_REN)
          window_reads++;
      end

    always @(negedge A_BIST_EN) begin
      $display("BIST_WINDOW %m from %0.1f to %0.1f ns, %0d cycles, %0d writes, %0d reads", window_start, $realtime,
               window_cycles, window_writes, window_reads);
      window_cycles = 0;
      window_writes = 0;
      window_reads = 0;
    end

"""
    head, separator, tail = text.partition("\nendmodule")
    if not separator:
        fail(f"no endmodule in the kit's {SRAM} model")
    copy = work / f"{SRAM}.v"
    copy.write_text(head + "\n" + added + separator.lstrip("\n") + tail)
    return copy


def kit_models(work):
    # The kit's registers, latches, clock gates and pads come from the
    # project's gate-level Verilator models, because Verilator leaves the
    # kit's timing-check outputs undriven, and the other cells from copies of
    # the kit's models without those modules
    own_models = ROOT / "scripts/power_cells.sv"
    own = set(re.findall(r"^module (\w+)", own_models.read_text(), re.M))
    models = [own_models]
    for source in ("sg13g2_stdcell/verilog/sg13g2_stdcell.v", "sg13g2_io/verilog/sg13g2_io.v"):
        text = re.sub(r"^module (\w+)\b.*?^endmodule\b",
                      lambda match: "" if match.group(1) in own else match.group(0),
                      (KIT / source).read_text(), flags=re.S | re.M)
        copy = work / Path(source).name
        copy.write_text(text)
        models.append(copy)
    return models + [
        KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
        faulty_sram(work),
        KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    ]


def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


def build(design, work, jobs, timeout):
    bench = json.loads((ROOT / "design.json").read_text())["bench"]
    sources = kit_models(work) + design + [ROOT / name for name in bench["files"]]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
               "--assert", "--top-module", bench["top"], "--Mdir", str(work / "obj"), "-o", "bench", "-j", str(jobs),
               "--output-split-cfuncs", "1000", f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}"]
    command += [str(path) for path in sources]

    # A netlist build takes minutes, so an unchanged one is kept
    binary = work / "obj" / "bench"
    stamp = work / "build.sha256"
    key = digest(sources) + " ".join(command)
    if binary.is_file() and stamp.is_file() and stamp.read_text() == key:
        print(f"BIST_FAULT bench binary {binary} is up to date")
        return binary
    binary.unlink(missing_ok=True)
    stamp.unlink(missing_ok=True)
    if run(command, work / "build.log", timeout) or not binary.is_file():
        fail(f"Verilator could not build the bench, see {work / 'build.log'}")
    stamp.write_text(key)
    return binary


def simulate(binary, name, plusargs, work, timeout):
    log = work / f"{name}.log"
    status = run([str(binary)] + PLUSARGS + plusargs, log, timeout)
    lines = log.read_text().splitlines()
    result = {"plusargs": " ".join(PLUSARGS + plusargs), "log": str(log), "exit": status,
              "bench": "none", "status": [], "windows": [], "injected": [], "skipped": []}
    for line in lines:
        if line == "BENCH PASS" or line.startswith("BENCH FAIL"):
            result["bench"] = line
        elif line.startswith("BIST STATUS"):
            found = re.fullmatch(r"BIST STATUS 0x([0-9a-f]{8}) (.+), edge 24 of its frame in cycle (\d+)", line)
            if not found:
                fail(f"unparsed line in {log}: {line}")
            result["status"].append({"value": int(found.group(1), 16), "when": found.group(2),
                                     "cycle": int(found.group(3))})
        elif line.startswith("BIST_WINDOW"):
            found = re.fullmatch(r"BIST_WINDOW (\S+) from ([\d.]+) to ([\d.]+) ns, (\d+) cycles, (\d+) writes, "
                                 r"(\d+) reads", line)
            if not found:
                fail(f"unparsed line in {log}: {line}")
            pin, sram = macro_of(found.group(1))
            result["windows"].append({"pin": pin, "sram": sram, "from_ns": float(found.group(2)),
                                      "to_ns": float(found.group(3)), "cycles": int(found.group(4)),
                                      "writes": int(found.group(5)), "reads": int(found.group(6))})
        elif line.startswith("FAULT_INJECTED"):
            found = re.fullmatch(r"FAULT_INJECTED (\S+) bit (\d+)", line)
            if not found:
                fail(f"unparsed line in {log}: {line}")
            result["injected"].append(f"read bit {found.group(2)} of {found.group(1)} inverted")
        elif line.startswith("BIST pin"):
            result["skipped"].append(line.removeprefix("BIST "))
    errors = [line for line in lines if "%Error" in line or "Assertion failed" in line]
    if errors:
        result["bench"] = errors[0]
    elif status and result["bench"] == "BENCH PASS":
        result["bench"] = f"exit {status} after BENCH PASS"
    if status and result["bench"] == "none":
        fail(f"the {name} run ended with exit {status} and no verdict, see {log}")
    return result


def first_windows(result, log):
    # The bench starts the BIST twice, and RST_N cuts the second start short,
    # so the first window of each macro belongs to the full test
    windows = {}
    for window in result["windows"]:
        windows.setdefault((window["pin"], window["sram"]), window)
    missing = [f"pin {pin} SRAM {sram}" for pin in range(4) for sram in range(2) if (pin, sram) not in windows]
    if missing:
        fail(f"no BIST window of {', '.join(missing)} in {log}")
    return windows


def final_status(result):
    if len(result["status"]) != 3:
        fail(f"{len(result['status'])} BIST STATUS lines in {result['log']}, expected 3")
    return result["status"][-1]["value"]


def macros(mask):
    names = [f"pin {bit // 2} SRAM {bit % 2}" for bit in range(8) if mask >> bit & 1]
    return ", ".join(names) if names else "none"


def report(name, result):
    for entry in result["status"]:
        print(f"BIST_FAULT {name} STATUS 0x{entry['value']:08x} {entry['when']}, cycle {entry['cycle']} "
              f"after the start")
    for line in result["injected"] + result["skipped"]:
        print(f"BIST_FAULT {name} {line}")


def clean_run(binary, work, timeout):
    result = simulate(binary, "clean", ["+bist_expect_fail=00"], work, timeout)
    report("clean", result)
    if result["bench"] != "BENCH PASS":
        fail(f"the bist run without a fault did not pass: {result['bench']}, see {result['log']}")
    value = final_status(result)
    if value != 0x200:
        fail(f"STATUS 0x{value:08x} after the BIST without a fault, expected done with no fail bit")

    # Every macro is under test once, both of a pin together, pins in turn
    windows = first_windows(result, result["log"])
    previous_end = 0.0
    for pin in range(4):
        pair = [windows[(pin, sram)] for sram in range(2)]
        for sram, window in enumerate(pair):
            print(f"BIST_FAULT clean pin {pin} SRAM {sram}: A_BIST_EN from {window['from_ns']:.1f} to "
                  f"{window['to_ns']:.1f} ns, {window['cycles']} cycles, {window['writes']} writes, "
                  f"{window['reads']} reads, fail bit {value >> (10 + status_bit(pin, sram)) & 1}")
            if window["writes"] != MARCH_WRITES or window["reads"] != MARCH_READS:
                fail(f"pin {pin} SRAM {sram} had {window['writes']} writes and {window['reads']} reads, "
                     f"March C- on {WORDS} words makes {MARCH_WRITES} and {MARCH_READS}")
        if (pair[0]["from_ns"], pair[0]["to_ns"]) != (pair[1]["from_ns"], pair[1]["to_ns"]):
            fail(f"the two SRAMs of pin {pin} were not under test together")
        if pair[0]["from_ns"] < previous_end:
            fail(f"pin {pin}'s pair started before the previous pair ended")
        previous_end = pair[0]["to_ns"]
    span = windows[(3, 0)]["to_ns"] - windows[(0, 0)]["from_ns"]
    print(f"BIST_FAULT clean March C- from {windows[(0, 0)]['from_ns']:.1f} to {windows[(3, 0)]['to_ns']:.1f} ns "
          f"({span:.1f} ns), STATUS 0x{value:08x}, no fail bit")
    result["windows"] = [windows[(pin, sram)] for pin in range(4) for sram in range(2)]
    return result


def fault_run(binary, path, bit, expected, work, timeout):
    mask = 1 << status_bit(*expected)
    result = simulate(binary, "fault", [f"+fault_macro={path}", f"+fault_bit={bit}",
                                        f"+bist_expect_fail={mask:02x}"], work, timeout)
    report("fault", result)
    if result["injected"] != [f"read bit {bit} of {path} inverted"]:
        fail(f"{len(result['injected'])} macros took the fault, expected exactly {path}, see {result['log']}")
    value = final_status(result)
    flagged = value >> 10 & 0xFF
    if not value & 0x200:
        fail(f"STATUS 0x{value:08x}: the BIST did not finish with the fault")
    if flagged != mask:
        fail(f"STATUS 0x{value:08x} flagged {macros(flagged)}, expected {macros(mask)}")
    if result["bench"] != "BENCH PASS":
        fail(f"the bist run with the fault did not pass: {result['bench']}, see {result['log']}")
    print(f"BIST_FAULT fault STATUS 0x{value:08x} flags {macros(flagged)} and passes the other seven")
    return result


def pin_and_sram(text):
    found = re.fullmatch(r"([0-3])\.([01])", text)
    if not found:
        raise argparse.ArgumentTypeError(f"{text} is not PIN.SRAM, for example 2.1")
    return int(found.group(1)), int(found.group(2))


def patched_rtl(names, patch, work):
    copy = work / "src"
    shutil.rmtree(copy, ignore_errors=True)
    for name in names:
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, copy / name)
    if run(["patch", "-p1", "-d", str(copy), "-i", str(patch)], work / "patch.log", 60):
        fail(f"{patch} does not apply, see {work / 'patch.log'}")
    return [copy / name for name in names]


def check(args):
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    summary.update({"work": str(work), "command": " ".join(sys.argv), "verdict": "running"})
    (work / "summary.json").unlink(missing_ok=True)
    if args.netlist:
        netlist = Path(args.netlist)
        if not netlist.is_file():
            fail(f"no netlist {netlist}")
        design = [netlist.resolve()]
        summary.update({"view": "netlist", "netlist": str(netlist),
                        "netlist_sha256": hashlib.sha256(netlist.read_bytes()).hexdigest()})
    else:
        names = json.loads((ROOT / "design.json").read_text())["files"]
        design = [ROOT / name for name in names]
        summary["view"] = "RTL"
        if args.patch:
            design = patched_rtl(names, Path(args.patch).resolve(), work)
            summary["view"] = f"RTL with {args.patch}"
    expected = args.expect or args.fault
    path = macro_path(bool(args.netlist), *args.fault)
    summary.update({"fault_macro": path, "fault_bit": args.bit, "expected": list(expected)})
    print(f"BIST_FAULT {summary['view']}: read bit {args.bit} of pin {args.fault[0]} SRAM {args.fault[1]} "
          f"inverted ({path}), expecting pin {expected[0]} SRAM {expected[1]} to fail")

    binary = build(design, work, args.jobs, args.timeout)
    if args.clean:
        summary["clean"] = clean_run(binary, work, args.timeout)
    summary["fault"] = fault_run(binary, path, args.bit, expected, work, args.timeout)
    summary["verdict"] = "PASS"
    write_summary()
    print(f"BIST_FAULT PASS {summary['view']}")


# ----------------------------------------------------------------------
# Run record

RECORD = """\
.. Generated by scripts/bist_fault.py record (make bist-record) from the runs named below. Edit the generator, not this file.

Memory BIST in simulation
=========================

The memory BIST runs March C- on one pin's pair of SRAMs at a time, pin 0 first, and reports a sticky fail bit for each of the eight macros in ``STATUS``. We run the bench's ``bist`` run on the RTL and on {netlist_name}, with the kit's functional SRAM model, and once more with one read bit of one macro inverted, to show that the BIST finds the fault and names the right macro.

Runs
----

``make bist-record`` ran ``make bist-fault`` and ``make test-bist-fault-fails``, which call ``scripts/bist_fault.py`` as follows:

::

{commands}

The netlist is ``{netlist}`` (SHA-256 ``{netlist_sha}``). The bench is sign-off's own bench, built with Verilator (``--binary --timing --assert``, so that the RTL's assertions on the macro enables are checked too) around the design and a copy of the kit's SRAM model made in the build folder. That copy XORs a mask into ``A_DOUT`` in the one instance whose ``%m`` path is given by ``+fault_macro``, and prints each macro's ``A_BIST_EN`` window with the BIST writes and reads that it saw. Kit cells come from the kit's Verilog models, except registers, latches, clock gates and pads, which come from the project's gate-level Verilator models. In the netlist the scan inputs ``SCAN_EN`` and ``TEST_MODE`` are held low by the bench. The plusarg ``+bist_expect_fail=MASK`` makes the ``bist`` run print its ``STATUS`` reads, expect exactly the fail bits of ``MASK`` (bit 2 *p* + *m* for SRAM *m* of pin *p*) and leave the words of those SRAMs unread. Without it the run is the one that sign-off runs, and sign-off's gatesim check runs it on the final netlist as well.

March C- on the final netlist
-----------------------------

Without a fault, every macro sees 5,120 BIST writes and 5,120 BIST reads, which is March C- on 1,024 words (five write and five read passes). Both macros of a pin are under test in the same window, and the pins follow one another.

.. list-table::
   :header-rows: 1

   * - Pin
     - SRAM
     - ``A_BIST_EN`` high (ns)
     - Cycles
     - Writes
     - Reads
     - Fail bit
{window_rows}

{cycles_text} The bench checks that ``STATUS`` still shows busy about 300 cycles before the specified end and done with the expected fail bits 40 cycles after it, and both checks held. The ``STATUS`` reads over SPI, with the cycle of edge 24 of each read frame counted from the cycle that takes the start:

.. list-table::
   :header-rows: 1

   * - Read
     - Cycle
     - ``STATUS``, RTL
     - ``STATUS``, netlist
{status_rows}

{rtl_note} The bench then starts the BIST a second time and cuts it short with ``RST_N`` in pin 1's pair. Those later windows are left out of the table.

Fault injection
---------------

Read bit {fault_bit} of pin {fault_pin}'s SRAM {fault_sram} is inverted on every read. The BIST must set that macro's fail bit (``STATUS`` bit {status_bit}) and no other.

.. list-table::
   :header-rows: 1

   * - View
     - Faulty instance
     - ``STATUS`` after the end
     - Flagged
     - Bench
{fault_rows}

The script's lines from the netlist run:

::

{netlist_lines}

To show that the script fails when the BIST's answer is not the expected one, ``make test-bist-fault-fails`` injects the same fault into the RTL but names pin {wrong_pin}'s SRAM {wrong_sram} as the macro to fail. It fails as it should:

::

{wrong_lines}

Not covered
-----------

The runs use the kit's functional SRAM model without timing, and the netlist runs without delays, so they check the BIST's sequence and compare logic, not the macro's read timing, which sign-off's timing checks cover. One bit of one macro is faulted, stuck at its inverse for every read. Faults that depend on the address or on a neighbouring cell, which March C- is also meant to find, are not modelled. The words of the faulty macro are not read back over SPI after the test.
"""


def indent(lines):
    return "\n".join(f"    {line}" for line in lines)


def load_summary(folder, view):
    path = Path(folder) / "summary.json"
    if not path.is_file():
        fail(f"no summary in {folder}: run make bist-fault first")
    data = json.loads(path.read_text())
    if data.get("view") != view:
        fail(f"{path} is a {data.get('view')} run, expected {view}")
    return data


def record(args):
    rtl = load_summary(args.rtl_run, "RTL")
    netlist = load_summary(args.netlist_run, "netlist")
    wrong = load_summary(args.wrong_run, "RTL")
    for data in (rtl, netlist):
        if data["verdict"] != "PASS" or "clean" not in data:
            fail(f"the {data['view']} run in {data['work']} did not pass with a clean run: {data['verdict']}")
    if not wrong["verdict"].startswith("FAIL"):
        fail(f"the run in {wrong['work']} that names the wrong macro did not fail")
    if "clean" not in netlist or len(netlist["clean"]["windows"]) != 8:
        fail(f"the netlist run in {netlist['work']} has no window for each macro")

    windows = netlist["clean"]["windows"]
    final = netlist["clean"]["status"][-1]["value"]
    rows = []
    for window in windows:
        bit = final >> (10 + status_bit(window["pin"], window["sram"])) & 1
        rows.append(f"   * - {window['pin']}\n     - {window['sram']}\n"
                    f"     - {window['from_ns']:,.1f} to {window['to_ns']:,.1f}\n     - {window['cycles']:,}\n"
                    f"     - {window['writes']:,}\n     - {window['reads']:,}\n     - {bit}")
    if [(w["from_ns"], w["to_ns"], w["cycles"], w["writes"], w["reads"]) for w in rtl["clean"]["windows"]] != \
       [(w["from_ns"], w["to_ns"], w["cycles"], w["writes"], w["reads"]) for w in windows]:
        rtl_note = "The RTL's windows or counts differ from the netlist's, see the RTL run's log."
    else:
        rtl_note = "The RTL gives the same windows and counts as the netlist."

    status_rows = []
    for entry_rtl, entry_net in zip(rtl["clean"]["status"], netlist["clean"]["status"]):
        cycle = f"{entry_net['cycle']:,}"
        if entry_rtl["cycle"] != entry_net["cycle"]:
            cycle += f" (RTL {entry_rtl['cycle']:,})"
        status_rows.append(f"   * - {entry_net['when']}\n     - {cycle}\n"
                           f"     - ``0x{entry_rtl['value']:08X}``\n     - ``0x{entry_net['value']:08X}``")

    fault_rows = []
    for data in (rtl, netlist):
        value = data["fault"]["status"][-1]["value"]
        fault_rows.append(f"   * - {data['view']}\n     - ``{data['fault_macro']}``\n     - ``0x{value:08X}``\n"
                          f"     - {macros(value >> 10 & 0xFF)}\n     - {data['fault']['bench']}")

    def quoted(log, left_out):
        return [line for line in Path(log).read_text().splitlines()
                if line.startswith("BIST_FAULT") and not any(words in line for words in left_out)]

    log_lines = quoted(args.netlist_log, [" clean pin ", " bench binary "])
    wrong_lines = quoted(args.wrong_log, [" bench binary "])
    if not log_lines or not wrong_lines:
        fail(f"no BIST_FAULT lines in {args.netlist_log} or {args.wrong_log}")

    commands = [f"$ {rtl['command']}", f"$ {netlist['command']}", f"$ {wrong['command']}"]
    span = round((windows[-1]["to_ns"] - windows[0]["from_ns"]) / 10.0)
    pair_cycles = sorted({window["cycles"] for window in windows})
    if pair_cycles == [PAIR_CYCLES]:
        cycles_text = (f"Each pair is under test for {PAIR_CYCLES:,} cycles at the macros, as the specification "
                       f"gives, and the windows follow one another without a gap, {span:,} cycles in all. The "
                       f"specification adds two closing cycles after the last window, in which the last read "
                       f"is compared, for {4 * PAIR_CYCLES + 2:,} busy cycles in all. Those two cycles are not "
                       f"seen at the macros, and the busy length itself is only bounded by the STATUS reads.")
    else:
        cycles_text = (f"The pairs are under test for {', '.join(f'{n:,}' for n in pair_cycles)} cycles at the "
                       f"macros, against the specification's {PAIR_CYCLES:,}, {span:,} cycles in all.")
    text = RECORD.format(
        netlist_name=args.label, cycles_text=cycles_text, rtl_note=rtl_note, commands=indent(commands), netlist=netlist["netlist"],
        netlist_sha=netlist["netlist_sha256"][:16], window_rows="\n".join(rows),
        status_rows="\n".join(status_rows), fault_bit=netlist["fault_bit"], fault_pin=netlist["expected"][0],
        fault_sram=netlist["expected"][1], status_bit=10 + status_bit(*netlist["expected"]),
        fault_rows="\n".join(fault_rows), netlist_lines=indent(log_lines), wrong_pin=wrong["expected"][0],
        wrong_sram=wrong["expected"][1], wrong_lines=indent(wrong_lines))
    Path(args.output).write_text(text)


def main():
    if sys.argv[1:2] == ["record"]:
        parser = argparse.ArgumentParser(prog="bist_fault.py record", description="Write the run record.")
        parser.add_argument("--rtl-run", required=True, help="work folder of the RTL run")
        parser.add_argument("--netlist-run", required=True, help="work folder of the netlist run")
        parser.add_argument("--netlist-log", required=True, help="printed output of the netlist run")
        parser.add_argument("--wrong-run", required=True, help="work folder of the run that names the wrong macro")
        parser.add_argument("--wrong-log", required=True, help="printed output of that run")
        parser.add_argument("--label", required=True, help="the netlist as the record names it")
        parser.add_argument("--output", required=True)
        record(parser.parse_args(sys.argv[2:]))
        return

    parser = argparse.ArgumentParser(description=__doc__, epilog="bist_fault.py record --help: the run record")
    view = parser.add_mutually_exclusive_group(required=True)
    view.add_argument("--rtl", action="store_true", help="the RTL of design.json")
    view.add_argument("--netlist", help="a gate-level netlist of barograph_chip")
    parser.add_argument("--work", required=True, help="build folder of this run")
    parser.add_argument("--fault", type=pin_and_sram, default=(2, 1), help="faulty macro as PIN.SRAM")
    parser.add_argument("--bit", type=int, default=13, choices=range(32), metavar="0..31",
                        help="read bit that is inverted")
    parser.add_argument("--expect", type=pin_and_sram, help="macro that must fail, default the faulty one")
    parser.add_argument("--no-clean", dest="clean", action="store_false", help="skip the run without a fault")
    parser.add_argument("--patch", help="a patch applied to a copy of the RTL")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    check(parser.parse_args())


if __name__ == "__main__":
    main()
