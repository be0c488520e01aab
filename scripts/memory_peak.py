#!/usr/bin/env python3
"""Run a command and report the peak memory of its whole process tree.

Every few seconds the proportional set size (PSS, from smaps_rollup) of the
command and all its descendants is summed; shared pages count once in total.
The log gets one line per sample, the report the peak, when it happened and
the largest processes at that moment. The exit status is the command's.

    scripts/memory_peak.py --log build/signoff_memory.log -- make signoff
"""
import argparse
import os
import subprocess
import sys
import time


def children_map():
    kids = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as f:
                stat = f.read()
        except OSError:
            continue
        # the command name may hold spaces; the parent follows the last ')'
        ppid = int(stat[stat.rindex(")") + 2:].split()[1])
        kids.setdefault(ppid, []).append(int(entry))
    return kids


def tree(root):
    kids = children_map()
    todo, seen = [root], []
    while todo:
        pid = todo.pop()
        seen.append(pid)
        todo.extend(kids.get(pid, []))
    return seen


def pss_kib(pid):
    try:
        with open(f"/proc/{pid}/smaps_rollup") as f:
            for line in f:
                if line.startswith("Pss:"):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


def name(pid):
    try:
        with open(f"/proc/{pid}/cmdline", "rb") as f:
            return f.read().replace(b"\0", b" ").decode(errors="replace")[:100].strip()
    except OSError:
        return "?"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--interval", type=float, default=5.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    start = time.time()
    proc = subprocess.Popen(command)
    peak, peak_at, peak_top, samples = 0, 0.0, [], 0
    with open(args.log, "w") as log:
        log.write(f"# command: {' '.join(command)}\n# seconds total_pss_MiB processes\n")
        while proc.poll() is None:
            sizes = [(pss_kib(pid), pid) for pid in tree(proc.pid)]
            total = sum(size for size, _ in sizes)
            samples += 1
            elapsed = time.time() - start
            log.write(f"{elapsed:.0f} {total / 1024:.0f} {len(sizes)}\n")
            log.flush()
            if total > peak:
                peak, peak_at = total, elapsed
                peak_top = [(size, name(pid)) for size, pid in sorted(sizes, reverse=True)[:8]]
            time.sleep(args.interval)
        status = proc.returncode
        report = [f"# exit status {status}, {samples} samples over {time.time() - start:.0f} s",
                  f"# peak total PSS {peak / 1024 / 1024:.1f} GiB at {peak_at:.0f} s; largest then:"]
        report += [f"#   {size / 1024 / 1024:.1f} GiB  {cmd}" for size, cmd in peak_top]
        log.write("\n".join(report) + "\n")
    print("\n".join(report), file=sys.stderr)
    if samples == 0:
        print("memory_peak: no sample taken", file=sys.stderr)
        return status or 1
    return status


if __name__ == "__main__":
    sys.exit(main())
