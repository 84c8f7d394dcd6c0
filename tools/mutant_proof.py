#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import signal
import subprocess
import sys
import time

FORMAL = "tests/formal"
ICG = "ICGx1_ASAP7_75t_R"

# prove: "pdr" runs ABC's pdr through SymbiYosys. "induction" runs ABC's
# scorr and then the inductive step of k-induction on the model of the
# bounded run, whose depth must cover k.
MITERS = {
    "fma": {
        "top": "fma_miter",
        "miter": "fma_miter.sv",
        "module": "lundy_fma",
        "file": "rtl/lundy_fma.sv",
        "rtl": ["rtl/lundy_clock_gate.sv", "rtl/lundy_fma.sv"],
        "depth": 12,
        "prove": "pdr",
    },
    "ctrl_xcu": {
        "top": "ctrl_xcu_miter",
        "miter": "ctrl_xcu_miter.sv",
        "module": "lundy_tile_ctrl",
        "file": "rtl/lundy_tile_ctrl.sv",
        "rtl": ["rtl/lundy_xcu_coeff_pkg.sv", "rtl/lundy_clock_gate.sv", "rtl/lundy_xcu_table.sv",
                "rtl/lundy_xcu.sv", "rtl/lundy_tile_ctrl.sv"],
        "depth": 10,
        "prove": "induction",
        "frames": 8,
    },
}

# Each change replaces one text, which must occur exactly once in the file.
# Read by Yosys, group_zero flattens with element 0 at the top, so bit 331
# is group_zero[1][11] and bit 441 is group_zero[0][57]. The rows expected to
# differ are mutants that the benches catch. They run without the helper
# invariants and show that the port comparison can fail.
MUTANTS = [
    {
        "name": "fma_group_zero_1_11",
        "miter": "fma",
        "old": "group_zero[level][i] = group_zero[level - 1][2 * i + 1] & group_zero[level - 1][2 * i];",
        "new": "group_zero[level][i] = (group_zero[level - 1][2 * i + 1] & group_zero[level - 1][2 * i])"
               " ^ (level == 1 && i == 11);",
        "expect": "equal",
        "drawn": "lundy_tile: u_fma_pair.u_fma_0.group_zero[331] inverted",
    },
    {
        "name": "fma_addend_low_le_1",
        "miter": "fma",
        "old": "assign addend_low = ~addend_high & (addend_index <= 8'sd0);",
        "new": "assign addend_low = ~addend_high & (addend_index <= 8'sd1);",
        "expect": "equal",
        "drawn": "lundy_alu: bit 0 of 8'sd0 inverted in addend_index <= 8'sd0, u_tile_9.u_fma_pair.u_fma_0",
    },
    {
        "name": "ctrl_xcu_valid_reset_1",
        "miter": "ctrl_xcu",
        "old": "xcu_valid <= 1'b0;",
        "new": "xcu_valid <= 1'b1;",
        "expect": "equal",
        "drawn": "lundy_tile: the value after 'if (!rst_n) begin' stuck at 1, u_ctrl.xcu_valid",
    },
    {
        "name": "fma_group_zero_0_57_high",
        "miter": "fma",
        "old": "group_zero[level][i] = group_zero[level - 1][2 * i + 1] & group_zero[level - 1][2 * i];",
        "new": "group_zero[level][i] = (group_zero[level - 1][2 * i + 1] | (level == 1 && i == 28))"
               " & group_zero[level - 1][2 * i];",
        "expect": "differ",
        "drawn": "lundy_tile: u_fma_pair.u_fma_0.group_zero[441] stuck at 1, caught",
    },
    {
        "name": "ctrl_write_valid_reset_1",
        "miter": "ctrl_xcu",
        "old": "xcu_write_valid <= '0;",
        "new": "xcu_write_valid <= '1;",
        "expect": "differ",
        "drawn": "lundy_tile: the value after 'if (!rst_n) begin' stuck at 1, u_ctrl.xcu_write_valid, caught",
    },
]


class CheckError(Exception):
    pass


def run(command, cwd, timeout, log):
    process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        # sby and ABC leave their children running when killed alone
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        output += f"\ntimed out after {timeout} s\n"
    with open(log, "w") as file:
        file.write(" ".join(command) + "\n" + output)
    return process.returncode, output


def write_mutant(root, work, mutant):
    miter = MITERS[mutant["miter"]]
    with open(os.path.join(root, miter["file"])) as source:
        text = source.read()
    if text.count(mutant["old"]) != 1:
        raise CheckError(f"the text to change occurs {text.count(mutant['old'])} times in {miter['file']}")
    header = f"module {miter['module']} ("
    if text.count(header) != 1:
        raise CheckError(f"no single '{header}' in {miter['file']}")
    text = text.replace(mutant["old"], mutant["new"]).replace(header, f"module {miter['module']}_mutant (")
    path = os.path.join(work, f"{mutant['name']}.sv")
    with open(path, "w") as copy:
        copy.write(text)
    return path


def ungate(design, top):
    """Every clock in these units is clk through the kit's clock gate, whose
    latch is open while CLK is low, so a flip-flop on a gated clock takes D
    at an edge of clk exactly when ENA is high before it. Each becomes a
    flip-flop on clk with ENA as its enable, and one step is one cycle."""
    module = design["modules"][top]
    clock = module["ports"]["clk"]["bits"]
    gates = {}
    for name, cell in list(module["cells"].items()):
        if cell["type"] != ICG:
            continue
        pins = cell["connections"]
        if pins["CLK"] != clock or pins["SE"] != ["0"]:
            raise CheckError(f"clock gate {name} is not on clk with SE at 0")
        gates[pins["GCLK"][0]] = pins["ENA"]
        del module["cells"][name]
    converted = 0
    for name, cell in module["cells"].items():
        pins = cell["connections"]
        if "CLK" not in pins:
            continue
        if int(str(cell["parameters"].get("CLK_POLARITY", "1")), 2) != 1:
            raise CheckError(f"{name} is clocked on the falling edge")
        if pins["CLK"] == clock:
            continue
        if pins["CLK"][0] not in gates or cell["type"] != "$dff":
            raise CheckError(f"{name} ({cell['type']}) is clocked by neither clk nor a clock gate")
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        pins["EN"] = gates[pins["CLK"][0]]
        pins["CLK"] = clock
        converted += 1
    return len(gates), converted


def build(root, work, mutant, timeout):
    miter = MITERS[mutant["miter"]]
    name = mutant["name"]
    copy = write_mutant(root, work, mutant)
    defines = "-D PORTS_ONLY " if mutant["expect"] == "differ" else ""
    sources = " ".join([os.path.join(root, path) for path in miter["rtl"]]
                       + [copy, os.path.join(root, FORMAL, miter["miter"])])
    flat = os.path.join(work, f"{name}_flat.json")
    script = (f"read_verilog {os.path.join(root, FORMAL, 'icg_box.v')}; "
              f"read_slang {defines}--top {miter['top']} {sources}; "
              f"prep -flatten -top {miter['top']}; write_json {flat}")
    code, _ = run(["yosys", "-q", "-p", script], work, timeout, os.path.join(work, f"{name}_flat.log"))
    if code != 0:
        raise CheckError(f"{name}: Yosys failed, see {name}_flat.log")
    with open(flat) as file:
        design = json.load(file)
    gates, converted = ungate(design, miter["top"])
    if gates == 0 or converted == 0:
        raise CheckError(f"{name}: no clock gate found")
    with open(os.path.join(work, f"{name}.json"), "w") as file:
        json.dump(design, file)


def sby(work, mutant, mode, depth, timeout):
    miter = MITERS[mutant["miter"]]
    name = mutant["name"]
    options = ["mode bmc", f"depth {depth}"] if mode == "bmc" else ["mode prove"]
    engine = "abc bmc3" if mode == "bmc" else "abc pdr"
    lines = ["[options]", *options, "", "[engines]", engine, "",
             "[script]", f"read_json {name}.json", f"prep -top {miter['top']}", "setundef -zero -init", "",
             "[files]", os.path.join(work, f"{name}.json")]
    path = os.path.join(work, f"{name}_{mode}.sby")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    start = time.monotonic()
    _, output = run(["sby", "-f", os.path.basename(path)], work, timeout, path[:-4] + ".log")
    status = re.search(r"DONE \((\w+), rc=\d+\)", output)
    step = re.search(r"failed assertion .* step (\d+)", output)
    return {"status": status.group(1) if status else "ERROR", "step": int(step.group(1)) if step else None,
            "seconds": time.monotonic() - start}


def induction(work, mutant, timeout):
    frames = MITERS[mutant["miter"]]["frames"]
    name = mutant["name"]
    model = os.path.join(work, f"{name}_bmc", "model", "design_aiger.aig")
    script = f"read_aiger {model}; fold; strash; scorr -F 2; print_stats; ind -F {frames} -v"
    start = time.monotonic()
    _, output = run(["yosys-abc", "-c", script], work, timeout, os.path.join(work, f"{name}_induction.log"))
    if "Networks are equivalent" in output:
        status = "PASS"
    elif "UNDECIDED" in output:
        status = "UNKNOWN"
    else:
        status = "ERROR"
    return {"status": status, "step": None, "seconds": time.monotonic() - start}


def check(root, work, mutant, no_prove, timeout):
    miter = MITERS[mutant["miter"]]
    if miter["prove"] == "induction" and miter["depth"] < miter["frames"]:
        raise CheckError(f"{mutant['name']}: the bounded run does not cover the {miter['frames']} induction frames")
    build(root, work, mutant, timeout)
    runs = {"bmc": sby(work, mutant, "bmc", miter["depth"], timeout)}
    if mutant["expect"] == "equal" and not no_prove and runs["bmc"]["status"] == "PASS":
        if miter["prove"] == "pdr":
            runs["prove"] = sby(work, mutant, "prove", 0, timeout)
        else:
            runs["prove"] = induction(work, mutant, timeout)
    return runs


def judge(mutant, runs):
    miter = MITERS[mutant["miter"]]
    bmc = runs["bmc"]
    if mutant["expect"] == "differ":
        if bmc["status"] == "FAIL":
            return True, f"differs at step {bmc['step']}"
        return False, f"expected to differ, bounded check {bmc['status']}"
    if bmc["status"] != "PASS":
        step = f" at step {bmc['step']}" if bmc["step"] is not None else ""
        return False, f"bounded check {bmc['status']}{step}"
    bounded = f"no difference in {miter['depth']} cycles"
    if "prove" not in runs:
        return False, f"{bounded}, not proved"
    if runs["prove"]["status"] != "PASS":
        return False, f"{bounded}, {miter['prove']} {runs['prove']['status']}"
    how = "pdr" if miter["prove"] == "pdr" else f"{miter['frames']}-step induction after scorr"
    return True, f"equivalent: {bounded}, proved by {how}"


def main():
    parser = argparse.ArgumentParser(description="miters of a module against a copy with one change")
    parser.add_argument("--work", required=True, help="directory for the copies and the runs")
    parser.add_argument("--only", nargs="*", help="mutant names")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one run")
    parser.add_argument("--no-prove", action="store_true", help="bounded check only")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    root = os.getcwd()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    chosen = [mutant for mutant in MUTANTS if not args.only or mutant["name"] in args.only]
    if not chosen:
        print("MUTANT PROOF FAIL: no mutant selected")
        return 1

    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = {mutant["name"]: pool.submit(check, root, work, mutant, args.no_prove, args.timeout)
                    for mutant in chosen}
            results = {name: job.result() for name, job in jobs.items()}
    except CheckError as error:
        print(f"MUTANT PROOF FAIL: {error}")
        return 1

    failures = 0
    print(f"{'mutant':26} {'expect':7} {'bounded':>12} {'proof':>12}  outcome")
    for mutant in chosen:
        runs = results[mutant["name"]]
        good, outcome = judge(mutant, runs)
        failures += not good
        times = [f"{runs[mode]['status']} {runs[mode]['seconds']:.0f} s" if mode in runs else "-"
                 for mode in ("bmc", "prove")]
        print(f"{mutant['name']:26} {mutant['expect']:7} {times[0]:>12} {times[1]:>12}  {outcome}")
        print(f"{'':26} {mutant['drawn']}")
    print("MUTANT PROOF PASS" if failures == 0 else f"MUTANT PROOF FAIL: {failures} not as expected")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
