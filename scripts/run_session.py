#!/usr/bin/env python3
# =============================================================================
# run_session.py
# Runs a command in its own session and ends what it leaves behind
# =============================================================================
"""Run a command in its own session and process group, with a memory sampler.

    run_session.py [--samples FILE] [--summary FILE] [--interval S] [--label-root DIR] -- COMMAND...

The command starts as the leader of a new session and process group. The
sign-off command puts each tool that it starts into a process group of its
own, inside its session, so the run's processes are those of the session:
they keep it when their parent dies. While the command runs, every process of
the session is read from /proc each interval: its
proportional set size (PSS, from smaps_rollup; the resident size where that
can't be read), its command and its working folder. Each sample is one JSON
line in FILE, with the total and the memory of each label: the first folder
below --label-root in the working folder (a sign-off check's own folder), or
the command's name elsewhere.

When the command ends, by exit or by a signal, each process still in its
session gets SIGTERM and, 10 s later, SIGKILL. No other process is signalled.
A SIGINT or SIGTERM to this script ends the session the same way. The exit
status is the command's (128 + N for signal N). The last lines printed give
the time, the peak total and the largest labels at the peak.
"""

import argparse
import json
import os
import signal
import subprocess
import sys
import time

PAGE_KB = os.sysconf("SC_PAGE_SIZE") // 1024


def session_members(sid):
    """PIDs of every process whose session is sid."""
    members = []
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        # After the command come state, parent, process group and session
        if int(fields[3]) == sid:
            members.append(int(entry))
    return members


def memory_kb(pid):
    """PSS of pid in kB, or its resident size where smaps_rollup can't be read."""
    try:
        with open(f"/proc/{pid}/smaps_rollup") as handle:
            for line in handle:
                if line.startswith("Pss:"):
                    return int(line.split()[1])
    except OSError:
        pass
    try:
        with open(f"/proc/{pid}/statm") as handle:
            return int(handle.read().split()[1]) * PAGE_KB
    except OSError:
        return 0


def label_of(pid, label_root):
    """The sign-off check whose folder pid works in or reads, or its command's name."""
    try:
        cwd = os.readlink(f"/proc/{pid}/cwd")
    except OSError:
        cwd = ""
    try:
        with open(f"/proc/{pid}/cmdline", "rb") as handle:
            arguments = handle.read().decode(errors="replace").split("\0")
    except OSError:
        arguments = []
    if label_root:
        prefix = label_root + os.sep
        # A tool run from the project's root names its script's folder
        for path in [cwd] + arguments:
            if path.startswith(prefix):
                return path[len(prefix):].split(os.sep)[0]
    try:
        with open(f"/proc/{pid}/comm") as handle:
            return handle.read().strip()
    except OSError:
        return "?"


def available_kb():
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1])
    return 0


def signal_all(pids, number):
    for pid in pids:
        try:
            os.kill(pid, number)
        except ProcessLookupError:
            pass


def end_session(sid, grace_s=10.0):
    """SIGTERM, then SIGKILL, to what is left of the session; returns the count."""
    left = session_members(sid)
    signal_all(left, signal.SIGTERM)
    deadline = time.monotonic() + grace_s
    while time.monotonic() < deadline and session_members(sid):
        time.sleep(0.2)
    signal_all(session_members(sid), signal.SIGKILL)
    return len(left)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--samples", help="JSON lines of memory samples")
    parser.add_argument("--summary", help="the closing lines, also printed")
    parser.add_argument("--interval", type=float, default=5.0)
    parser.add_argument("--label-root", default="",
                        help="a process working below DIR/NAME is labelled NAME")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")
    label_root = os.path.realpath(args.label_root) if args.label_root else ""

    start = time.monotonic()
    child = subprocess.Popen(command, start_new_session=True)
    sid = child.pid

    def on_signal(number, _frame):
        ended = end_session(sid)
        print(f"run_session: signal {number}: ended {ended} processes of session {sid}",
              file=sys.stderr)
        sys.exit(128 + number)

    signal.signal(signal.SIGINT, on_signal)
    signal.signal(signal.SIGTERM, on_signal)

    samples = open(args.samples, "w") if args.samples else None
    peak = {"total_kb": 0, "seconds": 0.0, "labels": {}}
    label_peak = {}
    lowest_available = available_kb()
    status = None
    while status is None:
        members = session_members(sid)
        labels = {}
        largest = []
        total = 0
        for pid in members:
            kb = memory_kb(pid)
            total += kb
            name = label_of(pid, label_root)
            labels[name] = labels.get(name, 0) + kb
            largest.append((kb, pid, name))
        largest = [{"pid": pid, "label": name, "kb": kb} for kb, pid, name in sorted(largest, reverse=True)[:4]]
        elapsed = time.monotonic() - start
        for name, kb in labels.items():
            label_peak[name] = max(label_peak.get(name, 0), kb)
        if total > peak["total_kb"]:
            peak = {"total_kb": total, "seconds": elapsed, "labels": labels}
        available = available_kb()
        lowest_available = min(lowest_available, available)
        if samples:
            samples.write(json.dumps({"t": round(elapsed, 1), "total_kb": total,
                                      "available_kb": available,
                                      "processes": len(members),
                                      "labels": labels, "largest": largest}) + "\n")
            samples.flush()
        deadline = time.monotonic() + args.interval
        while status is None and time.monotonic() < deadline:
            status = child.poll()
            if status is None:
                time.sleep(0.2)

    ended = end_session(sid)
    if samples:
        samples.close()
    code = status if status >= 0 else 128 - status
    elapsed = time.monotonic() - start
    lines = [f"run_session: {' '.join(command)}",
             f"run_session: exit {code} after {elapsed:.0f} s; ended {ended} processes left in its session",
             f"run_session: peak {peak['total_kb'] / 1048576:.1f} GiB of PSS at {peak['seconds']:.0f} s, "
             f"lowest MemAvailable {lowest_available / 1048576:.1f} GiB; at the peak:"]
    for name, kb in sorted(peak["labels"].items(), key=lambda item: -item[1])[:8]:
        lines.append(f"run_session:   {name:<16} {kb / 1048576:6.1f} GiB (own peak {label_peak[name] / 1048576:.1f})")
    print("\n".join(lines))
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return code


if __name__ == "__main__":
    sys.exit(main())
