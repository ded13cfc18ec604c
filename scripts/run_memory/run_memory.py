#!/usr/bin/env python3
"""Samples the memory of a sign-off run by check folder, and the machine's free memory."""
import argparse
import os
import sys
import time
from pathlib import Path


def meminfo():
    fields = {}
    with open("/proc/meminfo") as text:
        for line in text:
            name, value = line.split(":", 1)
            fields[name] = int(value.split()[0])
    return fields["MemTotal"], fields["MemAvailable"]


def processes():
    for entry in os.scandir("/proc"):
        if not entry.name.isdigit():
            continue
        try:
            with open(f"/proc/{entry.name}/statm") as text:
                rss_pages = int(text.read().split()[1])
            cwd = os.readlink(f"/proc/{entry.name}/cwd")
            with open(f"/proc/{entry.name}/cmdline", "rb") as text:
                command = text.read().replace(b"\0", b" ").decode(errors="replace")
        except (OSError, ValueError, IndexError):
            continue
        yield int(entry.name), rss_pages * os.sysconf("SC_PAGE_SIZE") // 1024, cwd, command


def folder_of(cwd, command, out):
    """The check folder under the run's output folder that a process works in or names, if any."""
    try:
        relative = Path(cwd).resolve().relative_to(out)
        return relative.parts[0] if relative.parts else "."
    except ValueError:
        pass
    marker = f"{out}/"
    if marker in command:
        return command.split(marker, 1)[1].split("/", 1)[0].split()[0]
    return None


# SAMPLING

def sample(out, log, period, stop_file):
    total_kb, _ = meminfo()
    with open(log, "w") as record:
        record.write(f"# total_kb {total_kb}\n")
        while not stop_file.exists():
            _, available_kb = meminfo()
            by_folder = {}
            for _, rss_kb, cwd, command in processes():
                folder = folder_of(cwd, command, out)
                if folder is not None:
                    by_folder[folder] = by_folder.get(folder, 0) + rss_kb
            listed = " ".join(f"{name}={kb}" for name, kb in sorted(by_folder.items()))
            record.write(f"{time.time():.0f} {available_kb} {listed}\n")
            record.flush()
            time.sleep(period)


# SUMMARY

def summarize(log):
    total_kb = None
    lowest_available = None
    folders = {}
    samples = 0
    with open(log) as record:
        for line in record:
            words = line.split()
            if line.startswith("# total_kb"):
                total_kb = int(words[2])
                continue
            if len(words) < 2:
                sys.exit(f"run_memory: unread line in {log}: {line.strip()}")
            stamp, available_kb = int(words[0]), int(words[1])
            samples += 1
            lowest_available = available_kb if lowest_available is None else min(lowest_available, available_kb)
            for word in words[2:]:
                name, kb = word.split("=")
                first, last, peak = folders.get(name, (stamp, stamp, 0))
                folders[name] = (first, stamp, max(peak, int(kb)))
    if total_kb is None or samples == 0:
        sys.exit(f"run_memory: no samples in {log}")
    print(f"machine memory {total_kb / 1048576:.1f} GiB, lowest available {lowest_available / 1048576:.1f} GiB, {samples} samples")
    print(f"{'folder':<14} {'seen_min':>9} {'peak_GiB':>9}")
    for name, (first, last, peak) in sorted(folders.items(), key=lambda item: item[1][0]):
        print(f"{name:<14} {(last - first) / 60:>9.1f} {peak / 1048576:>9.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", help="the sign-off run's output folder, to sample")
    parser.add_argument("--log", required=True)
    parser.add_argument("--period", type=float, default=5.0)
    parser.add_argument("--summary", action="store_true", help="print the summary of a log")
    args = parser.parse_args()
    if args.summary:
        summarize(args.log)
        return
    if not args.out:
        sys.exit("run_memory: --out is needed to sample")
    out = Path(args.out).resolve()
    sample(out, args.log, args.period, Path(args.log + ".stop"))


if __name__ == "__main__":
    main()
