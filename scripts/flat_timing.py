#!/usr/bin/env python3
"""Flat setup and hold of the whole hierarchy at the slow and fast corners in both modes."""
import argparse
import json
import os
import re
import subprocess
import sys

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
LINE = re.compile(r"^flat_timing: (\w+) (\w+) setup (\S+) ps \(TNS (\S+)\) hold (\S+) ps \(TNS (\S+)\)$")


def signoff_slack(report, figure):
    value = report.get("figures", {}).get(figure)
    return None if value is None else 1000.0 * float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/signoff/adularia_rpb")
    parser.add_argument("--slice", default="build/signoff/rpb_slice")
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    report_path = os.path.join(args.top, "report.json")
    if not os.path.exists(report_path):
        print(f"FAIL: missing {report_path}")
        return 1
    with open(report_path) as handle:
        top_report = json.load(handle)

    failed = False
    rows = []
    signoff_corner = {"slow": "SS", "fast": "FF"}
    runs = []
    for mode in MODES:
        for corner in CORNERS:
            env = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_TOP_OUT=args.top,
                       FLAT_SLICE_OUT=args.slice, FLAT_REPORTS=args.out,
                       FLAT_SDC=f"flow/sdc/adularia_rpb.{mode}.sdc")
            log_path = os.path.join(args.out, f"sta_{mode}_{corner}.log")
            log = open(log_path, "w")
            process = subprocess.Popen(["sta", "-no_init", "-exit", "scripts/flat_timing.tcl"], env=env,
                                       stdout=log, stderr=subprocess.STDOUT, text=True)
            runs.append((mode, corner, log_path, log, process))

    # The four sessions run side by side, each with one mode and one corner.
    for mode, corner, log_path, log, process in runs:
        try:
            returncode = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            for other in runs:
                other[4].kill()
            print(f"FAIL: sta timed out on {mode} {corner}")
            return 1
        log.close()
        with open(log_path) as handle:
            output = handle.read()
        found = [LINE.match(line) for line in output.splitlines()]
        found = [match for match in found if match]
        if returncode != 0 or len(found) != 1 or "FAIL:" in output:
            print(f"FAIL: sta on {mode} {corner} did not finish, see {log_path}")
            return 1
        setup, setup_tns, hold, hold_tns = (float(value) for value in found[0].groups()[2:])
        name = signoff_corner[corner]
        by_views = (signoff_slack(top_report, f"setup_slack_{mode}_{name}_ns"),
                    signoff_slack(top_report, f"hold_slack_{mode}_{name}_ns"))
        if None in by_views:
            print(f"FAIL: {report_path} has no slack figures for {mode} {name}")
            return 1
        rows.append((mode, corner, setup, setup_tns, hold, hold_tns) + by_views)
        if setup < 0 or hold < 0:
            failed = True

    def show(value):
        return "-" if value is None else f"{value:.1f}"

    print(f"{'mode':6} {'corner':6} {'setup':>8} {'TNS':>9} {'hold':>8} {'TNS':>9} {'views setup':>12} {'views hold':>11}")
    for mode, corner, setup, setup_tns, hold, hold_tns, view_setup, view_hold in rows:
        print(f"{mode:6} {corner:6} {setup:8.1f} {setup_tns:9.1f} {hold:8.1f} {hold_tns:9.1f} "
              f"{show(view_setup):>12} {show(view_hold):>11}")
    print("flat_timing: " + ("FAIL, negative slack" if failed else "PASS") + " (ps; views = the top's sign-off by slice views)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
