import argparse
import pathlib
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
VIEWS = {"flat": "flat", "top": "top on the lane's view", "lane": "lane alone"}
LANES = tuple(f"u_lane{index}" for index in range(4))


def read_figures(folder, view, mode, corner):
    path = folder / f"{view}.{mode}.{corner}.figures"
    if not path.exists():
        return None
    figures = {}
    for line in path.read_text().splitlines():
        name, value = line.split(maxsplit=1)
        figures[name] = value
    return figures


def session_message(folder, view, mode, corner):
    log = folder / f"{view}.{mode}.{corner}.log"
    if not log.exists():
        return "the session did not run"
    lines = [line for line in log.read_text().splitlines() if line.startswith(("timing:", "Error"))]
    return lines[-1] if lines else "the session ended without figures"


def number(figures, name):
    value = figures.get(name, "none")
    return None if value in ("none", "-") else float(value)


def cell(value, digits=3):
    return "-" if value is None else f"{value:+.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("--unannotated-max", type=int, required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    options = parser.parse_args()

    results = {}
    failures = []
    for view in VIEWS:
        for mode in MODES:
            for corner in CORNERS:
                figures = read_figures(options.folder, view, mode, corner)
                if figures is None:
                    failures.append(f"no {view} timing in {mode} at {corner}: "
                                    + session_message(options.folder, view, mode, corner))
                results[view, mode, corner] = figures or {}

    lines = ["Flat timing of reschen_raw with its four read_lane instances", ""]
    lines += ["inputs:"] + [f"  {path}" for path in options.inputs] + [""]

    lines += ["slack in ns (setup WNS, setup TNS, hold WNS, hold TNS)", ""]
    lines.append(f"{'mode':6} {'corner':6} {'view':24} {'setup':>8} {'TNS':>9} {'hold':>8} {'TNS':>9}")
    for mode in MODES:
        for corner in CORNERS:
            for view, label in VIEWS.items():
                figures = results[view, mode, corner]
                values = [number(figures, name) for name in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")]
                lines.append(f"{mode:6} {corner:6} {label:24} {cell(values[0]):>8} {cell(values[1], 2):>9} "
                             f"{cell(values[2]):>8} {cell(values[3], 2):>9}")
    lines.append("")

    lines += ["worst slack in ns across each lane boundary, flat against the top on the lane's view",
              "(into the lane: to its input pins; out of it: from its output pins), and the lane alone at its ports", ""]
    lines.append(f"{'mode':6} {'corner':6} {'lane':8} {'way':4} {'setup flat':>10} {'top':>8} {'lane':>8} "
                 f"{'hold flat':>10} {'top':>8} {'lane':>8}")
    for mode in MODES:
        for corner in CORNERS:
            for lane in LANES:
                for way in ("in", "out"):
                    row = [f"{mode:6} {corner:6} {lane:8} {way:4}"]
                    for check in ("setup", "hold"):
                        flat = number(results["flat", mode, corner], f"{check}_{way}_{lane}")
                        top = number(results["top", mode, corner], f"{check}_{way}_{lane}")
                        alone = number(results["lane", mode, corner], f"{check}_{way}_ports")
                        row.append(f"{cell(flat):>10} {cell(top):>8} {cell(alone):>8}")
                    lines.append(" ".join(row))
    lines.append("")

    lines += ["flat sessions: annotation and constraints", ""]
    lines.append(f"{'mode':6} {'corner':6} {'instances':>9} {'unannotated':>11} {'SPEF warnings':>13} {'check_setup items':>17}")
    for mode in MODES:
        for corner in CORNERS:
            figures = results["flat", mode, corner]
            if not figures:
                continue
            lines.append(f"{mode:6} {corner:6} {figures['instances']:>9} {figures['unannotated']:>11} "
                         f"{figures['spef_warnings']:>13} {figures['check_setup_items']:>17}")
            where = f"in {mode} at {corner}"
            for check in ("setup", "hold"):
                slack = number(figures, f"{check}_wns")
                if slack is not None and slack < 0:
                    failures.append(f"{check} WNS {slack:+.3f} ns, TNS {figures[check + '_tns']} ns {where}")
            if int(figures["unannotated"]) > options.unannotated_max:
                failures.append(f"{figures['unannotated']} nets with loads have no parasitics {where}, "
                                f"more than {options.unannotated_max}")
            if int(figures["spef_warnings"]):
                failures.append(f"{figures['spef_warnings']} warnings while reading the SPEF files {where}")
            if figures["check_setup_clean"] != "1":
                failures.append(f"check_setup lists {figures['check_setup_items']} unconstrained or unclocked items {where}")
    lines.append("")

    lines += ["registers that the port budgets count from (at_mean_arrival)", ""]
    for mode in MODES:
        for corner in CORNERS:
            for view, label in VIEWS.items():
                figures = results[view, mode, corner]
                names = [f"{name[len('reference_'):]} {value}" for name, value in figures.items() if name.startswith("reference_")]
                lines.append(f"{mode:6} {corner:6} {label:24} {', '.join(names) or '-'}")
    lines.append("")

    lines += ["worst flat path across each lane boundary", ""]
    for mode in MODES:
        for corner in CORNERS:
            report = options.folder / f"flat.{mode}.{corner}.rpt"
            if report.exists():
                section = report.read_text().split("== worst path across each boundary\n", 1)[-1].split("\n== ", 1)[0]
                lines += [f"{mode:6} {corner:6} {line}" for line in section.splitlines() if line.strip()]
    lines.append("")
    lines.append(f"Paths, unannotated nets and check_setup items are in {options.folder}/VIEW.MODE.CORNER.rpt.")
    lines.append("")

    lines += [f"flat-timing: FAIL {failure}" for failure in failures]
    lines.append("flat-timing: FAIL" if failures else "flat-timing: PASS")
    text = "\n".join(lines) + "\n"
    options.report.write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
