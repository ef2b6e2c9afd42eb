#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import textwrap

FRAME_LIMIT = 14800
LATENCY_LIMIT = 12
REQUIRED_SYMBOLS = (1, 16, 17, 32, 64)
STARTS = ("seed1", "seed2", "seed3", "ones")
WORKLOAD_RUN = "test=workload"

# T(N) terms (specification, Sizes and margins, Frame time)
FFT_DRAIN = 80
TRAINING_END = {1: (1940, 1956), 0: (1860, 1876)}
AFTER_PASS_ONE = 14 + 872 + 10

FRAME_FIELDS = ("frame_symbols", "frame_skip_signal", "frame_idle_cycles", "frame_cycles")
RUN_FIELDS = ("results_checked", "result_latency")
FIGURE_LINE = re.compile(r"FIGURE (\w+) (-?[0-9]+(?:\.[0-9]+)?)$")
FRAME_LINE = re.compile(r"frame (\w+): ")


class ReportError(Exception):
    pass


def frame_time(symbols, skip_signal):
    training = TRAINING_END[skip_signal]
    input_end = 160 + 80 * skip_signal + 80 * symbols + FFT_DRAIN
    return tuple(max(input_end, t) + 128 * symbols + AFTER_PASS_ONE for t in training)


def run_names(design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    return [",".join(arg.lstrip("+") for arg in entry.split()) for entry in design["bench"]["plusargs"]]


# LOGS

def read_log(path, by_frame=True):
    if not os.path.isfile(path):
        raise ReportError("no log %s" % path)
    frames = []
    figures = {}
    fields = []
    label = None
    passed = False
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("BENCH FAIL"):
                raise ReportError("%s: %s" % (path, line))
            if line == "BENCH PASS":
                passed = True
            match = FRAME_LINE.match(line)
            if match:
                label = match.group(1)
            if not line.startswith("FIGURE"):
                continue

            match = FIGURE_LINE.match(line)
            if not match:
                raise ReportError("%s: unparsed line '%s'" % (path, line))
            name, value = match.group(1), float(match.group(2))
            if by_frame and name in FRAME_FIELDS:
                if FRAME_FIELDS.index(name) != len(fields):
                    raise ReportError("%s: FIGURE %s where FIGURE %s was due" % (path, name, FRAME_FIELDS[len(fields)]))
                fields.append(int(value))
                if len(fields) == len(FRAME_FIELDS):
                    if fields[1] not in TRAINING_END:
                        raise ReportError("%s: FIGURE frame_skip_signal %d" % (path, fields[1]))
                    frames.append(dict(case=label or "?", symbols=fields[0], skip_signal=fields[1],
                                       idle=fields[2], cycles=fields[3]))
                    fields = []
                    label = None
            else:
                if name in figures:
                    raise ReportError("%s: FIGURE %s printed twice" % (path, name))
                figures[name] = value

    if not passed:
        raise ReportError("%s: no BENCH PASS" % path)
    if not by_frame:
        return dict(path=path, frames=frames, figures=figures)
    if fields:
        raise ReportError("%s: frame figures end after %s" % (path, FRAME_FIELDS[len(fields) - 1]))
    if not frames:
        raise ReportError("%s: no frame figures" % path)
    for name in RUN_FIELDS:
        if name not in figures:
            raise ReportError("%s: no FIGURE %s" % (path, name))
    return dict(path=path, frames=frames, figures=figures)


def read_runs(signoff, names):
    if WORKLOAD_RUN not in names:
        raise ReportError("the bench has no run %s" % WORKLOAD_RUN)
    runs = {}
    for name in names:
        rtl = read_log(os.path.join(signoff, "bench", "run.%s.log" % name))
        final = [read_log(os.path.join(signoff, "gatesim", "final", "run.%s.%s.log" % (name, start)))
                 for start in STARTS]
        for log in final:
            if [(f["case"], f["symbols"]) for f in log["frames"]] != [(f["case"], f["symbols"]) for f in rtl["frames"]]:
                raise ReportError("%s: frames differ from the RTL run's" % log["path"])
        runs[name] = dict(rtl=rtl, final=final)
    workload = runs[WORKLOAD_RUN]["rtl"]["frames"]
    if len(workload) != 1 or workload[0]["symbols"] != 64:
        raise ReportError("run %s does not hold one frame of 64 symbols" % WORKLOAD_RUN)
    return runs


# POWER

def read_power(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise ReportError("no sign-off report %s" % path)
    with open(path) as handle:
        report = json.load(handle)
    check = report["checks"].get("power")
    if not check:
        raise ReportError("%s: no power check" % path)
    items = {item["name"]: item for item in check["items"]}
    for name in ("annotated", "total"):
        if name not in items or items[name]["status"] != "pass":
            raise ReportError("%s: power item %s did not pass" % (path, name))
    match = re.match(r"([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)$", items["total"]["text"])
    if not match:
        raise ReportError("%s: unparsed power item '%s'" % (path, items["total"]["text"]))
    if match.group(2) != WORKLOAD_RUN:
        raise ReportError("%s: power comes from run %s, not %s" % (path, match.group(2), WORKLOAD_RUN))
    window = None
    for note in check["notes"]:
        found = re.match(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns", note)
        if found:
            window = (float(found.group(1)), float(found.group(2)))
    if window is None:
        raise ReportError("%s: power notes give no activity window" % path)

    # The window must be the workload frame that the activity run itself printed.
    activity = read_log(os.path.join(folder, "activity", "run.log"), by_frame=False)
    start = activity["figures"].get("frame_start_ns")
    end = activity["figures"].get("frame_end_ns")
    if start is None or end is None:
        raise ReportError("%s: no FIGURE frame_start_ns or frame_end_ns" % activity["path"])
    if abs(start - window[0]) > 1.0 or abs(end - window[1]) > 1.0:
        raise ReportError("activity window %.1f to %.1f ns is not the frame %.1f to %.1f ns" % (window + (start, end)))

    figures = report["figures"]
    for name in ("power_mw", "workload_ns", "workload_energy_nj"):
        if name not in figures:
            raise ReportError("%s: no figure %s" % (path, name))
    return dict(path=path, power_mw=figures["power_mw"], workload_ns=figures["workload_ns"],
                energy_nj=figures["workload_energy_nj"], mode=match.group(3), corner=match.group(4),
                start_ns=start, end_ns=end)


# JUDGEMENT

def spread(values):
    low, high = min(values), max(values)
    return "{:,}".format(low) if low == high else "{:,} to {:,}".format(low, high)


def judge(runs):
    rows = []
    misses = []
    seen = {"RTL": set(), "final netlist": set()}
    for name, run in runs.items():
        for index, frame in enumerate(run["rtl"]["frames"]):
            finals = [log["frames"][index] for log in run["final"]]
            low, high = frame_time(frame["symbols"], frame["skip_signal"])
            verdict = "pass"
            for source, each in [("RTL", frame)] + [("final netlist", f) for f in finals]:
                if each["cycles"] < low or each["cycles"] > high + each["idle"]:
                    verdict = "miss"
                    misses.append("run %s frame %s on the %s: %d cycles, T(%d) is %d to %d%s" % (
                        name, frame["case"], source, each["cycles"], frame["symbols"], low, high,
                        " plus %d idle" % each["idle"] if each["idle"] else ""))
                if name == WORKLOAD_RUN and each["cycles"] > FRAME_LIMIT:
                    verdict = "miss"
                    misses.append("workload frame on the %s: %d cycles, over %d" % (source, each["cycles"], FRAME_LIMIT))
                if each["idle"] == 0:
                    seen[source].add(each["symbols"])
            rows.append(dict(run=name, case=frame["case"], symbols=frame["symbols"],
                             signal="yes" if frame["skip_signal"] else "no",
                             idle=spread([frame["idle"]] + [f["idle"] for f in finals]),
                             formula=spread([low, high]),
                             rtl="{:,}".format(frame["cycles"]), final=spread([f["cycles"] for f in finals]),
                             verdict=verdict))
    for source, symbols in seen.items():
        lacking = [n for n in REQUIRED_SYMBOLS if n not in symbols]
        if lacking:
            misses.append("no frame of %s symbols at one sample a cycle on the %s" % (
                ", ".join(map(str, lacking)), source))

    latency = {"RTL": [], "final netlist": []}
    results = {"RTL": 0, "final netlist": 0}
    for run in runs.values():
        for source, logs in (("RTL", [run["rtl"]]), ("final netlist", run["final"])):
            for log in logs:
                latency[source].append(int(log["figures"]["result_latency"]))
                results[source] += int(log["figures"]["results_checked"])
    values = set(latency["RTL"] + latency["final netlist"])
    if len(values) != 1:
        misses.append("result latency differs between runs: %s cycles" % ", ".join(map(str, sorted(values))))
    if max(values) > LATENCY_LIMIT:
        misses.append("result latency %d cycles, over %d" % (max(values), LATENCY_LIMIT))
    return rows, misses, latency, results


# RECORD

def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines += ["     - " + str(cell) for cell in row[1:]]
    return lines


def paragraph(text):
    return textwrap.wrap(text, 92) + [""]


def record(options, runs, rows, misses, latency, results, power):
    workload = [r for r in rows if r["run"] == WORKLOAD_RUN][0]
    logs = len(runs) * (1 + len(STARTS))
    commit = " (commit %s)" % options.commit if options.commit else ""
    title = "Latency and throughput, run %s" % options.run
    lines = [".. generated by checks/perf_report.py from %s and %s; do not edit" % (options.signoff, options.power),
             "", title, "=" * len(title), ""]
    lines += paragraph(
        "The figures are the FIGURE lines of the bench runs of sign-off run %s%s: the %d runs on the "
        "RTL (bench) and the same runs on the final netlist from the starts %s (gatesim), %d logs in "
        "all. A run is named by its plusargs." % (options.run, commit, len(runs), ", ".join(STARTS), logs))

    lines += ["Throughput", "----------", ""]
    lines += paragraph(
        "The workload frame (run ``{}``, {} symbols) takes {} cycles on the RTL and {} on the final "
        "netlist, against the specification's limit of {:,} cycles.".format(
            WORKLOAD_RUN, workload["symbols"], workload["rtl"], workload["final"], FRAME_LIMIT))
    lines += paragraph(
        "Every frame is held to the specification's frame time T(N), in which the training divide "
        "ends 1,940 to 1,956 cycles after the first sample (1,860 to 1,876 without SIGNAL). A frame whose "
        "samples came with idle cycles may take those cycles longer.")
    lines += table(["run", "frame", "N", "SIGNAL", "idle input cycles", "T(N)", "RTL", "final netlist", "result"],
                   [[r["run"], r["case"], r["symbols"], r["signal"], r["idle"], r["formula"], r["rtl"], r["final"],
                     r["verdict"]] for r in rows])
    lines.append("")

    lines += ["Latency", "-------", ""]
    lines += paragraph(
        "The bench compares the latency of each result after its ``res_read`` with the first "
        "result's and fails a run on any difference, so each run prints one value.")
    lines += table(["netlist", "runs", "results checked", "result latency, cycles"],
                   [[source, len(latency[source]), "{:,}".format(results[source]),
                     ", ".join(map(str, sorted(set(latency[source]))))] for source in ("RTL", "final netlist")])
    lines.append("")
    lines += paragraph(
        "Over all {:,} results of the {} runs the latency is {} cycles, against the specification's "
        "limit of {}.".format(results["RTL"] + results["final netlist"], logs,
                              ", ".join(map(str, sorted(set(latency["RTL"] + latency["final netlist"])))),
                              LATENCY_LIMIT))

    lines += ["Power", "-----", ""]
    lines += paragraph(
        "The power check of sign-off run %s ran the final netlist with its extracted parasitics, "
        "mode %s, corner %s, on the activity of bench run ``%s`` simulated on the final netlist. "
        "The activity window is that run's own FIGURE frame_start_ns and frame_end_ns, from the "
        "first sample of the workload frame to its last result."
        % (options.power_run, power["mode"], power["corner"], WORKLOAD_RUN))
    lines += table(["figure", "value"], [
        ["power", "%.2f mW" % power["power_mw"]],
        ["activity window", "{:,.1f} to {:,.1f} ns ({:,.1f} ns)".format(power["start_ns"], power["end_ns"],
                                                                     power["workload_ns"])],
        ["energy of the frame", "{:,.0f} nJ".format(power["energy_nj"])],
    ])
    lines.append("")

    lines += ["Result", "------", ""]
    if misses:
        lines += ["The report misses its targets:", ""] + ["* " + m for m in misses]
    else:
        lines.append("Every frame is within its frame time and the latency is one value within its limit.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff/geneva_evm")
    parser.add_argument("--power")
    parser.add_argument("--run", required=True)
    parser.add_argument("--power-run")
    parser.add_argument("--commit", default="")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    options.power = options.power or options.signoff
    options.power_run = options.power_run or options.run

    if os.path.exists(options.out):
        os.remove(options.out)
    try:
        runs = read_runs(options.signoff, run_names(options.design))
        power = read_power(options.power)
    except (ReportError, OSError, KeyError, ValueError) as error:
        print("PERF-REPORT FAIL: %s" % error)
        return 1

    rows, misses, latency, results = judge(runs)
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write(record(options, runs, rows, misses, latency, results, power))
    print("Frames %d in %d runs, results %d, latency %s cycles, power %.2f mW" % (
        len(rows), len(runs), sum(results.values()),
        ", ".join(map(str, sorted(set(latency["RTL"] + latency["final netlist"])))), power["power_mw"]))
    for miss in misses:
        print("PERF-REPORT FAIL: %s" % miss)
    if misses:
        return 1
    print("PERF-REPORT PASS: record in %s" % options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
