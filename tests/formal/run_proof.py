#!/usr/bin/env python3
"""Build the original and a patched copy of one RTL module and run one SymbiYosys proof on them."""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(REPO, "tests", "formal")
CASES = os.path.join(REPO, "tests", "cases")

SOURCES = {
    "kedge_part_table": ["kedge_pkg.sv", "kedge_clock_gate.sv", "kedge_part_table.sv"],
    "kedge_part_input": ["kedge_pkg.sv", "kedge_clock_gate.sv", "kedge_part_input.sv"],
    "kedge_part_read": ["kedge_pkg.sv", "kedge_clock_gate.sv", "kedge_part_read.sv"],
    "kedge_part_pages": ["kedge_pkg.sv", "kedge_clock_gate.sv", "kedge_part_pages.sv"],
    "kedge_part_write": ["kedge_pkg.sv", "kedge_clock_gate.sv", "kedge_part_write.sv"],
    "kedge_part": ["kedge_pkg.sv", "kedge_sram.sv", "kedge_clock_gate.sv", "kedge_part.sv",
                   "kedge_part_input.sv", "kedge_part_pages.sv", "kedge_part_read.sv",
                   "kedge_part_table.sv", "kedge_part_write.sv"],
    "kedge_esp": ["kedge_pkg.sv", "kedge_sram.sv", "kedge_clock_gate.sv", "kedge_sync.sv", "kedge_reset.sv",
                  "kedge_tick.sv", "kedge_ingress.sv", "kedge_config.sv", "kedge_map.sv", "kedge_lane.sv",
                  "kedge_slot.sv", "kedge_arbiter.sv", "kedge_credit_port.sv", "kedge_tx_port.sv", "kedge_esp.sv",
                  "kedge_part.sv", "kedge_part_input.sv", "kedge_part_pages.sv", "kedge_part_read.sv",
                  "kedge_part_table.sv", "kedge_part_write.sv"],
}

# internal nets that the miters read
PROBES = {
    "kedge_part_table": ["open_q", "fill_q", "page_q", "row_active", "row_dest", "s1_valid", "s1_write",
                         "s1_dest", "s1_alloc", "s1_last", "s1_fill_new", "s1_fill_used", "open_new",
                         "scan_ptr", "bytes_q", "s1_bytes_new"],
    "kedge_part_read": ["crc"],
    "kedge_part": ["u_read.crc"],
}

# internal nets that only the invariants of the induction read, and which a bad patch may
# leave without loads
PROVE_PROBES = {
    "kedge_part_input": ["head_full", "head_q", "entries", "read_ptr", "write_ptr", "stored", "lane_valid",
                         "lane_first", "lane_entry", "lane_row_dest"],
}

# name: scope, sby file, patch of the second copy, registers left out of the state
# comparison, nets that the second copy takes from the first, nets whose loads become free
# inputs, more probes, defines, the wrapper whose assertions ABC proves one by one, the
# verdict that counts as a pass, the instance left out as a black box, and whether a bad
# patch goes into both copies. A proof on the spine names instead the partition instances
# left out as black boxes, the clock whose registers are cut, and the partition's rules
# that it asserts at every partition. A proof of the partition's outputs names the spine
# miter whose assumptions on those outputs it asserts.
PROOFS = {
    "part_14": dict(top="kedge_part_table", sby="table.sby", patch="mutant_part_14.patch",
                    exclude=["g_entry[5].page"], defines={"ENTRY_PAGE": "5"}, expect="pass"),
    "part_15": dict(top="kedge_part_table", sby="table.sby", patch="mutant_part_15.patch",
                    exclude=[f"g_entry[{d}].fill" for d in range(12)] + ["s1_fill_new", "s1_fill_used"],
                    defines={"ENTRY_FILL": "1"}, expect="pass"),
    "part_16": dict(top="kedge_part_table", sby="table.sby", patch="mutant_part_16.patch",
                    exclude=[], defines={}, expect="pass"),
    "esp_22": dict(top="kedge_part_table", sby="table.sby", patch="mutant_esp_22.patch",
                   exclude=[f"g_entry[{d}].bytes" for d in range(12)] + ["s1_bytes_new"],
                   defines={"ENTRY_BYTES": "1"}, expect="pass"),
    "esp_100": dict(top="kedge_part_table", sby="table.sby", patch="mutant_esp_100.patch",
                    exclude=["g_entry[5].open"], defines={"ENTRY_OPEN": "5"}, expect="pass"),
    "outputs_pages": dict(top="kedge_part_pages", sby="pages.sby", patch=None, exclude=[], defines={},
                          expect="pass"),
    "outputs_write": dict(top="kedge_part_write", sby="write.sby", patch=None, exclude=[],
                          late=[r"g_buffer\[\d+\]\.entry_(bank|address|data)", r"g_bank\[\d+\]\.data"],
                          defines={}, expect="pass"),
    "outputs_read": dict(top="kedge_part_read", sby="read.sby", patch=None, exclude=[], shared=["crc_step"],
                         late=[r"g_desc\[\d+\]\.entry"], defines={"JUNK_DESC": ""}, expect="pass"),
    "esp_14": dict(top="kedge_part_read", sby="read.sby", patch="mutant_esp_14.patch", exclude=[],
                   shared=["crc_step"],
                   late=[r"g_desc\[\d+\]\.entry"], defines={}, expect="pass"),
    "input_rows": dict(top="kedge_part_input", sby="input.sby", patch=None, exclude=[],
                       defines={}, expect="pass", single=True),
    "desc_written": dict(top="kedge_part", sby="written.sby", patch=None, exclude=[], defines={},
                         cut=["head_valid_in", "head_first", "head_last", "head_cfg", "head_dest", "head_beats",
                              "head_row_bytes", "head_data", "pending_busy", "buffer_count",
                              "u_table.expired_q"],
                         probes=["grant_start", "grant_page", "desc_write", "desc_page", "pop",
                                 "u_table.open_q", "u_table.page_q", "u_table.open_new", "u_table.s1_valid",
                                 "u_table.s1_write", "u_table.s1_dest", "u_table.s1_alloc", "u_table.s1_page",
                                 "u_table.s1_seal_pre", "u_table.row_active", "u_table.row_dest",
                                 "u_table.fill_q", "u_table.s1_fill_new", "u_table.seal_post", "desc_beats",
                                 "u_read.descriptors", "u_pages.free_map", "u_pages.seal_entries",
                                 "u_pages.seal_read_ptr", "u_pages.seal_write_ptr", "seal_count", "u_pages.link",
                                 "u_pages.link_page", "u_pages.link_dest", "u_pages.list_head", "u_pages.list_tail",
                                 "u_pages.list_count", "u_pages.next_page"]
                                + [f"u_pages.g_count[{d}].count" for d in range(12)]
                                + ["u_read.grant_q", "grant_local", "u_read.busy", "u_read.page", "u_read.dest",
                                   "u_read.beats", "u_read.next_read", "u_read.release_pending",
                                   "u_read.header_wait", "u_read.trailer_done", "u_read.stage_valid",
                                   "u_read.stage_trailer"],
                         checks="written_part", expect="pass", single=True),
    "part_102": dict(top="kedge_part", sby="part_trace.sby", patch="mutant_part_102.patch", exclude=[],
                     shared=["u_read.crc_step"], defines={"INTERFACE_RULES": "", "PART_102_TRACE": ""},
                     expect="fail"),
    "part_22": dict(top="kedge_part_table", sby="table.sby", patch="mutant_part_22.patch",
                    exclude=[], defines={}, expect="fail"),
    "part_109": dict(top="kedge_part_table", sby="table.sby", patch="mutant_part_109.patch",
                     exclude=[], defines={}, expect="fail"),
    "outputs_part": dict(top="kedge_part", sby="compose.sby", patch=None, exclude=[],
                         blackbox=("u_table", "kedge_part_table"), shared=["u_read.crc_step"],
                         probes=["u_input.read_ptr", "u_input.write_ptr"],
                         late=[r"u_write\.g_buffer\[\d+\]\.entry_(bank|address|data)", r"u_write\.g_bank\[\d+\]\.data",
                               r"u_read\.g_desc\[\d+\]\.entry"],
                         defines={}, expect="pass", both=True),
    "spine_rules": dict(top="kedge_esp", sby="spine.sby", patch=None, exclude=[], defines={}, expect="pass",
                        parts=("kedge_part", [f"u_part{p}" for p in range(8)]), clock="ref_clk",
                        rules="part_rules.vh",
                        probes=["west_rst_n", "centre_rst_n", "tick_sync_rst_n", "east_rst_n", "slot_rst_n",
                                "u_reset.trunk_n", "u_reset.core_sync_n", "u_reset.u_core_sync.meta", "bus_take",
                                "u_map.entry", "u_config.map_write", "u_config.map_entry",
                                "u_config.prescaler_write", "u_tick.count", "u_tick.prescaler", "u_tick.toggle_seen",
                                "u_tick.toggle_sync", "u_tick.u_toggle_sync.meta", "u_arbiter.pending",
                                "u_arbiter.busy_rose", "u_arbiter.busy_seen", "u_arbiter.head_seen"]
                               + [f"u_ingress{n}.{name}" for n in range(2)
                                  for name in ["open", "row_tready", "main_valid", "skid_valid", "parse_in_row",
                                               "parse_pad", "parse_cut", "parse_left", "parse_kind", "stage_valid",
                                               "stage_first", "stage_last", "stage_cfg", "stage_beats", "stage_dest",
                                               "stage_want", "stage_sent", "bus_first", "bus_last", "bus_cfg",
                                               "bus_dest", "bus_beats"]]
                               + [f"u_slot{s}.{name}" for s in range(8)
                                  for name in ["u_lane.credits", "u_lane.held", "u_lane.held_port", "credit_return",
                                               "fill"]]),
    "part_outputs": dict(top="kedge_part", sby="outputs.sby", patch=None, exclude=[], defines={}, expect="pass",
                         single=True, cut=["u_read.crc_step"], outputs="miter_spine.sv",
                         probes=["u_input.lane_valid", "u_input.head_full", "u_input.stored", "u_read.credits",
                                 "u_read.credit_q", "u_read.stage_valid", "u_read.stage_trailer", "u_read.header_wait",
                                 "u_read.trailer_done", "u_read.next_read", "u_read.beats", "u_read.grant_q",
                                 "u_pages.list_count"]),
}


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        sys.exit(f"run_proof: {' '.join(command[:2])} failed, see {log}")


def check_loops(work, side, rtl, top):
    # With the table cut out, the proof shows only that the rest of the partition returns the
    # table's inputs. That this fixes one run of the whole partition needs the partition to
    # have no logic loop, so Yosys checks it whole, before any cleanup can hide a loop.
    sources = " ".join(os.path.join(rtl, name) for name in SOURCES[top])
    script = (f"read_verilog -lib {os.path.join(HERE, 'cells.v')}; "
              f"read_slang --top {top} -I{rtl} {sources}; proc; flatten; check -assert")
    run(["yosys", "-q", "-p", script], os.path.join(work, f"{side}_loops.log"), cwd=work)


def miter_sources(sby):
    # the SystemVerilog files that a proof's sby file lists, in tests/formal/
    return [name for name in re.findall(r"^(\S+\.sv)$", open(os.path.join(HERE, sby)).read(), re.M)]


def check_table_pins(raw, top, instance, miter):
    # The miter's connections to the black box's pins are written by hand, so each pin of the
    # instance is checked against them: the clock pin must be the partition's own clock port,
    # every other pin must reach both copies at its full width, and every input of the
    # instance (an output of the model) must be asserted equal between the copies. A pin that
    # the miter misses would otherwise leave a difference at the table unseen.
    module = json.load(open(raw))["modules"][top]
    cell = module["cells"].get(instance)
    if cell is None:
        return [f"no instance {instance} in {top}"]
    text = "\n".join(open(name).read() for name in miter)
    connected = dict(re.findall(rf"\.{instance}_(\w+)\s*\(p``_(\w+)\)", text))
    widths = {}
    for width, names in re.findall(r"\b(?:input|wire)\s+(?:\[(\d+):0\]\s*)?(\w+(?:\s*,\s*\w+)*)", text):
        for name in re.split(r"\s*,\s*", names):
            widths[name] = int(width) + 1 if width else 1
    errors = []
    for pin, bits in sorted(cell["connections"].items()):
        if pin == "clk":
            if bits != module["ports"].get("core_clk", {}).get("bits"):
                errors.append(f"{instance}.clk is not the partition's core_clk port")
            continue
        signal = connected.pop(pin, None)
        if signal is None:
            errors.append(f"{instance}.{pin} is not connected in the miter")
            continue
        for side in ("g", "m"):
            if widths.get(f"{side}_{signal}") != len(bits):
                errors.append(f"{instance}.{pin} has {len(bits)} bits, the miter's {side}_{signal} "
                              f"{widths.get(f'{side}_{signal}')}")
        if cell["port_directions"][pin] == "input" and \
                not re.search(rf"^\s*assert \(g_{signal} == m_{signal}\);", text, re.M):
            errors.append(f"input {instance}.{pin} is not asserted equal between the copies")
    errors += [f"the miter connects {instance}_{pin}, which the instance does not have" for pin in connected]
    return errors


def read_model(work, side, rtl, top, blackbox=None):
    sources = " ".join(os.path.join(rtl, name) for name in SOURCES[top])
    kept = f"--blackboxed-module {blackbox[1]} " if blackbox else ""
    script = (f"read_verilog -lib {os.path.join(HERE, 'cells.v')}; "
              f"read_slang --top {top} {kept}-I{rtl} {sources}; "
              f"proc; flatten; opt_clean; write_json {side}_raw.json")
    run(["yosys", "-q", "-p", script], os.path.join(work, f"{side}_yosys.log"), cwd=work)
    run([sys.executable, os.path.join(HERE, "formal_model.py"), f"{side}_raw.json", "/dev/null",
         "--top", top, "--name", "unused", "--registers", f"{side}_registers.txt"]
        + (["--cut-instance", blackbox[0]] if blackbox else []),
        os.path.join(work, f"{side}_model.log"), cwd=work)
    registers = {}
    for line in open(os.path.join(work, f"{side}_registers.txt")):
        name, width = line.split()
        registers[name] = int(width)
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proof", choices=sorted(PROOFS))
    parser.add_argument("--task", default="prove", choices=["bmc", "prove"])
    parser.add_argument("--build", default=os.path.join(REPO, "build", "formal"))
    parser.add_argument("--patch", help="patch of the second copy instead of the proof's own")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--checks", default="", help="induction only of the assertions whose name holds this")
    parser.add_argument("--miter", help="miter file read instead of the proof's own, as a bad input")
    args = parser.parse_args()

    proof = PROOFS[args.proof]
    if args.miter and (not (proof.get("blackbox") or proof.get("parts")) or len(miter_sources(proof["sby"])) != 1):
        sys.exit(f"run_proof: --miter needs a proof with a black box and one miter file")
    top = proof["top"]
    patch = proof["patch"] and os.path.join(CASES if proof["patch"].startswith("mutant") else HERE, proof["patch"])
    patch = os.path.abspath(args.patch) if args.patch else patch
    work = os.path.join(os.path.abspath(args.build), f"{args.proof}_{args.task}")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # second copy of the RTL with the patch applied, or the RTL itself for a plain property
    shutil.copytree(os.path.join(REPO, "rtl"), os.path.join(work, "patched", "rtl"))
    if patch:
        with open(patch) as source:
            applied = subprocess.run(["patch", "-s", "-p1", "-d", os.path.join(work, "patched")],
                                     stdin=source, capture_output=True, text=True)
        if applied.returncode != 0:
            sys.exit(f"run_proof: {patch} does not apply: {applied.stdout}{applied.stderr}")
    if proof.get("parts"):
        sys.exit(run_spine(args, proof, work))

    # A property of one copy is checked on the patched RTL, which is the RTL itself unless a
    # bad input is given. A proof marked "both" puts a bad input into both copies, so that
    # only the values it takes in decide the result.
    patched = os.path.join(work, "patched", "rtl")
    single = proof.get("single", False)
    blackbox = proof.get("blackbox")
    both = proof.get("both", False) and args.patch
    gold = read_model(work, "gold", patched if single or both else os.path.join(REPO, "rtl"), top, blackbox)
    if blackbox:
        miter = [args.miter] if args.miter else [os.path.join(HERE, name) for name in miter_sources(proof["sby"])]
        errors = check_table_pins(os.path.join(work, "gold_raw.json"), top, blackbox[0], miter)
        if errors:
            sys.exit("run_proof: the miter does not meet the black box's pins:\n  " + "\n  ".join(errors))
    gate = gold if single else read_model(work, "gate", patched, top, blackbox)
    if blackbox:
        check_loops(work, "gate", patched, top)

    # registers compared between the copies
    for name in proof["exclude"]:
        if name not in gold:
            sys.exit(f"run_proof: excluded register {name} is not in {top}")
    natural = lambda name: [int(x) if x.isdigit() else x for x in re.split(r"(\d+)", name)]
    late = [name for name in sorted(gold, key=natural)
            if any(re.fullmatch(pattern, name) for pattern in proof.get("late", []))]
    state = [name for name in sorted(gold) if name in gate and gate[name] == gold[name]
             and name not in proof["exclude"] and name not in late]
    dropped = sorted(set(gold) ^ set(gate)) + [n for n in gold if n in gate and gate[n] != gold[n]]
    if dropped:
        sys.exit(f"run_proof: the copies differ in their registers: {' '.join(dropped)}")
    with open(os.path.join(work, "state.txt"), "w") as out:
        out.write("".join(f"{name}\n" for name in state))
    with open(os.path.join(work, "late.txt"), "w") as out:
        out.write("".join(f"{name}\n" for name in late))

    probes = []
    for probe in (PROBES.get(top, []) + proof.get("probes", [])
                  + (PROVE_PROBES.get(top, []) if args.task == "prove" else [])):
        probes += ["--probe", probe]
    scope = top.replace("kedge_part_", "").replace("kedge_", "")
    # A net in "shared" is computed once, in the first copy, and fed to the second copy as
    # well. Its logic must be the same in both copies, and the miter asserts that the
    # inputs of that logic are equal.
    shared = proof.get("shared", [])
    for side in ("gold",) if single else ("gold", "gate"):
        extra = [option for name in shared for option in ("--probe" if side == "gold" else "--cut", name)]
        extra += [option for name in shared for option in ("--cone", name)]
        extra += [option for name in proof.get("cut", []) for option in ("--cut", name)]
        extra += ["--cut-instance", blackbox[0]] if blackbox else []
        run([sys.executable, os.path.join(HERE, "formal_model.py"), f"{side}_raw.json", f"{side}.json",
             "--top", top, "--name", f"{side}_{scope}", "--state", "state.txt", "--late", "late.txt"]
            + probes + extra, os.path.join(work, f"{side}_model.log"), cwd=work)
    for name in shared:
        flat = re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
        cones = [open(os.path.join(work, f"{side}_{scope}_{flat}.cone")).read() for side in ("gold", "gate")]
        if cones[0] != cones[1]:
            sys.exit(f"run_proof: the logic of shared net {name} differs between the copies")

    with open(os.path.join(work, "proof.vh"), "w") as out:
        out.write(f"`define STATE_W {sum(gold[name] for name in state)}\n")
        out.write(f"`define POWER_UP_W {sum(gold.values())}\n")
        out.write(f"`define LATE_W {max(1, sum(gold[name] for name in late))}\n")
        if args.task == "prove":
            out.write("`define INDUCTION\n")
        for name, value in proof["defines"].items():
            out.write(f"`define {name} {value}\n")

    shutil.copy(os.path.join(HERE, proof["sby"]), work)
    for name in re.findall(r"^(\S+\.(?:sv|vh))$", open(os.path.join(HERE, proof["sby"])).read(), re.M):
        if name != "proof.vh" and not (proof.get("outputs") and name == "outputs_rules.vh"):
            shutil.copy(os.path.join(HERE, name), work)
    if proof.get("outputs"):
        assert_outputs(os.path.join(HERE, proof["outputs"]), os.path.join(work, "outputs_rules.vh"))
    if args.miter:
        shutil.copy(args.miter, os.path.join(work, miter_sources(proof["sby"])[0]))

    start = time.time()
    if args.task == "prove" and "checks" in proof:
        verdict, detail, log = run_checks(work, proof, args.timeout, args.checks)
    else:
        verdict, detail, log = run_sby(work, proof["sby"], args.task, args.timeout)
    seconds = time.time() - start
    print(f"{args.proof} {args.task}: {verdict} in {seconds:.0f} s{detail} ({log})")
    # a patch given on the command line is a bad input, which must fail
    wanted = "FAIL" if args.patch or proof["expect"] == "fail" else "PASS"
    sys.exit(0 if verdict == wanted else 1)


def check_part_pins(raw, top, parts, miter):
    # The miter connects the partitions' pins by hand, in one macro used once for each
    # partition. A pin that the macro misses would leave a partition output without its
    # assumptions, or a partition input unchecked.
    module = json.load(open(raw))["modules"][top]
    text = "\n".join(open(name).read() for name in miter)
    macro = re.search(r"^`define PART_PINS\(p\)((?:.*\\\n)*.*)$", text, re.M)
    if macro is None:
        return ["the miter has no macro PART_PINS(p)"]
    named = set(re.findall(r"\.u_part``p``_(\w+)\s*\(", macro.group(1)))
    errors = []
    for instance in parts:
        cell = module["cells"].get(instance)
        if cell is None:
            errors.append(f"no instance {instance} in {top}")
            continue
        if not re.search(rf"`PART_PINS\({instance[len('u_part'):]}\)", text):
            errors.append(f"the miter does not connect {instance}")
        errors += [f"{instance}.{pin} is not connected in the miter" for pin in sorted(set(cell["connections"]) - named)]
    return errors


def assert_rules(source, target):
    # The rules that the partition proofs assume are asserted word for word.
    text = open(source).read()
    rules = re.sub(r"\bassume \(", "assert (", text)
    left = [line for line in rules.split("\n") if "assume" in line.split("//")[0]]
    if rules == text or left:
        sys.exit(f"run_proof: {source} has no assumption to assert, or one in another form: {left}")
    with open(target, "w") as out:
        out.write(rules)


def assert_outputs(source, target):
    # The spine proof assumes rules of each partition's outputs at the end of its module
    # spine_check, after the include of the partition's rules. That text, from there to the
    # end of the module, is asserted word for word, without the module's own outputs.
    text = open(source).read()
    start = text.find("module spine_check")
    include = '`include "spine_rules.vh"\n'
    start = text.find(include, start) if start >= 0 else -1
    end = text.find("endmodule", start) if start >= 0 else -1
    if end < 0:
        sys.exit(f"run_proof: {source} has no module spine_check with the partition's rules in it")
    lines = [line for line in text[start + len(include):end].split("\n") if not line.lstrip().startswith("assign ")]
    body = re.sub(r"\n{3,}", "\n\n", "\n".join(lines))
    rules = re.sub(r"\bassume \(", "assert (", body)
    left = [line for line in rules.split("\n") if "assume" in line.split("//")[0]]
    if rules == body or left:
        sys.exit(f"run_proof: spine_check in {source} has no assumption to assert, or one in another form: {left}")
    with open(target, "w") as out:
        out.write(rules)


def run_spine(args, proof, work):
    # The spine with every partition cut out as a black box, so that each partition's outputs
    # are inputs of the model, and with the registers of the second clock cut out.
    top = proof["top"]
    module, instances = proof["parts"]
    rtl = os.path.join(work, "patched", "rtl")
    sources = " ".join(os.path.join(rtl, name) for name in SOURCES[top])
    script = (f"read_verilog -lib {os.path.join(HERE, 'cells.v')}; "
              f"read_slang --top {top} --blackboxed-module {module} -I{rtl} {sources}; "
              f"proc; flatten; opt_clean; write_json gold_raw.json")
    run(["yosys", "-q", "-p", script], os.path.join(work, "gold_yosys.log"), cwd=work)

    miter = [args.miter] if args.miter else [os.path.join(HERE, name) for name in miter_sources(proof["sby"])]
    errors = check_part_pins(os.path.join(work, "gold_raw.json"), top, instances, miter)
    if errors:
        sys.exit("run_proof: the miter does not meet the partitions' pins:\n  " + "\n  ".join(errors))

    # Only the invariants of the induction read the probes, and a bad patch may leave one
    # of them without loads.
    options = ["--cut-clock", proof["clock"]] + [option for name in instances for option in ("--cut-instance", name)]
    for probe in proof.get("probes", []) if args.task == "prove" else []:
        options += ["--probe", probe]
    run([sys.executable, os.path.join(HERE, "formal_model.py"), "gold_raw.json", "gold.json", "--top", top,
         "--name", "gold_" + top.replace("kedge_", "")] + options, os.path.join(work, "gold_model.log"), cwd=work)

    with open(os.path.join(work, "proof.vh"), "w") as out:
        if args.task == "prove":
            out.write("`define INDUCTION\n")
        for name, value in proof["defines"].items():
            out.write(f"`define {name} {value}\n")
    assert_rules(os.path.join(HERE, proof["rules"]), os.path.join(work, "spine_rules.vh"))
    shutil.copy(os.path.join(HERE, proof["sby"]), work)
    for name in miter_sources(proof["sby"]):
        shutil.copy(os.path.join(HERE, name), work)
    if args.miter:
        shutil.copy(args.miter, os.path.join(work, miter_sources(proof["sby"])[0]))

    start = time.time()
    verdict, detail, log = run_sby(work, proof["sby"], args.task, args.timeout)

    # every rule that failed in the last step, with its partition
    failed = re.findall(r"summary: +failed assertion \S*?g_part\[(\d+)\]\S* \S+ at (\S+?\.(?:sv|vh)):(\d+)",
                        open(log).read()) if verdict == "FAIL" else []
    rules = []
    for part, source, line in failed:
        text = open(os.path.join(work, source)).read().split("\n")[int(line) - 1].strip()
        rules.append(f"{source}:{line} {text} at {instances[int(part)]}")
    if rules:
        detail = ", " + "; ".join(dict.fromkeys(rules))
    print(f"{args.proof} {args.task}: {verdict} in {time.time() - start:.0f} s{detail} ({log})")
    wanted = "FAIL" if args.patch or proof["expect"] == "fail" else "PASS"
    return 0 if verdict == wanted else 1


# yosys commands of SymbiYosys that turn the design into an AIGER model, without the early
# assumptions, because every check here is assumed one cycle late on purpose
AIGER_SCRIPT = ["read_json gold.json", "read_verilog -sv -formal {top}.sv", "prep -top {top}", "flatten",
                "opt_clean", "hierarchy -smtcheck", "rename -witness", "scc -select", "simplemap", "select -clear",
                "memory_nordff", "async2sync", "opt_clean", "formalff -setundef -clk2ff -ff2anyinit -hierarchy",
                "chformal -live -fair -cover -remove", "opt_clean", "check", "setundef -undriven -anyseq",
                "opt -fast", "rename -witness", "opt_clean", "delete */t:$print", "hierarchy -simcheck",
                "formalff -assume", "flatten", "setundef -undriven -anyseq", "setattr -unset keep", "delete -output",
                "opt -full", "techmap", "opt -fast", "memory_map -formal", "formalff -clk2ff -ff2anyinit",
                "simplemap", "dffunmap", "aigmap", "opt_clean",
                "write_aiger -I -B -zinit -map {top}.aim -ywmap {top}.ywa {top}.aig"]


def run_checks(work, proof, timeout, pattern):
    # The sby task base checks every assertion from the reset. The induction step is then
    # proven for each assertion on its own by ABC, with all assertions and assumptions of
    # the cycle before, and the constraints of both cycles, taken as given.
    start = time.time()
    verdict, detail, log = run_sby(work, proof["sby"], "base", timeout)
    print(f"desc_written base: {verdict} in {time.time() - start:.0f} s{detail} ({log})", flush=True)
    if verdict != "PASS":
        return verdict, detail, log

    top = proof["checks"]
    log = os.path.join(work, "aiger.log")
    script = "; ".join(command.format(top=top) for command in AIGER_SCRIPT)
    try:
        run(["yosys", "-q", "-p", script], log, cwd=work, timeout=max(1, timeout - (time.time() - start)))
    except subprocess.TimeoutExpired:
        return "TIMEOUT", "", log
    names = [path[-1] for path in json.load(open(os.path.join(work, f"{top}.ywa")))["asserts"]]
    chosen = [index for index, name in enumerate(names) if pattern in name]
    if not chosen:
        return "ERROR", ", no assertions in the model", log

    # two ABC runs, on alternate assertions
    runs = []
    for half in range(2):
        outputs = chosen[half::2]
        commands = "".join(f"read_aiger {top}.aig; fold; strash; cone -O {index}; ind -F 2; " for index in outputs)
        abc_log = os.path.join(work, f"abc_{half}.log")
        with open(abc_log, "w") as out:
            runs.append((outputs, abc_log, subprocess.Popen(["yosys-abc", "-c", commands], cwd=work, stdout=out,
                                                            stderr=subprocess.STDOUT, start_new_session=True)))
    verdict = "PASS"
    detail = ""
    for outputs, abc_log, solver in runs:
        try:
            solver.wait(timeout=max(1, timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            os.killpg(solver.pid, signal.SIGTERM)
            solver.wait()
            verdict, log = "TIMEOUT", abc_log
            continue
        results = re.findall(r"^Networks are (\w+)", open(abc_log).read(), re.M)
        if solver.returncode != 0 or len(results) != len(outputs):
            if verdict == "PASS":
                verdict, detail, log = "ERROR", f", {len(results)} of {len(outputs)} results", abc_log
            continue
        for index, result in zip(outputs, results):
            if result != "equivalent" and verdict == "PASS":
                verdict, detail, log = "FAIL", f", induction of {names[index]} {result.lower()}", abc_log
    print(f"desc_written induction of {len(chosen)} assertions: {verdict} in {time.time() - start:.0f} s{detail}",
          flush=True)
    return verdict, detail, log if verdict != "PASS" else work


def run_sby(work, sby, task, timeout):
    # SymbiYosys's induction leaves out every state in which $initstate holds, and the base
    # case of depth N checks steps 0 to N-1. With assertions gated by !$initstate, step N
    # falls between the two, so every proof also runs a bounded check one step deeper.
    if task != "prove":
        return run_sby_task(work, sby, task, timeout)
    start = time.time()
    verdict, detail, log = run_sby_task(work, sby, "prove", timeout)
    if verdict != "PASS":
        return verdict, detail, log
    text = open(os.path.join(work, sby)).read()
    depth = re.search(r"^prove: depth (\d+)$", text, re.M)
    if depth is None or not re.search(r"^prove: mode prove$", text, re.M):
        sys.exit(f"run_proof: {sby} has no prove task of the form 'prove: mode prove' and 'prove: depth N'")
    steps = int(depth.group(1)) + 1
    text = re.sub(r"^prove: mode prove$", "prove: mode bmc", text, flags=re.M)
    text = re.sub(r"^prove: depth \d+$", f"prove: depth {steps}", text, flags=re.M)
    step = sby.replace(".sby", "_step.sby")
    with open(os.path.join(work, step), "w") as out:
        out.write(text)
    verdict, detail, step_log = run_sby_task(work, step, "prove", timeout - (time.time() - start))
    if verdict != "PASS":
        return verdict, f", bounded check of {steps} steps{detail}", step_log
    return "PASS", f", and the bounded check of {steps} steps", log


def run_sby_task(work, sby, task, timeout):
    name = sby[:-len(".sby")]
    log = os.path.join(work, ("sby.log" if task in ("bmc", "prove") else f"sby_{task}.log") if "_step" not in name
                       else f"sby_{name}.log")
    if timeout <= 0:
        return "TIMEOUT", "", log
    # sby runs in a session of its own, so that a time-out ends its solvers too
    with open(log, "w") as out:
        solver = subprocess.Popen(["sby", "-f", sby, task], cwd=work, stdout=out,
                                  stderr=subprocess.STDOUT, start_new_session=True)
        try:
            solver.wait(timeout=timeout)
            timed_out = False
        except subprocess.TimeoutExpired:
            os.killpg(solver.pid, signal.SIGTERM)
            solver.wait()
            timed_out = True
    if timed_out:
        verdict = "TIMEOUT"
    else:
        done = re.findall(r"DONE \((\w+), rc=", open(log).read())
        verdict = done[-1] if done else "ERROR"

    # The first assertion that failed, with its source line. A line of an include has its
    # macros replaced by what the includer defined, so that the line shows assert or assume.
    detail = ""
    failed = re.findall(r"failed assertion .*? at (\S+?\.(?:sv|vh)):(\d+)", open(log).read())
    if failed and verdict == "FAIL":
        source, line = failed[0]
        text = open(os.path.join(work, source)).read().split("\n")[int(line) - 1].strip()
        defines = {}
        for name in os.listdir(work):
            if name.endswith((".sv", ".vh")):
                defines.update(re.findall(r"^`define (\w+) (.+)$", open(os.path.join(work, name)).read(), re.M))
        text = re.sub(r"`(\w+)", lambda macro: defines.get(macro.group(1), macro.group(0)), text)
        detail = f", {source}:{line} {text}"
    return verdict, detail, log


if __name__ == "__main__":
    main()
