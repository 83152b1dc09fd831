import argparse
import collections
import concurrent.futures
import itertools
import json
import os
import pathlib
import shutil
import subprocess
import sys
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import hae_model as model  # noqa: E402
import make_cases  # noqa: E402

HOPS = 1200
ALIGNMENTS = tuple(range(-8, 7))
LANE_CHOICES = (2, 4, 8)
BENCH_ALIGNMENTS = (-8, -3, 0, 1, 2, 4, 6)
LONGEST_REPEAT = 2600
MIXED_RUNS = 4
TAG = 0x0D0D
SEED = 130
PARALLEL_RUNS = 4

# The bench run edges plays the case folder edges alone. Its random dma_ready only acts on the readout after the
# run end.
BENCH_RUN = "edges"

# A case of 1,200 hops has 2.5 to 4 million stream lines (two lanes lose every other hop just below their
# shortest repeat), beyond the bench's stream memory and watchdog, so the sweep builds a copy of the bench with
# both raised. Nothing else of the bench changes.
BENCH_LIMITS = (
    ("localparam int          STREAM_DEPTH = 1 << 18;", "localparam int          STREAM_DEPTH = 1 << 23;"),
    ("limit_ns = 150_000.0;", "limit_ns = 10_000_000.0;"),
)


# TIMING MODEL
# The model's schedule with every hop after the first added at given alignments. Only i0 moves the timing.

def alignment_at(i0):
    peak, fraction = (1, -77) if i0 == -8 else (model.REFERENCE_LAG + i0, 77)
    if model.position(peak, fraction)[0] != i0:
        raise ValueError(f"no peak for i0 = {i0}")
    return model.Alignment(True, peak, fraction, 0, i0)


class AlignedRun(model.Run):
    def __init__(self, stream, schedule, alignments):
        templates = model.Templates()
        templates.start()
        super().__init__(stream, HOPS - 1, 0, schedule, templates, timing_only=True)
        self.alignments = alignments

    def correlate(self, entry, hop):
        _, take = super().correlate(entry, hop)
        alignment = alignment_at(next(self.alignments))
        entry["alignment"] = alignment
        return alignment, take


def timing_run(lanes, repeat, alignments, triggers=HOPS):
    if isinstance(alignments, int):
        alignments = itertools.repeat(alignments)
    stream = model.repeat_stream(repeat, triggers)
    engine = AlignedRun(stream, model.Schedule(lanes), iter(alignments))
    for cycle in np.flatnonzero(stream.trigger):
        engine.trigger(int(cycle))
    return engine.result()


def lossless(result):
    counters = result.counters
    lost = sum(counters[name] for name in ("IGNORED", "TAG_MISSES", "OVERRUNS", "REJECTED", "CANCELLED"))
    return result.added == HOPS and lost == 0


def shortest_repeat(lanes, i0):
    # A repeat below 2,048 cycles always loses a hop, since a trigger during a capture is an overrun.
    low = model.SEGMENT_SAMPLES - 1
    high = LONGEST_REPEAT
    if not lossless(timing_run(lanes, high, i0)):
        raise ValueError(f"LANES = {lanes}, i0 = {i0}: hops are lost at {high} cycles")
    while high - low > 1:
        middle = (low + high) // 2
        if lossless(timing_run(lanes, middle, i0)):
            high = middle
        else:
            low = middle
    return high


def added_hops(result):
    return [entry for entry in result.triggers if entry["outcome"] == "added"]


def first_loss(result):
    for index, entry in enumerate(result.triggers):
        if entry["outcome"] != "added":
            added = sum(1 for other in result.triggers[:index] if other["outcome"] == "added"
                        and other["accumulation"][1] < entry["cycle"])
            return index, added
    return None


def steady_figures(result):
    # Cycle counts of the last hop but one, and the drift of the trigger to accumulation start over the
    # second half of the run.
    hops = added_hops(result)
    entry, following, later = hops[-3], hops[-2], hops[-1]
    start, end = entry["accumulation"]
    last_read = entry["segment_free"] - model.SEGMENT_FREE_LATENCY
    backlog = [hop["accumulation"][0] - hop["cycle"] for hop in hops[1:]]
    return dict(
        take=entry["take"] - entry["cycle"],
        start=start - entry["cycle"],
        last_read=last_read - start,
        write_back=end - start,
        gap=following["accumulation"][0] - end,
        margin=later["cycle"] - entry["segment_free"],
        drift=backlog[-1] - backlog[len(backlog) // 2],
    )


def model_sweep(lanes_choices):
    table = {}
    for lanes in lanes_choices:
        table[lanes] = {i0: shortest_repeat(lanes, i0) for i0 in ALIGNMENTS}
    return table


def print_model(table):
    print(f"Shortest repeat (cycles) that adds all {HOPS:,} hops with no overrun, rejection or cancellation, every "
          "hop after the first at one i0 (model)")
    print("LANES  " + " ".join(f"{i0:5d}" for i0 in ALIGNMENTS) + "  worst  binding i0")
    for lanes, row in table.items():
        worst = max(row.values())
        binding = ", ".join(str(i0) for i0, repeat in row.items() if repeat == worst)
        print(f"{lanes:5d}  " + " ".join(f"{row[i0]:5d}" for i0 in ALIGNMENTS) + f"  {worst:5d}  {binding}")
    print()
    for lanes, row in table.items():
        print(f"LANES = {lanes}, steady state at each i0's shortest repeat R, and the first loss at R - 1 (model)")
        print("   i0     R  trigger to take  to start  start to last read  to last write-back  gap to next start"
              "  segment margin  drift   first loss at R - 1")
        for i0 in ALIGNMENTS:
            repeat = row[i0]
            figures = steady_figures(timing_run(lanes, repeat, i0))
            loss = first_loss(timing_run(lanes, repeat - 1, i0))
            loss_text = f"trigger {loss[0] + 1:,}, {loss[1]:,} hops added" if loss else "none"
            print(f"{i0:5d}  {repeat:4d}  {figures['take']:15d}  {figures['start']:8d}  {figures['last_read']:18d}"
                  f"  {figures['write_back']:18d}  {figures['gap']:17d}  {figures['margin']:14d}  {figures['drift']:5d}"
                  f"   {loss_text}")
        print()


def print_mixed(table):
    random = np.random.default_rng(SEED)
    for lanes, row in table.items():
        worst = max(row.values())
        results = []
        for _ in range(MIXED_RUNS):
            alignments = random.integers(ALIGNMENTS[0], ALIGNMENTS[-1] + 1, HOPS).tolist()
            results.append(lossless(timing_run(lanes, worst, alignments)))
        print(f"LANES = {lanes}: {sum(results)} of {MIXED_RUNS} runs of random i0 lossless at {worst} cycles (model)")
    print()


# BENCH CASES

def case_triggers(lanes, repeat, i0):
    # Enough triggers that the run adds its 1,200 hops and ends with the last one, so no hop is cancelled.
    triggers = HOPS
    while True:
        result = timing_run(lanes, repeat, i0, triggers)
        if result.added == HOPS:
            return triggers, result
        triggers += HOPS - result.added


def build_case(folder, lanes, repeat, i0):
    # Writes the case into folder/edges.
    triggers, timing = case_triggers(lanes, repeat, i0)
    last = make_cases.FIRST_TRIGGER + (triggers - 1) * repeat
    case = make_cases.Case(BENCH_RUN, make_cases.stream_end(last), HOPS - 1, TAG, seed=SEED + 1000 * lanes + i0)
    delay = 0.7 if i0 == -8 else model.REFERENCE_LAG + i0 + 0.3
    for n in range(triggers):
        frequency = float(case.random.uniform(-3e-6, 3e-6))
        case.add(make_cases.FIRST_TRIGGER + n * repeat, 8.0 if n == 0 else delay, frequency=frequency)
    stream = case.stream()
    result = model.run(stream, case.hops_register, case.tag_register, model.Schedule(lanes))
    outcomes = [entry["outcome"] for entry in result.triggers]
    if outcomes != [entry["outcome"] for entry in timing.triggers]:
        raise ValueError(f"{folder.name}: the hop outcomes differ from the timing model's")
    for entry in added_hops(result)[1:]:
        if entry["alignment"].i0 != i0:
            raise ValueError(f"{folder.name}: the hop at {entry['cycle']} is aligned at i0 = {entry['alignment'].i0}")
    values = [result.added] + [result.counters[name] for name in model.COUNTERS]
    values += [result.align_snapshot, result.span]
    config = [case.hops_register, case.tag_register, len(stream)] + values
    make_cases.write_case(folder, case, stream, result, config)
    return result


# BENCH

def build_bench(work, lanes, log):
    bench = work / "tb" / "hae_tb.sv"
    bench.parent.mkdir(parents=True, exist_ok=True)
    text = (ROOT / "tb" / "hae_tb.sv").read_text()
    for old, new in BENCH_LIMITS:
        if text.count(old) != 1:
            raise ValueError(f"tb/hae_tb.sv: '{old}' is not found once")
        text = text.replace(old, new)
    bench.write_text(text)
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [str(ROOT / name) for name in design["files"]]
    models = [str(ROOT / "tb" / name) for name in ("hae_macro_check.sv", "ICGx1_ASAP7_75t_L.sv",
                                                   "fakeram_256x64.sv", "fakeram7_256x32.sv")]
    probe = str(ROOT / "tests" / "lanes" / "repeat_probe.sv")
    objects = work / f"obj{lanes}"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-TIMESCALEMOD", f"+define+HAE_LANES={lanes}", "--top-module", "hae_tb",
               "-Mdir", str(objects), "-o", "hae_tb"] + models + rtl + [probe, str(bench)]
    with open(log, "w") as output:
        if subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode != 0:
            raise RuntimeError(f"LANES = {lanes}: the bench could not be built, see {log}")
    return objects / "hae_tb"


def read_events(log):
    events = collections.defaultdict(list)
    for line in log.read_text().splitlines():
        if line.startswith("EVENT "):
            fields = line.split()
            events[fields[2]].append(int(fields[1]))
    return events


def compare_events(events, result):
    # The probe prints a register's cycle plus a constant. The trigger's port register is set in the trigger's
    # stream cycle and the claim register a cycle later, which fixes the constant.
    offset = events["hop"][0] - (make_cases.FIRST_TRIGGER + 1)
    hops = added_hops(result)
    aligned = [hop for hop in hops if "take" in hop]
    pairs = (
        ("hop", [hop["cycle"] + 1 for hop in hops]),
        ("correlation", [hop["correlation_start"] for hop in aligned]),
        ("take", [hop["take"] for hop in aligned]),
        ("accumulation", [hop["accumulation"][0] for hop in hops]),
        ("last_read", [hop["segment_free"] - model.SEGMENT_FREE_LATENCY + 1 for hop in hops]),
        ("accumulation_done", [hop["accumulation"][1] for hop in hops]),
        ("overrun", [entry["cycle"] + 1 for entry in result.triggers if entry["outcome"] == "overrun"]),
    )
    differences = []
    for name, expected in pairs:
        measured = [cycle - offset for cycle in events[name]]
        if measured != expected:
            differences.append(name)
    return offset, differences


def bench_figures(events, offset):
    # Cycle counts measured on the RTL at the last hop but one. The trigger is the claim less one.
    hop = [cycle - offset - 1 for cycle in events["hop"]]
    start = [cycle - offset for cycle in events["accumulation"]]
    last_read = [cycle - offset for cycle in events["last_read"]]
    done = [cycle - offset for cycle in events["accumulation_done"]]
    first_sample = [cycle - offset for cycle in events["first_sample"]]
    n = len(start) - 2
    figures = dict(start=start[n] - hop[n], first_sample=first_sample[n] - start[n],
                   last_read=last_read[n] - start[n], write_back=done[n] - start[n], gap=start[n + 1] - done[n])
    overruns = [cycle - offset - 1 for cycle in events["overrun"]]
    if overruns:
        lost = overruns[0]
        figures["loss"] = (sum(1 for cycle in hop if cycle < lost) + 1, sum(1 for cycle in done if cycle < lost))
    return figures


def bench_job(work, binary, lanes, repeat, i0, keep):
    began = time.time()
    name = f"lanes{lanes}_i0{i0:+d}_repeat{repeat}"
    folder = work / "cases" / name
    shutil.rmtree(folder, ignore_errors=True)
    result = build_case(folder, lanes, repeat, i0)
    log = work / "logs" / f"{name}.log"
    with open(log, "w") as output:
        subprocess.run([str(binary), f"+test={BENCH_RUN}", "+period_ns=1", f"+cases={folder}"],
                       stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    if not keep:
        (folder / BENCH_RUN / "stream.hex").unlink()
    text = [line for line in log.read_text().splitlines() if not line.startswith(("- ", "EVENT "))]
    passed = bool(text) and text[-1] == "BENCH PASS" and not any("%Error" in line or "BENCH FAIL" in line
                                                                   for line in text)
    summary = next((line for line in text if line.startswith("CASE ")), "no CASE line")
    events = read_events(log)
    offset, differences = compare_events(events, result) if events["hop"] else (0, ["no events"])
    figures = bench_figures(events, offset) if events["hop"] else {}
    return dict(lanes=lanes, repeat=repeat, i0=i0, passed=passed, summary=summary, differences=differences,
                figures=figures, overruns=result.counters["OVERRUNS"], seconds=time.time() - began, log=log)


def bench_sweep(work, table, lanes_choices, keep, reuse):
    (work / "logs").mkdir(parents=True, exist_ok=True)
    binaries = {}
    for lanes in lanes_choices:
        began = time.time()
        binary = work / f"obj{lanes}" / "hae_tb"
        if not (reuse and binary.exists()):
            binary = build_bench(work, lanes, work / "logs" / f"build{lanes}.log")
        binaries[lanes] = binary
        print(f"LANES = {lanes}: bench built in {time.time() - began:.0f} s")
    jobs = [(lanes, table[lanes][i0] - step, i0) for lanes in lanes_choices for i0 in BENCH_ALIGNMENTS
            for step in (0, 1)]
    reports = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=PARALLEL_RUNS) as pool:
        futures = [pool.submit(bench_job, work, binaries[lanes], lanes, repeat, i0, keep) for lanes, repeat, i0 in jobs]
        for future in futures:
            reports.append(future.result())
    print()
    print(f"Bench runs of {HOPS:,} hops (RTL): the bench compares record and counters with the model, and the probe's "
          "events are compared hop by hop")
    print("LANES   i0  repeat  bench  events      trigger to start  start to first sample  to last_read_done"
          "  to last write-back  gap  first loss")
    failed = 0
    for report in reports:
        figures = report["figures"]
        events = "match" if not report["differences"] else "differ: " + " ".join(report["differences"])
        loss = figures.get("loss")
        loss_text = f"trigger {loss[0]:,}, {loss[1]:,} hops added" if loss else "none"
        verdict = "pass" if report["passed"] else "FAIL"
        print(f"{report['lanes']:5d}  {report['i0']:3d}  {report['repeat']:6d}  {verdict:5s}  {events:10s}"
              f"  {figures.get('start', 0):16d}  {figures.get('first_sample', 0):21d}"
              f"  {figures.get('last_read', 0):16d}  {figures.get('write_back', 0):18d}"
              f"  {figures.get('gap', 0):3d}  {loss_text}  ({report['seconds']:.0f} s)")
        if not report["passed"] or report["differences"]:
            failed += 1
            print(f"       {report['summary']}  (log {report['log']})")
        elif (report["overruns"] == 0) != (report["repeat"] == table[report["lanes"]][report["i0"]]):
            failed += 1
            print("       the loss is not where the model's sweep puts it")
    print(f"bench: {len(reports) - failed} passed, {failed} failed")
    return failed


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Shortest trigger repeat that loses no hop at each alignment i0, from "
                                     "the model, and with --bench checked on the RTL bench at a sample of i0.")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "repeat_sweep")
    parser.add_argument("--lanes", type=int, nargs="+", default=list(LANE_CHOICES))
    parser.add_argument("--bench", action="store_true", help="also run the RTL bench on a sample of i0")
    parser.add_argument("--reuse-builds", action="store_true", help="keep bench builds already in the work folder")
    parser.add_argument("--keep-streams", action="store_true", help="keep each case's stream.hex (37 MB each)")
    arguments = parser.parse_args()
    os.environ["PATH"] = "/usr/local/bin:" + os.environ["PATH"]
    began = time.time()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    table = model_sweep(arguments.lanes)
    print_model(table)
    print_mixed(table)
    print(f"model: {time.time() - began:.0f} s")
    failed = 0
    if arguments.bench:
        failed = bench_sweep(work, table, arguments.lanes, arguments.keep_streams, arguments.reuse_builds)
    print(f"total: {time.time() - began:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
