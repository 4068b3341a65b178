#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
import time

PLATFORM = "build/platform/ihp-sg13g2-longlife"
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_MODELS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
PERIOD_NS = 8.695
MIN_ANNOTATED = 0.95
LANES = 4
SCOPES = {"read_lane": "activity_dump.bench.dut.u_lane0", "reschen_raw": "activity_dump.bench.dut"}
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]
COMPONENTS = ["internal", "switching", "leakage", "total"]

# The kit's clock gate is a statetable, which read_liberty leaves out, so it
# gets the bench's own model of the cell.
CLOCK_GATE = """
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

DUMP = """
module activity_dump;
  reschen_raw_tb bench ();
  string path;
  initial begin
    void'($value$plusargs("saif=%s", path));
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end
endmodule
"""


class EstimateError(Exception):
    pass


def fail(text):
    raise EstimateError(text)


def run(command, log, **options):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-15:]
        fail(f"{os.path.basename(command[0])} failed, see {log}\n" + "\n".join(tail))


def need(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} does not exist")


def write(path, text):
    with open(path, "w") as stream:
        stream.write(text)


def write_netlist(db, out):
    script = os.path.join(out, "write_netlist.tcl")
    write(script, f"read_db {db}\nwrite_verilog {out}/netlist.v\n")
    run(["openroad", "-no_init", "-threads", "1", "-exit", script], os.path.join(out, "write_netlist.log"))
    return os.path.join(out, "netlist.v")


def cell_models(out):
    liberty = f"{PLATFORM}/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    need(liberty, "Liberty")
    models = os.path.join(out, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {liberty}; write_verilog -noattr {models}"],
        os.path.join(out, "cells.log"))
    with open(models, "a") as stream:
        stream.write(CLOCK_GATE)
    return models


def modules(path):
    with open(path) as stream:
        return set(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))


def masters(path):
    with open(path) as stream:
        return set(re.findall(r"^\s+(\w+)\s+\\?\S+\s*\(", stream.read(), re.M)) - {"module", "input", "output", "wire", "inout"}


def simulate(arguments, netlist, models, out):
    folder = os.path.join(out, "simulation")
    os.makedirs(folder, exist_ok=True)
    sram = [f"{SRAM_MODELS}/{SRAM}.v", f"{SRAM_MODELS}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for path in sram + [arguments.bench]:
        need(path, "simulation source")

    if arguments.level == "read_lane":
        rtl = sorted(os.path.join(arguments.rtl, name) for name in os.listdir(arguments.rtl)
                     if name.endswith(".sv") and name not in ("reschen_pkg.sv", "read_lane.sv"))
        design = [os.path.join(arguments.rtl, "reschen_pkg.sv")] + rtl + [netlist]
        defined = set().union(*(modules(path) for path in rtl))
    else:
        need(arguments.lane_netlist, "lane netlist")
        design = [netlist, arguments.lane_netlist]
        defined = set()
    known = modules(models) | defined | {SRAM, "read_lane"}
    unknown = set().union(*(masters(path) for path in design if path.endswith(".v"))) - known
    if unknown:
        fail(f"no model for the cells {', '.join(sorted(unknown))}")

    # Only the level's own nets and its cells' pins are traced, so the
    # simulation runs several times faster than with the whole bench traced.
    # Verilator counts a dot in a cell's name as a level of the scope.
    with open(netlist) as stream:
        names = re.findall(r"^\s+\w+\s+\\(\S+)\s*\(", stream.read(), re.M)
    levels = 2 + max((name.count(".") for name in names), default=0)
    scope = SCOPES[arguments.level]
    write(os.path.join(folder, "activity_dump.sv"), DUMP)
    write(os.path.join(folder, "trace.vlt"),
          f'`verilator_config\ntracing_off -scope "activity_dump*"\ntracing_on -scope "{scope}" -levels {levels}\n')

    # Verilator 5.046 stops with an internal error in V3Localize on the
    # bench's clock fork when tracing is on, unless -fno-gate is given.
    command = ["verilator", "--binary", "--timing", "-O1", "-fno-gate", "-j", str(arguments.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "+define+FUNCTIONAL",
               "--trace-saif", "--trace-underscore", "--top-module", "activity_dump",
               "-Mdir", os.path.join(folder, "obj"), os.path.join(folder, "trace.vlt")] \
        + design + [models] + sram + [arguments.bench, os.path.join(folder, "activity_dump.sv")]
    start = time.time()
    run(command, os.path.join(folder, "build.log"))
    build_s = time.time() - start

    runs = os.path.join(os.path.dirname(arguments.bench), "runs.txt")
    need(runs, "run list")
    with open(runs) as stream:
        workload = [line.split() for line in stream if line.split()[:1] == ["+test=workload"]]
    if len(workload) != 1:
        fail(f"{runs} has {len(workload)} workload runs, not one")
    saif = os.path.join(folder, "activity.saif")
    log = os.path.join(folder, "workload.log")
    start = time.time()
    run([os.path.join(folder, "obj", "Vactivity_dump")] + workload[0] + [f"+period_ns={PERIOD_NS}", f"+saif={saif}"], log)
    run_s = time.time() - start
    with open(log) as stream:
        lines = [line.rstrip("\n") for line in stream if not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS":
        fail(f"the workload run on the netlist did not pass, see {log}")
    return saif, {"build_s": round(build_s, 1), "run_s": round(run_s, 1)}


def read_saif(path, scope):
    tokens = re.compile(r"\(|\)|[^\s()]+")
    scale = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}
    with open(path) as stream:
        words = tokens.findall(re.sub(r"//[^\n]*", "", stream.read()))
    scope = scope.split(".")
    stack = []
    opened = []
    records = {}
    duration = None
    timescale = 1e-9
    index = 0
    while index < len(words):
        word = words[index]
        if word == ")":
            if opened.pop() == "INSTANCE":
                stack.pop()
            index += 1
            continue
        if word != "(":
            fail(f"{path}: unexpected {word!r}")
        key = words[index + 1]
        if key == "INSTANCE":
            stack.append(words[index + 2].replace("\\", ""))
            opened.append(key)
            index += 3
        elif key in ("SAIFILE", "NET"):
            opened.append(key)
            index += 2
        elif key in ("DURATION", "TIMESCALE", "SAIFVERSION", "DIRECTION", "PROGRAM_NAME", "DIVIDER", "DESIGN",
                     "DATE", "VENDOR", "VERSION"):
            end = words.index(")", index)
            if key == "DURATION":
                duration = float(words[index + 2])
            elif key == "TIMESCALE":
                match = re.fullmatch(r"(\d+)(fs|ps|ns|us)", "".join(words[index + 2:end]))
                if not match:
                    fail(f"{path}: unread TIMESCALE")
                timescale = int(match.group(1)) * scale[match.group(2)]
            index = end + 1
        else:
            end = words.index(")", words.index(")", index) + 1)
            values = {}
            cursor = index + 2
            while words[cursor] == "(":
                values[words[cursor + 1]] = float(words[cursor + 2])
                cursor += 4
            if words[cursor] != ")" or "TC" not in values or "T1" not in values:
                fail(f"{path}: unread net {key}")
            depth = len(stack) - len(scope)
            if stack[:len(scope)] == scope and depth in (0, 1):
                records["/".join(stack[len(scope):] + [key.replace("\\", "")])] = values
            index = cursor + 1
    if not duration or not records:
        fail(f"{path}: no duration or no nets under {'.'.join(scope)}")
    seconds = duration * timescale
    return {name: (values["TC"] / seconds, values["T1"] / duration) for name, values in records.items()}, seconds


def power(arguments, activity, out):
    environment = dict(os.environ,
                       ESTIMATE_OUT=out, ESTIMATE_PLATFORM=PLATFORM, ESTIMATE_DB=arguments.db,
                       ESTIMATE_SDC=arguments.sdc, ESTIMATE_ACTIVITY=activity,
                       ESTIMATE_LANE_LIBS=" ".join(arguments.lane_libs), ESTIMATE_MIN_ANNOTATED=str(MIN_ANNOTATED))
    log = os.path.join(out, "power.log")
    try:
        run(["openroad", "-no_init", "-threads", str(arguments.threads), "-exit",
             os.path.join(os.path.dirname(os.path.abspath(__file__)), "estimate.tcl")], log, env=environment)
    except EstimateError:
        with open(log) as stream:
            own = re.findall(r"estimate: (.*)", stream.read())
        if own:
            fail(own[0])
        raise


def figure(value, where):
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        fail(f"unread figure {where}: {value!r}")
    return float(value)


def load(path):
    need(path, "report")
    try:
        with open(path) as stream:
            return json.load(stream)
    except json.JSONDecodeError as error:
        fail(f"{path} can't be read: {error}")


def groups(path):
    report = load(path)
    table = {}
    for group in GROUPS + ["Total"]:
        for component in COMPONENTS:
            value = report.get(group, {}).get(component)
            table[f"{group.lower()}_{component}_mw"] = 1e3 * figure(value, f"{group} {component} in {path}")
    return table


def annotation(path):
    need(path, "annotation record")
    counts = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split(None, 1)
            if fields[:1] == ["missing"]:
                continue
            try:
                counts[fields[0]] = int(fields[1])
            except (IndexError, ValueError):
                fail(f"{path}: unread line {line.strip()!r}")
    for key in ("pins", "annotated", "sinks", "tree"):
        if key not in counts:
            fail(f"{path} has no {key}")
    return counts


def summarize(arguments, out, extra):
    result = {"level": arguments.level, "db": arguments.db, "sdc": arguments.sdc, "corner": "typ_1p20V_25C",
              "period_ns": PERIOD_NS}
    result.update(extra)
    counts = annotation(os.path.join(out, "annotation.txt"))
    result.update(pins=counts["pins"], annotated=counts["annotated"], clock_sinks=counts["sinks"],
                  clock_tree=bool(counts["tree"]))
    table = groups(os.path.join(out, "groups.json"))
    result["level_mw"] = table
    own = dict(table)

    if arguments.level == "reschen_raw":
        lanes = load(os.path.join(out, "lanes.json"))
        if not isinstance(lanes, list) or len(lanes) != LANES:
            fail(f"{out}/lanes.json does not hold {LANES} lanes")
        for component in COMPONENTS:
            taken = sum(1e3 * figure(lane.get(component), f"{component} of {lane.get('name')}") for lane in lanes)
            own[f"macro_{component}_mw"] -= taken
            own[f"total_{component}_mw"] -= taken
        lane = load(arguments.lane_estimate)
        lane_mw = figure(lane.get("own_mw", {}).get("total_total_mw"), f"lane total in {arguments.lane_estimate}")
        result["lane_estimate"] = arguments.lane_estimate
        result["lane_mw"] = lane_mw
        result["whole_mw"] = own["total_total_mw"] + LANES * lane_mw
    result["own_mw"] = own

    # Before the tree, the clock port drives every sink and no cell is
    # charged with that net, so the tree is counted by its sinks at the
    # clock power per sink of a built tree of the same level.
    if not result["clock_tree"] and arguments.tree_reference:
        reference = load(arguments.tree_reference)
        if not reference.get("clock_tree"):
            fail(f"{arguments.tree_reference} is not an estimate of a built clock tree")
        reference_mw = figure(reference.get("own_mw", {}).get("clock_total_mw"),
                              f"clock power in {arguments.tree_reference}")
        reference_sinks = figure(reference.get("clock_sinks"), f"clock sinks in {arguments.tree_reference}")
        per_sink = reference_mw / reference_sinks
        result["tree_reference"] = arguments.tree_reference
        result["tree_uw_per_sink"] = 1e3 * per_sink
        result["tree_clock_mw"] = per_sink * result["clock_sinks"]
        result["with_tree_mw"] = own["total_total_mw"] - own["clock_total_mw"] + result["tree_clock_mw"]
        if "whole_mw" in result:
            result["whole_with_tree_mw"] = result["with_tree_mw"] + LANES * result["lane_mw"]

    if arguments.signoff:
        result["signoff"] = compare(arguments, result)
    return result


# The sign-off's figures of the same level, the top's own part being its
# figures less four lanes at the lane report's power.
def compare(arguments, result):
    signoff = load(arguments.signoff).get("figures", {})
    keys = {"clock": "clock_power_mw", "sequential": "sequential_power_mw", "combinational": "combinational_power_mw",
            "macro": "macro_power_mw", "total": "power_mw"}
    table = {}
    for group, key in keys.items():
        table[group] = figure(signoff.get(key), f"{key} in {arguments.signoff}")
    if arguments.level == "reschen_raw":
        if not arguments.signoff_lane:
            fail("the top's comparison needs --signoff-lane, the lane's sign-off report")
        lane = figure(load(arguments.signoff_lane).get("figures", {}).get("power_mw"), f"power_mw in {arguments.signoff_lane}")
        table["whole"] = table["total"]
        table["macro"] -= LANES * lane
        table["total"] -= LANES * lane
    own = result["own_mw"]
    estimate = {group: own[f"{group}_total_mw"] for group in ("clock", "sequential", "combinational", "macro", "total")}
    if "with_tree_mw" in result:
        estimate["clock"] = result["tree_clock_mw"]
        estimate["total"] = result["with_tree_mw"]
    if "whole" in table:
        estimate["whole"] = result.get("whole_with_tree_mw", result["whole_mw"])
    rows = {}
    for group, reference in table.items():
        rows[group] = {"estimate_mw": estimate[group], "signoff_mw": reference,
                       "error_pct": 100.0 * (estimate[group] - reference) / reference if reference else None}
    return {"report": arguments.signoff, "rows": rows}


def report(result):
    own = result["own_mw"]
    part = "own part" if result["level"] == "reschen_raw" else "level"
    lines = [f"estimate of {result['level']} on {result['db']}, typ_1p20V_25C, clk {PERIOD_NS} ns",
             f"activity on {result['annotated']} of {result['pins']} pins, workload {result['workload_ns']:.1f} ns",
             f"clock tree: {'built' if result['clock_tree'] else 'none, the clock is ideal and its tree is not counted'}"
             f", {result['clock_sinks']} sinks",
             f"{'group':16s}{'internal':>10s}{'switching':>11s}{'leakage':>10s}{'total':>10s}  mW, {part}"]
    for group in GROUPS[:4] + ["Total"]:
        key = group.lower()
        lines.append(f"{group:16s}" + "".join(f"{own[f'{key}_{component}_mw']:{width}.4f}"
                                              for component, width in zip(COMPONENTS, (10, 11, 10, 10))))
    if "tree_clock_mw" in result:
        lines.append(f"clock with a tree of {result['tree_uw_per_sink']:.3f} uW a sink ({result['tree_reference']}): "
                     f"{result['tree_clock_mw']:.4f} mW, total {result['with_tree_mw']:.4f} mW")
    if "whole_mw" in result:
        tree = f", {result['whole_with_tree_mw']:.4f} mW with the tree" if "whole_with_tree_mw" in result else ""
        lines.append(f"with four lanes at {result['lane_mw']:.4f} mW ({result['lane_estimate']}): "
                     f"{result['whole_mw']:.4f} mW{tree}")
    if "signoff" in result:
        lines.append(f"against {result['signoff']['report']}:")
        for group, row in result["signoff"]["rows"].items():
            error = "" if row["error_pct"] is None else f"{row['error_pct']:+8.1f} %"
            lines.append(f"  {group:14s}{row['estimate_mw']:10.4f}{row['signoff_mw']:10.4f} mW {error}")
    if "build_s" in result:
        lines.append(f"simulation: build {result['build_s']:.0f} s, workload run {result['run_s']:.0f} s")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(SCOPES))
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc")
    parser.add_argument("--rtl", default="build/eco1/src/rtl")
    parser.add_argument("--bench", default="build/eco1/src/tb/reschen_raw_tb.sv")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--lane-estimate")
    parser.add_argument("--lane-libs", nargs=2, metavar=("PLACED", "ROUTED"),
                        default=["build/flow/read_lane/read_lane_typ.lib", "build/flow/read_lane/read_lane_routed_typ.lib"])
    parser.add_argument("--tree-reference", help="the estimate of a built tree of the level, to count a missing tree")
    parser.add_argument("--signoff", help="a sign-off report.json of the level to compare with")
    parser.add_argument("--signoff-lane", help="the lane's report.json whose power the top's report counts")
    parser.add_argument("--activity", help="a pin activity file of an earlier run, in place of the simulation")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    arguments.sdc = arguments.sdc or f"constraints/{arguments.level}.func.sdc"
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    for name in ("estimate.json", "estimate.txt", "annotation.txt", "groups.json", "lanes.json", "instances.tsv"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))

    try:
        checkout = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
        if not os.path.samefile(os.getcwd(), checkout):
            fail(f"run from the checkout, {checkout}, whose bench reads tests/cases from there")
        need(arguments.db, "database")
        need(arguments.sdc, "constraints")
        if arguments.level == "reschen_raw":
            for path in arguments.lane_libs:
                need(path, "lane view")
            if not arguments.lane_estimate:
                fail("the top needs --lane-estimate, the lane's estimate.json")
            need(arguments.lane_estimate, "lane estimate")
        if arguments.tree_reference:
            need(arguments.tree_reference, "tree reference")

        extra = {}
        if arguments.activity:
            need(arguments.activity, "activity")
            activity = arguments.activity
            with open(activity) as stream:
                header = stream.readline().lstrip("#").split()
            try:
                extra.update((key, float(value)) for key, value in zip(header[::2], header[1::2]))
            except ValueError:
                fail(f"{activity} begins with an unread header")
            figure(extra.get("workload_ns"), f"workload length in {activity}")
        else:
            netlist = write_netlist(arguments.db, out)
            models = cell_models(out)
            saif, times = simulate(arguments, netlist, models, out)
            extra.update(times)
            try:
                pins, seconds = read_saif(saif, SCOPES[arguments.level])
            except (IndexError, ValueError):
                fail(f"{saif} can't be read")
            extra["workload_ns"] = seconds * 1e9
            activity = os.path.join(out, "activity.tsv")
            with open(activity, "w") as stream:
                stream.write(f"#workload_ns {seconds * 1e9:.1f} build_s {times['build_s']} run_s {times['run_s']}\n")
                for name, (density, duty) in sorted(pins.items()):
                    stream.write(f"{name}\t{density:.6g}\t{duty:.6g}\n")
        extra["activity"] = activity

        power(arguments, activity, out)
        result = summarize(arguments, out, extra)
    except EstimateError as error:
        print(f"estimate FAIL: {error}", file=sys.stderr)
        return 1

    with open(os.path.join(out, "estimate.json"), "w") as stream:
        json.dump(result, stream, indent=1)
    text = report(result)
    write(os.path.join(out, "estimate.txt"), text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
