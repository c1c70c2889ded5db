#!/usr/bin/env python3
# Random power-ups of the port partition on the RTL of chosen commits, outside CI
import argparse
import collections
import concurrent.futures
import pathlib
import re
import subprocess
import sys

REPO = pathlib.Path(__file__).resolve().parents[3]
HARNESS = pathlib.Path(__file__).resolve().parent / "power_up_tb.sv"
RESULT = re.compile(r"^POWER-UP seed=(\d+) .*$", re.MULTILINE)


def build(revision, scratch, jobs):
    folder = scratch / revision
    rtl = folder / "rtl"
    subprocess.run(["rm", "-rf", str(folder)], check=True)
    folder.mkdir(parents=True)

    # RTL of the commit, whatever the working tree holds
    archive = subprocess.run(["git", "-C", str(REPO), "archive", revision, "rtl"], check=True,
                             capture_output=True).stdout
    subprocess.run(["tar", "-x", "-C", str(folder)], input=archive, check=True)
    commit = subprocess.run(["git", "-C", str(REPO), "rev-parse", "--short", revision], check=True,
                            capture_output=True, text=True).stdout.strip()

    sources = [rtl / "are_pkg.sv"] + sorted((rtl / "lib").glob("*.sv")) + sorted((rtl / "port").glob("*.sv"))
    command = ["verilator", "--binary", "--timing", "--x-initial", "unique", "--timescale", "1ns/100fs",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "--top-module", "power_up_tb",
               "-j", str(jobs), "--Mdir", str(folder / "obj")]
    command += [str(path) for path in sources] + [str(HARNESS)]
    log = folder / "build.log"
    with open(log, "w") as stream:
        done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        sys.exit(f"run_power_up: build of {revision} failed, see {log}")
    return commit, folder / "obj" / "Vpower_up_tb"


def power_up(binary, seed, rate, start):
    # The RTL's own assertions report and go on, so that a power-up that trips one still gives its result.
    command = [str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed}", f"+seed={seed}",
               "+verilator+error+limit+1000"]
    if rate:
        command.append("+rate1")
    if start == "enables_low":
        command.append("+enables_low")
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except subprocess.TimeoutExpired:
        return seed, None, "time-out"
    found = RESULT.search(done.stdout)
    if done.returncode != 0 or not found:
        return seed, None, done.stdout[-400:] + done.stderr[-400:]
    fields = dict(item.split("=", 1) for item in found.group(0).split()[1:])
    return seed, fields, done.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revisions", nargs="+", default=["8a30dc0", "HEAD"])
    parser.add_argument("--rates", nargs="+", type=int, default=[0, 1])
    parser.add_argument("--starts", nargs="+", default=["random", "enables_low"])
    parser.add_argument("--runs", type=int, default=2000)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--scratch", default="/tmp/powerup")
    parser.add_argument("--show", type=int, default=0, help="print the harness output of this seed only")
    options = parser.parse_args()
    scratch = pathlib.Path(options.scratch)

    binaries = {}
    for revision in options.revisions:
        binaries[revision] = build(revision, scratch, options.jobs)

    # One power-up alone, with the harness's own lines
    if options.show:
        failed = False
        for revision, (commit, binary) in binaries.items():
            for rate in options.rates:
                for start in options.starts:
                    seed, fields, text = power_up(binary, options.show, rate, start)
                    print(f"== {revision} ({commit}) lnk_rate {rate} start {start}")
                    print(text.strip())
                    failed |= fields is None or "POWER-UP FAIL" in text
        sys.exit(1 if failed else 0)

    counts = collections.OrderedDict()
    broken = 0
    seeds = range(options.first_seed, options.first_seed + options.runs)
    with open(scratch / "power_ups.txt", "w") as record:
        for revision, (commit, binary) in binaries.items():
            for rate in options.rates:
                for start in options.starts:
                    cell = collections.Counter()
                    longest = 0.0
                    first_failures = []
                    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
                        results = pool.map(lambda seed: power_up(binary, seed, rate, start), seeds)
                        for seed, fields, text in results:
                            if fields is None:
                                broken += 1
                                cell["broken"] += 1
                                print(f"{commit} rate {rate} {start} seed {seed}: no result: {text.strip()}")
                                continue
                            record.write(f"{commit} " + RESULT.search(text).group(0) + "\n")
                            late = int(fields["late"]) > 0
                            off_edge = int(fields["off_edge"]) > 0
                            other_rose = fields["rose"][1 - rate] == "1"
                            cell["runs"] += 1
                            cell["failed"] += late or off_edge
                            cell["late"] += late
                            cell["off_edge"] += off_edge
                            cell["off_edge_late"] += off_edge and int(fields["off_edge_last"]) >= 8
                            cell["off_edge_rise"] += int(fields["off_edge_rises"]) > 0
                            cell["other_rose"] += other_rose
                            cell["overlap"] += float(fields["overlap_ns"]) > 0.0
                            cell["open_at_end"] += fields["enables_end"] != "00"
                            cell["assertion"] += "Assertion failed" in text
                            longest = max(longest, float(fields["longest_overlap_ns"]))
                            if (late or off_edge) and len(first_failures) < 3:
                                first_failures.append(seed)
                    counts[(revision, commit, rate, start)] = (cell, longest, first_failures)

    # Table
    header = ("rtl", "lnk_rate", "start", "runs", "failed", "late", "off edge", "off edge after 8", "off rise",
              "other gate rose", "both enables", "longest ns", "assertions", "first failing seeds")
    keys = ("runs", "failed", "late", "off_edge", "off_edge_late", "off_edge_rise", "other_rose", "overlap")
    rows = []
    for (revision, commit, rate, start), (cell, longest, first_failures) in counts.items():
        rows.append((f"{revision} ({commit})", str(rate), start) + tuple(str(cell[key]) for key in keys)
                    + (f"{longest:.3f}", str(cell["assertion"]), " ".join(str(seed) for seed in first_failures)))
        if cell["open_at_end"]:
            print(f"{commit} lnk_rate {rate} {start}: {cell['open_at_end']} power-ups end with a gate open")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(f"seeds {options.first_seed} to {options.first_seed + options.runs - 1}, every power-up in "
          f"{scratch / 'power_ups.txt'}")

    # Exit status
    # A power-up without a result line fails the run, as does any failing check.
    failures = sum(cell["failed"] for cell, _, _ in counts.values())
    if broken:
        print(f"{broken} power-ups gave no result")
    print(f"{sum(cell['runs'] for cell, _, _ in counts.values()) - failures} passed, {failures + broken} failed")
    sys.exit(1 if failures or broken else 0)


main()
