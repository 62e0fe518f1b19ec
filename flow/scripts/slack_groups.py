#!/usr/bin/env python3
"""Sorts the endpoint slacks of one sign-off timing session (sta.tsv) into the design's groups, for the run records."""
import argparse
import fnmatch
import sys

# the groups of flow/scripts/report_groups.tcl, by endpoint
GROUPS = [
    ("read path", ["u_read_front/*", "u_bank_array/*", "sh_*"]),
    ("fabric request and return", ["u_write_path/u_skid/*", "u_write_path/u_tracker/*", "u_write_path/u_arrival/*",
                                   "fab_*"]),
    ("descriptor and pixel sequencer", ["u_gather/u_descriptor/*"]),
    ("generators and stride loop", ["u_gather/g_agen*", "u_gather/staged_*"]),
    ("pending table, staging and write scheduler", ["u_write_path/u_pending/*", "u_write_path/u_staging/*",
                                                    "u_write_path/u_sched/*", "u_write_path/u_arbiter/*"]),
    ("ring node, register bridge and crossings", ["u_ring_node/*", "u_reg_bridge/*", "u_core_reset/*", "u_ring_reset/*",
                                                 "u_core_ring_reset/*", "u_fabric_reset/*", "ring_*"]),
    ("scan ports", ["scan_*"]),
]


def group_of(endpoint):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(endpoint, pattern) for pattern in patterns):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv", help="OUT/timing/MODE/CORNER/sta.tsv of a signoff run")
    parser.add_argument("--check", default="setup", choices=["setup", "hold"])
    options = parser.parse_args()

    delay = "max" if options.check == "setup" else "min"
    worst = {}
    failing = {}
    total = {}
    count = 0
    for line in open(options.tsv):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != delay or fields[2] != options.check:
            continue
        if len(fields) < 6:
            sys.exit(f"slack_groups: unparsed line '{line.strip()}'")
        slack = float(fields[4]) * 1000.0
        endpoint = fields[5]
        name = group_of(endpoint)
        if name is None:
            sys.exit(f"slack_groups: endpoint {endpoint} is in no group")
        count += 1
        if name not in worst or slack < worst[name][0]:
            worst[name] = (slack, fields[6] if len(fields) > 6 else "", endpoint)
        if slack < 0:
            failing[name] = failing.get(name, 0) + 1
            total[name] = total.get(name, 0.0) + slack
    if count == 0:
        sys.exit(f"slack_groups: no {options.check} slack in {options.tsv}")

    print(f"{options.check} by group from {options.tsv} ({count} endpoints), ps")
    print(f"{'group':44s} {'worst':>8s} {'failing':>8s} {'TNS':>9s}  startpoint -> endpoint")
    for name, _ in GROUPS:
        if name not in worst:
            continue
        slack, start, end = worst[name]
        print(f"{name:44s} {slack:8.1f} {failing.get(name, 0):8d} {total.get(name, 0.0):9.1f}  {start} -> {end}")


if __name__ == "__main__":
    main()
