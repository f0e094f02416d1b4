#!/usr/bin/env python3
"""Proofs for the release 1.3 mutants that no bench run catches."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mutants import MUTANTS, apply

HERE = os.path.dirname(os.path.abspath(__file__))
FORMAL = os.path.join(HERE, "formal")

SOLVER_FILES = ["crepe_multiplier.sv", "crepe_divider.sv", "crepe_sqrt.sv", "crepe_solver.sv"]
SOLVER_MODULES = ["crepe_solver", "crepe_solver_gate"]

# The solver's arithmetic units become free outputs
# This over-approximates the solver, so a proof on the cut design also holds
# for the whole one, and the units' wide registers drop out of the proof.
SOLVER_CUTS = ["u_multiplier.out_valid", "u_multiplier.product",
               "u_divider.busy", "u_divider.done", "u_divider.overflow", "u_divider.quotient",
               "u_divider.remainder", "u_sqrt.busy", "u_sqrt.done", "u_sqrt.root"]

# Run the orbit memory's registers at clk_q edges only
# The proofs have one clock, clk_h, and a clk_q edge ends every h cycle with
# phase 3. The SRAM wrappers are replaced by models with free read data.
MEMORY_MODEL = [
    ("module crepe_orbit_mem (\n  input  logic        clk,",
     "module crepe_orbit_mem (\n  input  logic        clk,\n  input  logic        q_edge,"),
    ("always_ff @(posedge clk) begin", "always_ff @(posedge clk) if (q_edge) begin"),
]

# Proof setups
# The wrapper is read by Yosys' own reader when it uses formal attributes,
# and by slang with the design when it uses unpacked array ports.
ENVIRONMENTS = {
    "solver": {"top": "solver_env", "files": SOLVER_FILES, "slang_top": False},
    "engine": {"top": "engine_env", "files": SOLVER_FILES + ["crepe_seq.sv"], "slang_top": False},
    "host": {"top": "crepe_axi_regs", "files": ["crepe_axi_regs.sv"], "slang_top": True},
    "memory": {"top": "memory_env", "files": SOLVER_FILES + ["crepe_orbit_mem.sv"], "slang_top": True},
    "pair": {"top": "pair_env", "files": SOLVER_FILES + ["crepe_solver_gate.sv", "crepe_orbit_mem.sv"],
             "slang_top": True},
}

# Deliberately wrong designs for the failing runs
# Each one breaks the fact that its proof rests on.
WRONG = {
    # q_last marks the cycle after a q edge, so the memory answer can change
    # between the clear and the relaunch
    "solver_q_late": ("crepe_solver.sv", "q_last <= (phase == 2'd1);", "q_last <= (phase == 2'd3);"),
    # a group's ending reports converged, so SOLVE starts with it set
    "solver_group_converged": ("crepe_solver.sv",
                               "ending = (channel == count_held);",
                               "ending = (channel == count_held);\n        ending_converged = 1'b1;"),
    # the ending for too few rows reports converged
    "solver_few_converged": ("crepe_solver.sv",
                             "ending_code = FAIL_FEW;",
                             "ending_code = FAIL_FEW;\n          ending_converged = 1'b1;"),
    # an access ends on any answer, whatever its tag
    "solver_done_any_tag": ("crepe_solver.sv",
                            "assign memory_done = (state == MEMORY) && waiting && !q_last && (mem_rsp_tag == mem_req_tag);",
                            "assign memory_done = (state == MEMORY) && waiting && !q_last;"),
}

# Proofs and their wrong variants
# A proof holds the design with the given changes in the named environment,
# with the property file inserted at the end of the given module. "gate"
# names the changes of the second solver of a pair.
PROOFS = [
    # waiting without its MEMORY state check
    {"name": "sol_no_state_check", "environment": "solver", "properties": "solver_state.svh",
     "module": "crepe_solver", "engine": "smtbmc yices", "depth": 3, "expect": "PASS"},
    {"name": "sol_no_state_check_wrong", "environment": "solver", "properties": "solver_state.svh",
     "module": "crepe_solver", "engine": "smtbmc yices", "depth": 24, "changes": ["sol_no_finish_check"],
     "expect": "FAIL"},

    # launch read from memory_waiting
    {"name": "sol_launch_old", "environment": "solver", "properties": "solver_launch.svh",
     "module": "crepe_solver", "engine": "smtbmc yices", "depth": 3, "expect": "PASS"},
    {"name": "sol_launch_old_wrong", "environment": "solver", "properties": "solver_launch.svh",
     "module": "crepe_solver", "engine": "smtbmc yices", "depth": 24, "changes": ["solver_q_late"],
     "expect": "FAIL"},

    # memory_waiting clear without !waiting
    {"name": "sol_clear_no_waiting", "environment": "solver", "properties": "solver_clear.svh",
     "module": "crepe_solver", "engine": "smtbmc yices", "depth": 4, "expect": "PASS"},
    {"name": "sol_clear_no_waiting_wrong", "environment": "solver", "properties": "solver_clear.svh",
     "module": "crepe_solver", "engine": "smtbmc yices", "depth": 24, "changes": ["solver_q_late"],
     "expect": "FAIL"},

    # SOLVE term of settled without sol_done
    {"name": "seq_solve_no_done", "environment": "engine", "properties": "seq_solve.svh",
     "module": "crepe_seq", "engine": "abc pdr", "depth": 2, "expect": "PASS"},
    {"name": "seq_solve_no_done_wrong", "environment": "engine", "properties": "seq_solve.svh",
     "module": "crepe_seq", "engine": "abc pdr", "depth": 2, "changes": ["solver_group_converged"],
     "expect": "FAIL"},

    # waiting without the tag check
    # The mutant is not equivalent. The pair shows a finish that ends later
    # after a clk_q reset, and the same pair of two unchanged solvers agrees
    # to the same depth. The answer proof holds for the mutant as for release
    # 1.3, so the finish still ends without an error and takes only answers
    # to its own access. Out of reset an access waits at most 6 clk_h cycles
    # in release 1.3 and at most 10 in the mutant.
    {"name": "sol_no_tag_check_pair", "environment": "pair", "properties": "pair_done.svh",
     "module": "pair_env", "engine": "smtbmc yices", "depth": 60, "mode": "bmc",
     "gate": ["sol_no_tag_check"], "expect": "FAIL"},
    {"name": "sol_no_tag_check_pair_same", "environment": "pair", "properties": "pair_done.svh",
     "module": "pair_env", "engine": "smtbmc yices", "depth": 60, "mode": "bmc", "gate": [],
     "expect": "PASS"},
    {"name": "sol_no_tag_check_answer", "environment": "memory", "properties": "finish_answer.svh",
     "module": "memory_env", "engine": "abc pdr", "depth": 2, "changes": ["sol_no_tag_check"],
     "expect": "PASS"},
    {"name": "sol_no_tag_check_answer_release", "environment": "memory", "properties": "finish_answer.svh",
     "module": "memory_env", "engine": "abc pdr", "depth": 2, "expect": "PASS"},
    {"name": "sol_no_tag_check_answer_wrong", "environment": "memory", "properties": "finish_answer.svh",
     "module": "memory_env", "engine": "abc pdr", "depth": 2,
     "changes": ["sol_no_tag_check", "solver_done_any_tag"], "expect": "FAIL"},

    {"name": "sol_no_tag_check_bound", "environment": "memory", "properties": "finish_bound.svh",
     "module": "memory_env", "engine": "abc pdr", "depth": 2, "changes": ["sol_no_tag_check"],
     "settings": {"WAIT_LIMIT": 11}, "expect": "PASS"},
    {"name": "sol_no_tag_check_bound_release", "environment": "memory", "properties": "finish_bound.svh",
     "module": "memory_env", "engine": "abc pdr", "depth": 2, "settings": {"WAIT_LIMIT": 7}, "expect": "PASS"},
    {"name": "sol_no_tag_check_bound_longer", "environment": "memory", "properties": "finish_bound.svh",
     "module": "memory_env", "engine": "abc pdr", "depth": 2, "changes": ["sol_no_tag_check"],
     "settings": {"WAIT_LIMIT": 7}, "expect": "FAIL"},
    {"name": "sol_no_tag_check_bound_wrong", "environment": "memory", "properties": "finish_bound.svh",
     "module": "memory_env", "engine": "abc pdr", "depth": 2, "changes": ["sol_no_error_check"],
     "expect": "FAIL"},

    # SOLVE term of settled without the zero fail code check
    {"name": "seq_solve_no_code", "environment": "solver", "properties": "solver_converged.svh",
     "module": "crepe_solver", "engine": "smtbmc yices", "depth": 2, "expect": "PASS"},
    {"name": "seq_solve_no_code_wrong", "environment": "solver", "properties": "solver_converged.svh",
     "module": "crepe_solver", "engine": "smtbmc yices", "depth": 24, "changes": ["solver_few_converged"],
     "expect": "FAIL"},

    # only capture_aborted_h cleared when the arm is taken
    {"name": "axi_clear_h_only", "environment": "host", "properties": "host_seen.svh",
     "module": "crepe_axi_regs", "engine": "smtbmc yices", "depth": 2, "expect": "PASS"},
    {"name": "axi_clear_h_only_wrong", "environment": "host", "properties": "host_seen.svh",
     "module": "crepe_axi_regs", "engine": "smtbmc yices", "depth": 24, "changes": ["axi_clear_seen_only"],
     "expect": "FAIL"},
]


def design_change(name):
    if name in WRONG:
        return WRONG[name]
    for mutant, file, old, new, _ in MUTANTS:
        if mutant == name:
            return file, old, new
    raise SystemExit(f"unknown design change {name}")


def change_file(path, changes):
    text = open(path).read()
    for name in changes:
        _, old, new = design_change(name)
        text = apply(text, old, new, name)
    open(path, "w").write(text)


def insert_properties(path, module, properties, settings):
    text = open(path).read()
    start = re.search(r"\bmodule\s+%s\b" % module, text)
    end = text.rindex("endmodule")
    if not start or end < start.start():
        raise SystemExit(f"{path}: module {module} not found")
    body = open(os.path.join(FORMAL, "checking.svh")).read() + open(os.path.join(FORMAL, properties)).read()
    for name, value in settings.items():
        body, count = re.subn(r"(%s = \d+'d)\d+" % name, r"\g<1>%d" % value, body)
        if count != 1:
            raise SystemExit(f"{properties}: setting {name} found {count} times")
    open(path, "w").write(text[:end] + body + "\n" + text[end:])


def write_job(proof, source, out):
    setup = ENVIRONMENTS[proof["environment"]]
    work = os.path.join(out, proof["name"])
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # Copy the patched sources and change the design
    for file in setup["files"]:
        if file == "crepe_solver_gate.sv":
            continue
        shutil.copy(os.path.join(source, file), work)
    changes = proof.get("changes", [])
    for file in sorted(set(design_change(name)[0] for name in changes)):
        change_file(os.path.join(work, file), [name for name in changes if design_change(name)[0] == file])
    if "crepe_solver_gate.sv" in setup["files"]:
        gate = os.path.join(work, "crepe_solver_gate.sv")
        shutil.copy(os.path.join(source, "crepe_solver.sv"), gate)
        change_file(gate, proof["gate"])
        text = open(gate).read()
        open(gate, "w").write(apply(text, "module crepe_solver #(", "module crepe_solver_gate #(", "gate"))
    if "crepe_orbit_mem.sv" in setup["files"]:
        path = os.path.join(work, "crepe_orbit_mem.sv")
        text = open(path).read()
        for old, new in MEMORY_MODEL:
            if old not in text:
                raise SystemExit(f"{path}: memory model text not found")
            text = text.replace(old, new)
        open(path, "w").write(text)
        shutil.copy(os.path.join(FORMAL, "memory_model.sv"), work)

    # Add the wrapper and the properties
    files = list(setup["files"])
    headers = []
    if "crepe_orbit_mem.sv" in files:
        files.append("memory_model.sv")
        headers.append("start_resets.svh")
        shutil.copy(os.path.join(FORMAL, "start_resets.svh"), work)
    wrapper = setup["top"] + ".sv"
    if os.path.exists(os.path.join(FORMAL, wrapper)):
        shutil.copy(os.path.join(FORMAL, wrapper), work)
        files.append(wrapper)
    insert_properties(os.path.join(work, proof["module"] + ".sv"), proof["module"], proof["properties"],
                      proof.get("settings", {}))

    # Write the job
    slang_files = [file for file in files if setup["slang_top"] or file != wrapper]
    if setup["slang_top"]:
        script = [f"read_slang {' '.join(slang_files)} --top {setup['top']} -G NUM_CHANNELS=8"]
    else:
        tops = " ".join(f"--top {file[:-3]}" for file in slang_files if file[:-3] in SOLVER_MODULES + ["crepe_seq"])
        script = [f"read_slang {' '.join(slang_files)} {tops} -G NUM_CHANNELS=8",
                  f"read_verilog -formal -sv {wrapper}"]
    script += [f"hierarchy -top {setup['top']}", "proc", "setundef -undriven -anyseq"]
    cuts = []
    for module in SOLVER_MODULES:
        if setup["slang_top"]:
            cuts += [f"{setup['top']}/w:u_{side}.{cut}" for side in ("solver", "gold", "gate") for cut in SOLVER_CUTS]
        elif f"{module}.sv" in files:
            cuts += [f"{module}/w:{cut}" for cut in SOLVER_CUTS]
    if cuts:
        script.append("cutpoint " + " ".join(sorted(set(cuts))))
    script.append(f"prep -top {setup['top']}")
    job = ["[options]", f"mode {proof.get('mode', 'prove')}", f"depth {proof['depth']}", "",
           "[engines]", proof["engine"], "", "[script]"] + script + ["", "[files]"] + files + headers
    open(os.path.join(work, "proof.sby"), "w").write("\n".join(job) + "\n")
    return work


def run_job(work, cpu, limit):
    start = time.time()
    with open(os.path.join(work, "sby.log"), "w") as log:
        try:
            subprocess.run(["taskset", "-c", cpu, "sby", "-f", "proof.sby"], cwd=work,
                           stdout=log, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            pass
    seconds = time.time() - start
    status = "TIMEOUT"
    for line in open(os.path.join(work, "sby.log"), errors="replace"):
        found = re.search(r"DONE \((\w+), rc=", line)
        if found:
            status = found.group(1)
    return status, seconds


def cpu_list(text):
    cpus = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            cpus += [str(cpu) for cpu in range(int(first), int(last) + 1)]
        elif part:
            cpus.append(part)
    return cpus


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default="build/eco/src/rtl")
    parser.add_argument("--out", default="build/eco/mutants/proofs")
    parser.add_argument("--cpus", default="0-1")
    parser.add_argument("--limit", type=int, default=1800, help="seconds per proof")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    cpus = cpu_list(args.cpus)
    chosen = [proof for proof in PROOFS if not args.names or proof["name"] in args.names]
    os.makedirs(args.out, exist_ok=True)
    jobs = [(proof, write_job(proof, os.path.abspath(args.source), os.path.abspath(args.out))) for proof in chosen]
    print(f"prove: {len(jobs)} proofs on CPUs {','.join(cpus)}, at most {args.limit} s each", flush=True)

    # Run the proofs, one CPU each, the slowest first
    order = sorted(range(len(jobs)), key=lambda index: jobs[index][0]["engine"] != "abc pdr")

    def run(slot):
        index = order[slot]
        proof, work = jobs[index]
        cpu = cpus[slot % len(cpus)]
        print(f"prove: {proof['name']} started on CPU {cpu} ({proof['engine']}, depth {proof['depth']})", flush=True)
        status, seconds = run_job(work, cpu, args.limit)
        verdict = "as expected" if status == proof["expect"] else f"EXPECTED {proof['expect']}"
        print(f"prove: {proof['name']} {status} in {seconds:.0f} s, {verdict}", flush=True)
        return index, status, seconds

    with ThreadPoolExecutor(max_workers=len(cpus)) as pool:
        results = {index: (status, seconds) for index, status, seconds in pool.map(run, range(len(jobs)))}

    # Summarize
    lines = []
    failed = 0
    for index, (proof, _) in enumerate(jobs):
        status, seconds = results[index]
        good = status == proof["expect"]
        failed += not good
        design = "+".join(proof.get("changes", [])) or "release 1.3"
        if "gate" in proof:
            design += " against " + ("+".join(proof["gate"]) or "release 1.3")
        lines.append(f"{proof['name']:32s} {proof['engine']:13s} {proof.get('mode', 'prove'):5s} "
                     f"depth {proof['depth']:<3d} {design:48s} {status:8s} expected {proof['expect']:5s} "
                     f"{seconds:7.1f} s  {'ok' if good else 'WRONG'}")
    open(os.path.join(args.out, "summary.txt"), "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"prove: {len(jobs) - failed} of {len(jobs)} decided as expected", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
