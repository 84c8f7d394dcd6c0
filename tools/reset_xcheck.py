#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

sys.dont_write_bytecode = True
from scan_shift_sim import (CheckError, macro_header, module_body, read_lef_pins, read_ports, run,
                            write_cell_models, write_netlist)

# A synchronized reset keeps its domain in reset up to edge R + 3, R being
# the first edge that samples it released. A registered one (the tile's,
# which passes one flip-flop at the tile's edge) holds it from edge 2 to R. Inputs that are neither held nor
# idled stay X throughout, and controls idle once their domain's reset is
# released.
LEVELS = {
    "lundy_alu": {
        "clocks": {"clk": 1.066667, "hclk": 4.0},
        "resets": {"rst_n": ("clk", "synchronized"), "hresetn": ("hclk", "direct")},
        "held": {"scan_en": "0"},
        "idle": {"rst_n": {"iss_valid": "0", "ld_valid": "0", "ex_credit": "0"},
                 "hresetn": {"hsel": "0", "htrans": "0", "hready": "1"}},
        # scan_out[0] to [79] come from the tiles, black boxes here; the
        # top's own chains end at [80] to [86] (clk) and [87] (hclk)
        "outputs": {"iss_ready": "rst_n", "ld_ready": "rst_n", "ex_valid": "rst_n",
                    "hreadyout": "hresetn", "hresp": "hresetn",
                    "scan_out[86:80]": "rst_n", "scan_out[87]": "hresetn"},
        "in_reset": {"iss_ready": "0", "ld_ready": "0", "ex_valid": "0", "hreadyout": "1", "hresp": "0"},
    },
    "lundy_tile": {
        "clocks": {"clk": 1.066667},
        "resets": {"rst_n": ("clk", "registered")},
        "held": {"scan_en": "0"},
        "idle": {"rst_n": {"bc_valid": "0", "ld_valid": "0"}},
        "outputs": {"ex_valid": "rst_n", "scan_out": "rst_n"},
        "in_reset": {"ex_valid": "0"},
    },
}
RESET_CYCLES = 4
SYNCHRONIZED_EDGES = 4
RUN_CYCLES = 32


def macro_stub(cell, pins):
    lines, widths = macro_header(cell, pins)
    for name, (direction, msb) in widths.items():
        if direction == "output":
            value = f"{{{msb + 1}{{1'bx}}}}" if msb >= 0 else "1'bx"
            lines.append(f"  assign {name} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


def testbench(top, ports, level):
    """Resets low for RESET_CYCLES edges of their clocks from an all-X start,
    then RUN_CYCLES more edges of every clock with idle controls. Each line
    printed holds each clock's edge count and the outputs."""
    clocks = level["clocks"]
    fastest = min(clocks, key=clocks.get)
    lines = ["`timescale 1ns/1ps", "module reset_xcheck_tb;"]
    for name, (direction, msb, lsb) in ports.items():
        size = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {size}{name};")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for name in ports)});")

    # clocks
    for clock, period in clocks.items():
        lines += [f"  integer {clock}_edges = 0;",
                  "  initial begin",
                  f"    {clock} = 0;",
                  "    forever begin",
                  f"      #{period / 2:.6f} {clock} = 1;",
                  f"      #{period / 2:.6f} {clock} = 0;",
                  "    end",
                  "  end",
                  f"  always @(posedge {clock}) {clock}_edges <= {clock}_edges + 1;"]

    # inputs X
    drives = []
    for name, (direction, msb, lsb) in ports.items():
        if direction == "input" and name not in clocks and name not in level["resets"]:
            drives.append(f"    {name} = {level['held'].get(name, chr(39) + 'bx')};")
    lines += ["  initial begin", *drives, "  end"]

    # resets, each released at a falling edge of its clock, and the domain's
    # controls idle from then on
    for reset, (clock, _) in level["resets"].items():
        lines += ["  initial begin",
                  f"    {reset} = 0;",
                  f"    repeat ({RESET_CYCLES}) @(posedge {clock});",
                  f"    @(negedge {clock});",
                  f"    {reset} = 1;",
                  *[f"    {name} = {value};" for name, value in level["idle"].get(reset, {}).items()],
                  "  end"]

    # samples before each edge of the fastest clock
    last = RESET_CYCLES + SYNCHRONIZED_EDGES + RUN_CYCLES
    formats = " ".join(["%0d"] * len(clocks) + ["%b"] * len(level["outputs"]))
    values = ", ".join([f"{clock}_edges" for clock in clocks] + list(level["outputs"]))
    lines += [f"  always @(negedge {fastest}) begin",
              f'    $display("sample {formats}", {values});',
              f"    if ({' && '.join(f'{clock}_edges > {last}' for clock in clocks)}) $finish;",
              "  end",
              "endmodule"]
    return "\n".join(lines) + "\n"


def judge(samples, level):
    """From the first edge R that samples its reset released, each output is
    0 or 1. While in reset (edges 1 to R - 1 of a direct reset, R to R + 3 of
    a synchronized one) it holds the value the interface gives it."""
    release = RESET_CYCLES + 1
    failures = []
    summary = {}
    for index, (output, reset) in enumerate(level["outputs"].items()):
        clock, kind = level["resets"][reset]
        first, last = {"synchronized": (release, release + 3), "registered": (2, release),
                       "direct": (1, release - 1)}[kind]
        expected = level["in_reset"].get(output)
        unknown = []
        wrong = []
        for sample in samples:
            edges = sample["edges"][clock]
            value = sample["outputs"][index]
            if edges >= release and re.search(r"[xz]", value):
                unknown.append(sample)
            if expected is not None and first <= edges <= last and value != expected:
                wrong.append(sample)
        in_reset = sorted({sample["outputs"][index] for sample in samples
                           if first <= sample["edges"][clock] <= last})
        summary[output] = (f"{clock} {first}-{last}", "/".join(in_reset), samples[-1]["outputs"][index], len(unknown))
        if unknown:
            sample = unknown[0]
            failures.append(f"{output} is {sample['outputs'][index]} after {clock} edge {sample['edges'][clock]} "
                            f"(R = {release}), in {len(unknown)} samples")
        if wrong:
            sample = wrong[0]
            failures.append(f"{output} is {sample['outputs'][index]} after {clock} edge {sample['edges'][clock]}, "
                            f"in reset, where the interface gives {expected}")
    return failures, summary


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a level in Icarus.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database; its netlist is written with write_verilog")
    source.add_argument("--netlist", nargs="+", help="structural netlists, such as 1_2_yosys.v")
    parser.add_argument("--top", required=True, choices=sorted(LEVELS))
    parser.add_argument("--lef", action="append", default=[], help="macro LEF for black boxes, with --netlist")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    level = LEVELS[args.top]

    try:
        for tool in ("openroad" if args.odb else None, "iverilog", "vvp"):
            if tool and not shutil.which(tool):
                raise CheckError(f"{tool} is not installed")
        for path in [args.odb] if args.odb else args.netlist + args.lef:
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        os.makedirs(args.work, exist_ok=True)
        work = os.path.abspath(args.work)
        if args.odb:
            netlist, macro_pins = write_netlist(os.path.abspath(args.odb), work)
            netlists = [netlist]
        else:
            netlists = [os.path.abspath(path) for path in args.netlist]
            macro_pins = {}
            for lef in args.lef:
                macro_pins.update(read_lef_pins(lef))

        models = f"{work}/cells.v"
        write_cell_models(netlists, models)
        sources = netlists + [models]
        text = "".join(open(path).read() for path in netlists)
        stubs = [cell for cell in macro_pins if not re.search(rf"\bmodule\s+{cell}\b", text)]
        for cell in stubs:
            pins = macro_pins[cell]
            path = f"{work}/{cell}_stub.v"
            with open(path, "w") as file:
                file.write("`timescale 1ns/1ps\n" + macro_stub(cell, pins) + "\n")
            sources.append(path)

        body = None
        for path in netlists:
            try:
                body, _ = module_body(path, args.top)
                break
            except CheckError:
                continue
        if body is None:
            raise CheckError(f"no module {args.top} in {' '.join(netlists)}")
        ports = read_ports(body)
        for name in [*level["clocks"], *level["resets"], *level["outputs"], *level["held"],
                     *[name for idle in level["idle"].values() for name in idle]]:
            # an output may name a slice of a bus port, such as scan_out[86:80]
            port = re.match(r"(\w+)(?:\[(\d+)(?::(\d+))?\])?$", name)
            if port is None or port.group(1) not in ports:
                raise CheckError(f"{args.top} has no port {name}")
            if port.group(2) is not None:
                _, msb, lsb = ports[port.group(1)]
                bits = [int(bit) for bit in port.group(2, 3) if bit is not None]
                if msb is None or any(not min(msb, lsb) <= bit <= max(msb, lsb) for bit in bits):
                    raise CheckError(f"{args.top} has no bits {name}")
        with open(f"{work}/reset_xcheck_tb.v", "w") as file:
            file.write(testbench(args.top, ports, level))

        run(["iverilog", "-g2012", "-o", f"{work}/sim", "-s", "reset_xcheck_tb", f"{work}/reset_xcheck_tb.v",
             *sources], f"{work}/compile.log", args.timeout)
        run(["vvp", "-n", f"{work}/sim"], f"{work}/sim.log", args.timeout)
        samples = []
        with open(f"{work}/sim.log") as file:
            for line in file:
                words = line.split()
                if words[:1] != ["sample"]:
                    continue
                clocks = len(level["clocks"])
                if len(words) != 1 + clocks + len(level["outputs"]):
                    raise CheckError(f"cannot read '{line.strip()}'")
                samples.append({"edges": dict(zip(level["clocks"], map(int, words[1:1 + clocks]))),
                                "outputs": words[1 + clocks:]})
        if len(samples) < RESET_CYCLES + SYNCHRONIZED_EDGES + RUN_CYCLES:
            raise CheckError(f"simulation printed only {len(samples)} samples, see {work}/sim.log")
        failures, summary = judge(samples, level)
    except CheckError as error:
        print(f"reset_xcheck: FAIL: {error}")
        return 1

    print(f"{args.top}: resets low for {RESET_CYCLES} edges from an all-X start, released before edge "
          f"R = {RESET_CYCLES + 1}, {len(samples)} samples")
    if stubs:
        print(f"black boxes with X outputs: {', '.join(stubs)}")
    print(f"{'output':12s} {'in reset (edges)':>18s} {'value':>8s} {'at end':>8s} {'X/Z from R':>11s}")
    for output, (window, in_reset, at_end, unknown) in summary.items():
        print(f"{output:12s} {window:>18s} {in_reset:>8s} {at_end:>8s} {unknown:11d}")
    if failures:
        for failure in failures:
            print(f"reset_xcheck: FAIL: {failure}")
        return 1
    print("reset_xcheck: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
