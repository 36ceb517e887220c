#!/usr/bin/env python3
"""Choose buffers of the 78 MHz layout to take out for power, and list them with their saving."""

import argparse
import concurrent.futures
import csv
import os
import subprocess
import sys

TRIAL = "eco/power_removal.tcl"


def trial(args, output, first=0, count=None, listed=None):
    env = dict(os.environ, PLAN_SIGNOFF=args.signoff, PLAN_DB=args.db, PLAN_OUTPUT=output,
               PLAN_FIRST=str(first), PLAN_COUNT=str(count or 1000000))
    if args.activity:
        env["PLAN_ACTIVITY"] = args.activity
    if listed:
        env["PLAN_CANDIDATES"] = listed
    log = output.replace(".tsv", ".log")
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(args.threads), TRIAL],
                                stdout=stream, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        sys.exit("power_removal.py: %s failed, see %s" % (TRIAL, log))
    with open(log) as stream:
        for line in stream:
            if line.startswith("removal:"):
                print(line.rstrip())
    with open(output) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        sys.exit("power_removal.py: %s holds no row" % output)
    return rows


def number(row, key):
    return float(row[key])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off folder of the layout (activity)")
    parser.add_argument("--activity", help="activity file, if not the sign-off folder's")
    parser.add_argument("--db", required=True, help="routed database to start from")
    parser.add_argument("--work", required=True, help="folder for the trial tables and logs")
    parser.add_argument("--output", required=True, help="the list to write")
    parser.add_argument("--source", required=True, help="run named in the list's header")
    parser.add_argument("--windows", type=int, default=3, help="windows of 700 buffers, largest power first")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # each window alone, with every removal apart from its neighbours
    with concurrent.futures.ThreadPoolExecutor(args.windows) as pool:
        tables = pool.map(lambda window: trial(args, os.path.join(args.work, "window%d.tsv" % window),
                                               first=700 * window, count=700), range(args.windows))
    rows = [row for table in tables for row in table]

    # A removal is kept with its loads' slew at most 0.6 ns, 0.33 ns of setup slack more than the
    # layout's worst and 0.12 ns of hold slack, all on the placement estimate, and a saving.
    chosen = [row for row in rows if number(row, "change_w") < 0 and number(row, "load_slew_ns") <= 0.6
              and number(row, "load_slack_max") >= 0.8 and number(row, "load_slack_min") >= 0.12]
    chosen = [row["inst"] for row in sorted(chosen, key=lambda row: number(row, "change_w"))]
    print("power_removal.py: %d removals kept of %d tried" % (len(chosen), len(rows)))

    # all together, until no removal breaks a floor
    for attempt in range(10):
        listed = os.path.join(args.work, "chosen%d.txt" % attempt)
        with open(listed, "w") as stream:
            stream.write("\n".join(chosen) + "\n")
        rows = trial(args, os.path.join(args.work, "together%d.tsv" % attempt), listed=listed)
        blamed = [row["inst"] for row in rows if row["blamed"] == "1"]
        chosen = [row["inst"] for row in rows if row["blamed"] != "1"]
        if not blamed:
            break
    else:
        sys.exit("power_removal.py: removals still break a floor after 10 attempts")
    saving = -sum(number(row, "change_w") for row in rows)

    with open(args.output, "w") as stream:
        stream.write("# Buffers to take out for power at 12.820 ns, from the activity and layout of %s\n" % args.source)
        stream.write("# %d buffers, an estimated %.3f mW less in the standard cells at ss\n"
                     % (len(chosen), saving * 1e3))
        for name in sorted(chosen):
            stream.write("%s\n" % name)
    print("power_removal.py: wrote %s, %d buffers, %.3f mW" % (args.output, len(chosen), saving * 1e3))


if __name__ == "__main__":
    main()
