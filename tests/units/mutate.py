#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

TESTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(TESTS))
WORK = os.path.join(ROOT, "build", "units", "mutants")

# name: (file, original text, broken text, run.sh filter that must fail)
MUTANTS = {
    "model_or": ("models/fakeram_256x64.v",
                 "mem[addr_in] <= wd_in;",
                 "mem[addr_in] <= wd_in | mem[addr_in];", "sram_256x64"),
    "model_hold": ("models/fakeram7_128x64.v",
                   "            rd_out <= {BITS{1'bx}};\n", "", "sram_128x64"),
    "task_gap": ("rtl/rrt_task_in.v",
                 "~goal_taken & ~query_start;", "~goal_taken;", "task_in"),
    "task_keep": ("rtl/rrt_task_in.v",
                  "            start_held <= 1'b0;\n            query_start <= 1'b0;",
                  "            query_start <= 1'b0;", "task_in"),
    "task_drop": ("rtl/rrt_task_in.v",
                  "dropped <= goal_beat & ~start_held;", "dropped <= 1'b0;", "task_in"),
    "obs_addr": ("rtl/rrt_obs_in.v",
                 "wr_addr <= base_count[6:0];", "wr_addr <= obs_count[6:0];", "obs_in"),
    "obs_full": ("rtl/rrt_obs_in.v",
                 "~next_count[7];", "~obs_count[7];", "obs_in"),
    "path_empty": ("rtl/rrt_path_out.v",
                   "wire head_load = ~head_valid | path_ready;",
                   "wire head_load = path_ready;", "path_out"),
    "regs_gate_rst": ("rtl/rrt_regs.v",
                      ".enable      (rst | (accept & in_limit & (acc_addr[4:2] == j))),",
                      ".enable      (accept & in_limit & (acc_addr[4:2] == j)),", "regs"),
    "regs_guard": ("rtl/rrt_regs.v",
                   "wire guard = busy | query_starting;", "wire guard = busy;", "regs"),
    "regs_status": ("rtl/rrt_regs.v",
                    "wire status_busy = guard;", "wire status_busy = busy;", "regs"),
    "regs_w1c": ("rtl/rrt_regs.v",
                 "end else if (irq_write & acc_wdata[1]) begin",
                 "end else if (irq_write & acc_wdata[0]) begin", "regs"),
    "port_replay": ("rtl/rrt_regport.v",
                    "wire take = armed & request_synced", "wire take = request_synced", "regport"),
    "port_nocancel": ("rtl/rrt_regport.v",
                      "                if (core_reset_seen) begin\n"
                      "                    port_next = PORT_CANCEL;\n"
                      "                end else if (acknowledge_synced) begin",
                      "                if (acknowledge_synced) begin", "regport_6"),
    "port_ack": ("rtl/rrt_regport.v",
                 "reg_ack <= next_ack & ~core_reset_seen;", "reg_ack <= next_ack;", "regport_6"),
    "port_begin": ("rtl/rrt_regport.v",
                   "if (reg_req & ~acknowledge_synced & ~core_reset_seen) begin",
                   "if (reg_req & ~acknowledge_synced) begin", "regport_6"),
    "sync_one": ("rtl/rrt_sync.v",
                 "assign q = sync_stage2;", "assign q = sync_stage1;", "sync"),
    "lint_unused": ("rtl/rrt_path_out.v",
                    "    reg         head_valid;",
                    "    reg         head_valid;\n    wire        spare = beat_valid;",
                    "lint_rrt_path_out"),
}


def make(name):
    path, original, broken, _ = MUTANTS[name]
    tree = os.path.join(WORK, name)
    shutil.rmtree(tree, ignore_errors=True)
    for folder in ("rtl", "models"):
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(tree, folder))
    source = os.path.join(tree, path)
    with open(source) as handle:
        text = handle.read()
    if text.count(original) != 1:
        raise SystemExit(f"{name}: text to break not found exactly once in {path}")
    with open(source, "w") as handle:
        handle.write(text.replace(original, broken))
    return tree


def run(name):
    tree = make(name)
    environment = dict(os.environ, RRT_ROOT=tree, RRT_UNITS_BUILD=os.path.join(tree, "out"))
    result = subprocess.run([os.path.join(TESTS, "run.sh"), MUTANTS[name][3]],
                            env=environment, capture_output=True, text=True)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    return name, result.returncode, failures


def main():
    names = sys.argv[1:] or list(MUTANTS)
    survivors = []
    # two runs at a time
    with ThreadPoolExecutor(max_workers=2) as pool:
        for name, code, failures in pool.map(run, names):
            if code == 0:
                survivors.append(name)
                print(f"SURVIVED {name}")
            else:
                print(f"killed   {name}: {failures[0] if failures else 'run.sh failed'}")
    print(f"{len(names) - len(survivors)} of {len(names)} broken copies caught")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
