#!/usr/bin/env python3
"""Run a command and report the peak resident memory of its process tree."""

import argparse
import os
import subprocess
import sys
import time


def children(pid_parent):
    table = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            table.setdefault(int(fields[1]), []).append(int(name))
        except (OSError, IndexError):
            continue
    tree = []
    stack = [pid_parent]
    while stack:
        pid = stack.pop()
        tree.append(pid)
        stack.extend(table.get(pid, []))
    return tree


def resident_kb(pid):
    try:
        with open(f"/proc/{pid}/status") as handle:
            for line in handle:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


def working_folder(pid):
    try:
        return os.readlink(f"/proc/{pid}/cwd")
    except OSError:
        return ""


def command_line(pid):
    try:
        with open(f"/proc/{pid}/cmdline", "rb") as handle:
            return handle.read().replace(b"\0", b" ").decode(errors="replace")
    except OSError:
        return ""


def group_of(pid, groups):
    # A check's tools run in, or name, the check's own folder
    text = working_folder(pid) + " " + command_line(pid)
    for group in groups:
        if f"/{group}/" in text or text.startswith(f"{group} ") or f"/{group} " in text:
            return group
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--groups", default="")
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    groups = [name for name in args.groups.split(",") if name]
    if args.command and args.command[0] == "--":
        args.command = args.command[1:]
    if not args.command:
        parser.error("no command")

    start = time.time()
    process = subprocess.Popen(args.command)
    peak_total = 0
    peak_group = {}
    while process.poll() is None:
        total = 0
        by_group = {}
        for pid in children(process.pid):
            kilobytes = resident_kb(pid)
            total += kilobytes
            if groups:
                group = group_of(pid, groups)
                by_group[group] = by_group.get(group, 0) + kilobytes
        peak_total = max(peak_total, total)
        for group, kilobytes in by_group.items():
            peak_group[group] = max(peak_group.get(group, 0), kilobytes)
        time.sleep(args.interval)

    with open(args.report, "w") as handle:
        handle.write(f"command {' '.join(args.command)}\n")
        handle.write(f"exit {process.returncode}\n")
        handle.write(f"seconds {time.time() - start:.0f}\n")
        handle.write(f"peak_total_gb {peak_total / 1048576:.2f}\n")
        for group in sorted(peak_group):
            handle.write(f"peak_{group}_gb {peak_group[group] / 1048576:.2f}\n")
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
