#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import signal
import subprocess
import sys
import time

DECLARATION = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?u_\w+\s*\(", re.MULTILINE)
RESET = re.compile(r"(^|_)(rst_n|reset_n|resetn)$")
TIED = ("scan_en", "test_mode")
PREFIX = "reference_"

# Outputs whose value counts only in some cycles, with the module that takes them. The rewrite buffer takes
# bank_address only with a read or write of that bank and bank_write_data only with a write, because both go
# to the SRAM macro's own inputs, so it is never cut beside the rewrite output.
QUALIFIED = {
    "rewrite_output": {
        "bank_address": "{{9{bank_read[1] | bank_write[1]}}, {9{bank_read[0] | bank_write[0]}}}",
        "bank_write_data": "{{64{bank_write[1]}}, {64{bank_write[0]}}}",
    },
}
TAKERS = {"rewrite_output": "rewrite_buffer"}


def modules_of(folder):
    found = {}
    for path in sorted(folder.glob("*.sv")):
        for name in DECLARATION.findall(path.read_text()):
            found[name] = path
    return found


# a module whose package changed counts as changed
def changed_modules(design, reference):
    old = modules_of(reference)
    packages = [path.stem for path in design.glob("*_pkg.sv")
                if not (reference / path.name).exists() or (reference / path.name).read_text() != path.read_text()]
    changed = []
    for name, path in modules_of(design).items():
        text = path.read_text()
        if name not in old or old[name].read_text() != text or any(f"import {package}::" in text for package in packages):
            changed.append(name)
    return sorted(changed), old


def children_of(design):
    texts = {module: path.read_text() for module, path in modules_of(design).items()}
    return {module: set(INSTANCE.findall(text)) & set(texts) for module, text in texts.items()}


def subtree(children, module):
    found = set()
    for child in children.get(module, ()):
        found |= {child} | subtree(children, child)
    return found


# Submodules whose instances are cut like the SRAM macros, so that the proof of a parent holds only the
# logic that changed: every unchanged module with an unchanged subtree, and each child already proved
# without a qualified output. The clock gate is kept, because its cell model is what the proof is about, and
# so is every module that makes a reset with what it holds, because a cut reset would be free in the first
# step, where every proof starts in reset.
def cut_below(name, design, changed, proven):
    children = children_of(design)
    kept = {"clock_gate"}
    for module, path in modules_of(design).items():
        if re.search(r"^\s*output\b.*\b\w*(reset|rst)\w*\s*[,)]?\s*$", path.read_text(), re.MULTILINE):
            kept |= {module} | subtree(children, module)
    below = subtree(children, name) - kept
    unchanged = {module for module in below if not ({module} | subtree(children, module)) & set(changed)}
    taken = {TAKERS[module] for module in children.get(name, ()) if module in TAKERS}
    proved = children.get(name, set()) & proven - kept - set(QUALIFIED) - taken
    return sorted(unchanged), sorted(proved)


# A tool that runs out of time, or is running when this script is stopped, is ended with every process
# that it started.
RUNNING = set()


def bounded(command, limit, folder=None):
    process = subprocess.Popen(command, cwd=folder, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                               start_new_session=True)
    RUNNING.add(process)
    try:
        return process.wait(timeout=max(limit, 1))
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        return None
    finally:
        RUNNING.discard(process)


def stop(number, frame):
    for process in list(RUNNING):
        os.killpg(process.pid, signal.SIGTERM)
    os._exit(1)


def yosys(script, log, limit):
    return bounded(["yosys", "-q", "-l", str(log), str(script)], limit) == 0


def ports_of(text):
    ports = {}
    for line in text.splitlines()[1:]:
        match = re.match(r"^(input|output) \[(\d+):(\d+)\] (\S+)$", line.strip())
        if not match:
            raise ValueError(f"unread port line: {line}")
        ports[match.group(4)] = (match.group(1), f"[{match.group(2)}:{match.group(3)}]")
    return ports


def wrapper(name, module, ports, own_ports, qualified):
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {direction} logic {width} {port}" for port, (direction, width) in ports.items()))
    lines.append(");")
    for port, mask in qualified.items():
        lines.append(f"  logic {ports[port][1]} {port}_value;")
        lines.append(f"  assign {port} = {port}_value & {mask};")
    connections = [f"    .{port} ({port}_value)" if port in qualified else f"    .{port} ({port})" for port in ports]
    connections += [f"    .{port} (1'b0)" for port in own_ports if port in TIED]
    lines.append(f"  {module} u (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    # every run of the proof starts in reset
    for port, (direction, width) in ports.items():
        if direction == "input" and RESET.search(port):
            lines.append(f"  always @* if ($initstate) assume (!{port});")

    # clk toggles in every step, so that an induction step cannot be spent in steps without an edge, and
    # hclk stays free
    if "clk" in ports:
        lines.append("  always @($global_clock) if (!$initstate) assume (clk != $past(clk));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Each assertion of equiv_make is named after the signal that it compares, found by its exact bits, so that
# an output and a lemma that share bits stay apart.
def label_asserts(path, outputs, cuts):
    design = json.loads(path.read_text())
    miter = design["modules"]["miter"]
    names = {}
    for net, value in miter["netnames"].items():
        if net.endswith("_gold"):
            names.setdefault(tuple(value["bits"]), []).append(net[:-5])
    drivers = {}
    clocks = set()
    for cell_name, cell in miter["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = cell_name
        clocks.update(cell["connections"].get("CLK", []))

    cells = {}
    kinds = {}
    compared = set()
    for cell_name, cell in miter["cells"].items():
        if cell["type"] != "$assert":
            cells[cell_name] = cell
            continue
        bits = tuple(miter["cells"][drivers[cell["connections"]["A"][0]]]["connections"]["A"])

        # clock gate outputs differ wherever an enable was narrowed, and only their registers matter
        if bits in compared or set(bits) & clocks:
            continue
        compared.add(bits)
        nets = sorted(names.get(bits, []), key=lambda name: (name.startswith("u."), name))
        if set(nets) & outputs:
            kind, net = "output", sorted(set(nets) & outputs)[0]
        elif set(nets) & cuts:
            kind, net = "cut", sorted(set(nets) & cuts)[0]
        elif set(nets) & set(miter["ports"]):
            continue
        else:
            kind, net = "lemma", nets[0] if nets else cell_name
        label = f"{kind}_{net}"
        while label in kinds:
            label += "_"
        kinds[label] = kind
        cells[label] = cell
    missing = outputs - {label.split("_", 1)[1] for label, kind in kinds.items() if kind == "output"}
    if missing:
        raise ValueError(f"no comparison of {', '.join(sorted(missing))}")
    miter["cells"] = cells
    path.write_text(json.dumps(design))
    return kinds


# The proof of a cut module assumed its resets asserted in the first step, scan_en and test_mode at 0 and
# the toggling clk, so the parent must show each of them at the cut.
def add_conditions(path, instances, kinds):
    design = json.loads(path.read_text())
    miter = design["modules"]["miter"]
    template = next(cell for cell in miter["cells"].values() if cell["type"] == "$assert")
    bits = [bit for net in miter["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    fresh = iter(range(max(bits) + 1, max(bits) + 100000))

    def cell(kind, inputs, width=1):
        output = [next(fresh)]
        parameters = {"A_SIGNED": 0, "A_WIDTH": width, "Y_WIDTH": 1}
        connections = dict(inputs, Y=output)
        if "B" in inputs:
            parameters.update(B_SIGNED=0, B_WIDTH=width)
        directions = {port: "input" for port in inputs} | {"Y": "output"}
        miter["cells"][f"condition_cell_{output[0]}"] = {
            "hide_name": 1, "type": kind, "attributes": {},
            "parameters": {key: format(value, "032b") for key, value in parameters.items()},
            "port_directions": directions, "connections": connections}
        return output

    first = [next(fresh)]
    miter["cells"]["condition_initstate"] = {"hide_name": 1, "type": "$initstate", "attributes": {},
                                             "parameters": {}, "port_directions": {"Y": "output"},
                                             "connections": {"Y": first}}
    for port, value in miter["ports"].items():
        instance, _, pin = port.rpartition(".")
        if value["direction"] != "output" or instance not in instances:
            continue
        if RESET.search(pin):
            holds = cell("$not", {"A": cell("$and", {"A": first, "B": value["bits"]})})
        elif pin in TIED:
            holds = cell("$not", {"A": value["bits"]})
        elif pin == "clk":
            holds = cell("$eqx", {"A": value["bits"], "B": miter["ports"]["clk"]["bits"]})
        else:
            continue
        label = f"condition_{port}"
        miter["cells"][label] = dict(template, connections={"A": holds, "EN": ["1"]})
        kinds[label] = "condition"
    path.write_text(json.dumps(design))


def drop_asserts(path, labels):
    design = json.loads(path.read_text())
    miter = design["modules"]["miter"]
    miter["cells"] = {name: cell for name, cell in miter["cells"].items() if name not in labels}
    path.write_text(json.dumps(design))


# matched signals that differ anywhere in a trace from reset
def differing(trace):
    scopes = []
    names = {}
    values = {}
    differ = set()
    for line in trace.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            scopes.append(fields[2])
        elif fields[0] == "$upscope":
            scopes.pop()
        elif fields[0] == "$var":
            names.setdefault(fields[3], []).append(".".join(scopes[1:] + [fields[4]]))
        elif fields[0].startswith("#"):
            compare(values, differ)
        elif fields[0][0] == "b" and len(fields) > 1:
            for name in names.get(fields[1], []):
                values[name] = int(fields[0][1:], 2) if set(fields[0][1:]) <= set("01") else fields[0][1:]
        elif fields[0][0] in "01xz":
            for name in names.get(fields[0][1:], []):
                values[name] = fields[0][0]
    compare(values, differ)
    return differ


def compare(values, differ):
    for name, value in values.items():
        if name.endswith("_gold") and values.get(name[:-5] + "_gate", value) != value:
            differ.add(name[:-5])


# The induction step usually ends long before the base case, so a step that fails only at lemmas is acted
# on at once. One that fails at an output waits for the base case, which may show a difference.
def run_sby(folder, depth, limit, lemmas):
    (folder / "miter.sby").write_text(f"""[options]
mode prove
depth {depth}
multiclock on

[engines]
smtbmc yices

[script]
read_json miter.json
prep -top miter

[files]
miter.json
""")
    process = subprocess.Popen(["sby", "-f", "-d", "proof", "miter.sby"], cwd=folder, stdout=subprocess.DEVNULL,
                               stderr=subprocess.DEVNULL, start_new_session=True)
    RUNNING.add(process)
    logfile = folder / "proof" / "logfile.txt"
    begin = time.time()
    log = ""
    try:
        while process.poll() is None:
            time.sleep(2)
            log = logfile.read_text() if logfile.exists() else ""
            step = set(re.findall(r"induction: .*Assert failed in miter: (\S+)", log))
            if step and step <= lemmas and "induction: finished" in log or time.time() - begin > limit:
                os.killpg(process.pid, signal.SIGTERM)
                process.wait()
                if step <= lemmas and step:
                    return "FAIL", set(), step
                return "TIMEOUT", set(), set()
    finally:
        RUNNING.discard(process)
    log = logfile.read_text() if logfile.exists() else ""
    status = re.findall(r"DONE \((\w+), rc=\d+\)", log)
    base = set(re.findall(r"basecase: .*Assert failed in miter: (\S+)", log))
    step = set(re.findall(r"induction: .*Assert failed in miter: (\S+)", log))
    return (status[-1] if status else "ERROR"), base, step


# A proof with proved children cut is tried first. If a cut's inputs or conditions fail, the module is
# proved again whole in the time left.
def prove(name, arguments, old_modules, changed, proven, out):
    begin = time.time()
    status, note = prove_once(name, arguments, old_modules, changed, proven, out / name, begin)
    if status == "UNDECIDED" and cut_below(name, arguments.design, changed, proven)[1] \
            and not note.startswith(("time limit", "ports differ")):
        status, note = prove_once(name, arguments, old_modules, changed, set(), out / name / "whole", begin)
        note = f"{note}, whole" if status == "PASS" else note
    return status, note


def prove_once(name, arguments, old_modules, changed, proven, folder, begin):
    folder.mkdir(parents=True)
    sram = arguments.sram_model
    reference_files = " ".join(str(path) for path in arguments.reference_files)
    design_files = " ".join(str(path) for path in arguments.design_files)
    model = arguments.cell_model

    if name not in old_modules:
        return "UNDECIDED", "no module of that name in the reference"

    # ports of both sides
    (folder / "ports.ys").write_text(f"""read_verilog -formal {sram}
read_slang -D FUNCTIONAL {reference_files} {model} --top {PREFIX}{name}
hierarchy -top {PREFIX}{name}
tee -q -o {folder}/gold.ports portlist {PREFIX}{name}
design -reset
read_verilog -formal {sram}
read_slang -D FUNCTIONAL {design_files} {model} --top {name}
hierarchy -top {name}
tee -q -o {folder}/gate.ports portlist {name}
""")
    if not yosys(folder / "ports.ys", folder / "ports.log", arguments.limit - (time.time() - begin)):
        return "UNDECIDED", f"Yosys did not read the module in time, see {folder}/ports.log"
    try:
        gold_ports = ports_of((folder / "gold.ports").read_text())
        gate_ports = ports_of((folder / "gate.ports").read_text())
    except ValueError as error:
        return "UNDECIDED", str(error)
    common = {port: value for port, value in gold_ports.items() if port not in TIED}
    differences = sorted(set(port for port in set(gold_ports) ^ set(gate_ports) if port not in TIED)
                         | set(port for port in common if port in gate_ports and gate_ports[port] != common[port]))
    if differences:
        return "UNDECIDED", f"ports differ ({', '.join(differences)}), so it is compared only inside its parent"
    outputs = {port for port, (direction, width) in common.items() if direction == "output"}

    # miter: both sides flattened, the SRAM macros' cuts turned into ports of the same names
    qualified = QUALIFIED.get(name, {})
    (folder / "gold.sv").write_text(wrapper("gold", PREFIX + name, common, gold_ports, qualified))
    (folder / "gate.sv").write_text(wrapper("gate", name, common, gate_ports, qualified))
    unchanged, proved = cut_below(name, arguments.design, changed, proven)
    below = unchanged + proved
    side = """read_verilog -formal {sram}
read_slang -D FUNCTIONAL {files} {model} --top {module} {hierarchy}
read_verilog -formal -sv {folder}/{wrapper}.sv
hierarchy -top {wrapper}
proc
{blackboxes}
flatten
chformal -lower
{proved}
expose -evert t:sram_cut {cuts}
{padding}
check -assert
setundef -zero -init
opt_clean
design -stash {wrapper}
"""
    # A cut child that has scan_en or test_mode on one side only gets the pin on the other side too, at 0.
    padding = {"gold": [], "gate": []}
    parent = modules_of(arguments.design)[name].read_text()
    for module in proved:
        child = {}
        for side_name in padding:
            child[side_name] = ports_of((arguments.out / module / f"{side_name}.ports").read_text())
        for instance in re.findall(rf"^\s*{module}\s+(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(", parent, re.MULTILINE):
            for pin in TIED:
                for side_name, other in ("gold", "gate"), ("gate", "gold"):
                    if pin in child[other] and pin not in child[side_name]:
                        padding[side_name] += [f"add -output u.{instance}.{pin} 1",
                                               f"connect -set u.{instance}.{pin} 1'b0"]
    sides = []
    for prefix, files, wrapper_name in (PREFIX, reference_files, "gold"), ("", design_files, "gate"):
        modules = [f"{prefix}{module}$*" for module in below]
        sides.append(side.format(sram=sram, files=files, model=model, module=prefix + name, folder=folder,
                                 wrapper=wrapper_name, hierarchy="--keep-hierarchy" if below else "",
                                 blackboxes=f"blackbox {' '.join(modules)}" if below else "",
                                 cuts=" ".join(f"t:{module}" for module in modules),
                                 padding="\n".join(padding[wrapper_name]),
                                 proved=f"tee -q -o {folder}/{wrapper_name}.proved select -list "
                                        + " ".join(f"t:{prefix}{module}$*" for module in proved) if proved else ""))
    (folder / "miter.ys").write_text(
        "".join(sides)
        + f"""design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -make_assert gold gate miter
hierarchy -top miter
opt_clean
write_json {folder}/miter.json
""")
    if not yosys(folder / "miter.ys", folder / "miter.log", arguments.limit - (time.time() - begin)):
        return "UNDECIDED", f"the miter was not built in time, see {folder}/miter.log"
    miter_ports = set(json.loads((folder / "miter.json").read_text())["modules"]["miter"]["ports"])
    cuts = {port for port in miter_ports if port not in common}
    try:
        kinds = label_asserts(folder / "miter.json", outputs, cuts)
    except ValueError as error:
        return "UNDECIDED", str(error)
    if proved:
        instances = {line.partition("/")[2] for line in (folder / "gold.proved").read_text().split()}
        add_conditions(folder / "miter.json", instances, kinds)

    # Lemmas that fail from reset or fail the induction step are dropped and the proof is run again. An
    # output that fails from reset is a difference, unless a submodule was cut, whose free outputs may take
    # values that it never gives. A cut's input that fails, or an output that fails the induction step,
    # leaves the module undecided.
    # A shallow induction has the quicker base case, so the depths are tried from the smallest.
    dropped = 0
    depths = list(arguments.depth)
    while True:
        remaining = arguments.limit - (time.time() - begin)
        if remaining <= 0:
            return "UNDECIDED", f"time limit of {arguments.limit} s at depth {depths[0]}, {dropped} lemmas dropped"
        lemmas = {label for label, kind in kinds.items() if kind == "lemma"}
        status, base, step = run_sby(folder, depths[0], remaining, lemmas)
        if status == "PASS":
            return "PASS", f"{sum(kind == 'lemma' for kind in kinds.values())} lemmas, {dropped} dropped, " \
                           f"{len(outputs)} outputs, {len(cuts)} cut ports, depth {depths[0]}" \
                           + (f", {', '.join(below)} cut" if below else "")
        if status == "TIMEOUT":
            return "UNDECIDED", f"time limit of {arguments.limit} s at depth {depths[0]}, {dropped} lemmas dropped"
        failed = base or step
        if not failed:
            return "UNDECIDED", f"sby ended with {status} and no failed assertion, see {folder}/proof"
        hard = sorted(label for label in failed if kinds.get(label) != "lemma")
        if base and hard:
            output_failures = [label for label in hard if kinds.get(label) == "output"]
            if output_failures and len(output_failures) == len(hard):
                ports = ", ".join(label.split("_", 1)[1] for label in output_failures)
                if below:
                    return "UNDECIDED", f"differs at {ports} with {', '.join(below)} cut, which may not be " \
                                        f"reachable, trace in {folder}/proof"
                return "FAIL", f"differs at {ports} after reset, trace in {folder}/proof"
            return "UNDECIDED", f"inputs of a cut differ ({', '.join(hard)}), trace in {folder}/proof"
        if hard and len(depths) > 1:
            (folder / "proof").rename(folder / f"proof.depth{depths.pop(0)}")
            continue
        if hard:
            return "UNDECIDED", f"induction fails at {', '.join(hard)} with depth {depths[0]}"
        if base:
            trace = folder / "proof" / "engine_0" / "trace.vcd"
            if trace.exists():
                failed |= {f"lemma_{net}" for net in differing(trace)} & set(kinds)
        drop_asserts(folder / "miter.json", failed)
        for label in failed:
            kinds.pop(label, None)
        dropped += len(failed)
        (folder / "proof").rename(folder / f"proof.{dropped}")


def main():
    parser = argparse.ArgumentParser(description="formal equivalence of each changed module against the reference's")
    parser.add_argument("design", type=pathlib.Path)
    parser.add_argument("reference", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--cell-model", type=pathlib.Path, required=True)
    parser.add_argument("--limit", type=int, default=900, help="seconds for each module")
    parser.add_argument("--depth", type=int, nargs="+", default=[8, 16],
                        help="steps of the global clock, two for each clk cycle, each tried in turn")
    parser.add_argument("--modules", nargs="*")
    parser.add_argument("--jobs", type=int, default=2, help="modules proved at once")
    arguments = parser.parse_args()
    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)

    arguments.sram_model = pathlib.Path(__file__).parent / "formal_sram.v"
    copy = arguments.out / "reference"
    result = subprocess.run([sys.executable, "-B", str(pathlib.Path(__file__).parent / "reference_copy.py"),
                             str(arguments.reference), str(copy), "--design", str(arguments.design)])
    if result.returncode != 0:
        return 1
    arguments.reference_files = [pathlib.Path(line) for line in (copy / "files").read_text().split()]
    packages = sorted(arguments.design.glob("*_pkg.sv"))
    arguments.design_files = packages + sorted(path for path in arguments.design.glob("*.sv") if path not in packages)

    changed, old_modules = changed_modules(arguments.design, arguments.reference)
    names = arguments.modules or changed
    if not names:
        print("FORMAL FAIL setup: no module differs from the reference")
        return 1
    unchanged = sorted(set(names) - set(changed))
    if unchanged:
        print(f"FORMAL FAIL setup: {', '.join(unchanged)} equal the reference")
        return 1

    # each proof runs its base case and induction step side by side, so two modules take four threads
    summary = open(arguments.out / "summary.txt", "w")

    def report(line):
        print(line, flush=True)
        summary.write(line + "\n")
        summary.flush()

    notes = {}
    results = {}

    def one(name):
        begin = time.time()
        status, note = prove(name, arguments, old_modules, changed, proven, arguments.out)
        notes[name] = note
        report(f"{name:<20} {status:<9} {time.time() - begin:7.1f} s  {note}")
        return status

    # children first, so that a parent can cut those already proved
    children = children_of(arguments.design)

    def level(name):
        below = [module for module in subtree(children, name) if module in names]
        return 1 + max(map(level, below)) if below else 0

    for depth in sorted(set(map(level, names))):
        proven = {module for module, status in results.items() if status == "PASS"}
        batch = [name for name in names if level(name) == depth]
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            results.update(zip(batch, pool.map(one, batch)))
    results = {name: results[name] for name in names}

    # a module whose ports changed is proved with its parent
    for name in names:
        if results[name] != "UNDECIDED" or not notes[name].startswith("ports differ"):
            continue
        parents = sorted(parent for parent, below in children.items()
                         if name in below and results.get(parent) == "PASS")
        if parents:
            results[name] = "PASS"
            report(f"{name:<20} PASS      inside the proof of {', '.join(parents)}")

    passed = sum(status == "PASS" for status in results.values())
    failed = [name for name, status in results.items() if status == "FAIL"]
    undecided = [name for name, status in results.items() if status == "UNDECIDED"]
    report(f"formal of {arguments.design} against {arguments.reference}: {len(results)} changed modules, "
           f"{passed} proved, {len(failed)} failed" + (f" ({', '.join(failed)})" if failed else "")
           + f", {len(undecided)} undecided" + (f" ({', '.join(undecided)})" if undecided else ""))
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
