#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from collections import Counter, defaultdict

SKEW_BINS = [(None, 0), (0, 10), (10, 20), (20, 30), (30, 50), (50, None)]
LINK_KINDS = ["same leaf net", "same branch, other leaf", "across branches"]


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def number(name):
    return int(re.fullmatch(r"hold(\d+)", name).group(1))


def read_tsv(path):
    if not os.path.exists(path):
        raise Failure(f"missing {path}")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_names(path):
    if not os.path.exists(path):
        raise Failure(f"missing {path}")
    names = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or not re.fullmatch(r"hold\d+", fields[0]):
                raise Failure(f"unparsed line in {path}: {line.rstrip()}")
            names.add(fields[0])
    return names


# STAGE LOGS

def repairs_in_log(path):
    """Hold buffer counts of one stage log, as (round, mode, count) in the order of the log."""
    if not os.path.exists(path):
        raise Failure(f"missing {path}")
    repairs = []
    mode = None
    round_number = None
    with open(path, errors="replace") as handle:
        for line in handle:
            # The mode is that of the constraint file named last, read or warned about.
            named = re.findall(r"(\S+)\.sdc\b", line)
            if named:
                mode = os.path.basename(named[-1])
            start = re.match(r"round (\d+): ", line)
            if start:
                round_number = int(start.group(1))
            inserted = re.search(r"RSZ-0032\] Inserted (\d+) hold buffers", line)
            if inserted:
                if mode is None:
                    raise Failure(f"{path}: hold buffers inserted before any constraints were read")
                count = int(inserted.group(1))
                if repairs and repairs[-1][:2] == (round_number, mode):
                    repairs[-1] = (round_number, mode, repairs[-1][2] + count)
                else:
                    repairs.append((round_number, mode, count))
    return repairs


def split_stages(stages, final_names):
    """Stage, round and mode of each hold buffer, from the stage databases and the logs."""
    origin = {}
    rows = []
    previous = set()
    ordered = True
    for label, names_path, log_path in stages:
        names = read_names(names_path)
        removed = previous - names
        if removed:
            raise Failure(f"{label}: {len(removed)} hold buffers of earlier stages are gone, "
                          f"such as {sorted(removed, key=number)[0]}")
        new = sorted(names - previous, key=number)
        repairs = repairs_in_log(log_path)
        logged = sum(count for _, _, count in repairs)
        if logged != len(new):
            raise Failure(f"{label}: the log reports {logged} hold buffers inserted, the database "
                          f"holds {len(new)} new ones")
        # Within one session the resizer numbers its new cells in order, so the sorted new names
        # fall to the repairs in the order of the log.
        if new and previous and number(new[0]) < max(number(name) for name in previous):
            ordered = False
        start = 0
        for round_number, mode, count in repairs:
            group = label if round_number is None else f"{label} round {round_number}"
            for name in new[start:start + count]:
                origin[name] = (group, mode)
            rows.append((group, mode, count, new[start], new[start + count - 1]) if count else
                        (group, mode, 0, "-", "-"))
            start += count
        previous = names
    if previous != final_names:
        extra = sorted(final_names - previous, key=number)
        lost = sorted(previous - final_names, key=number)
        raise Failure(f"final database differs from the last stage: {len(extra)} new, {len(lost)} gone "
                      f"({(extra + lost)[0]})")
    return origin, rows, ordered


# NAMES

def unit_of(name):
    name = plain(name)
    if "/" not in name and "." not in name:
        return name
    cell = name.rsplit("/", 1)[0]
    core = re.match(r"(gen_core\[\d+\]\.[^.]+)", cell)
    if core:
        return core.group(1)
    return cell.split(".", 1)[0]


def port_group(name):
    return "port " + re.sub(r"\[\d+\]$", "", name)


def macro_group(pin):
    cell = pin.rsplit("/", 1)[0]
    unit = unit_of(cell)
    inside = re.sub(r"\[\d+\]", "", cell[len(unit) + 1:])
    return re.sub(r"^gen_core\[\d+\]", "gen_core[*]", unit) + " " + inside


def skew_bin(value):
    for low, high in SKEW_BINS:
        if (low is None or value >= low) and (high is None or value < high):
            return bin_label(low, high)
    raise Failure(f"skew {value} in no bin")


def bin_label(low, high):
    if low is None:
        return f"<{high}"
    if high is None:
        return f">={low}"
    return f"{low}-{high}"


BIN_LABELS = [bin_label(low, high) for low, high in SKEW_BINS]


# SCAN CHAINS

def read_chains(path):
    """Chain elements in order: (chain, position, instance, inverted, lockup)."""
    if not os.path.exists(path):
        raise Failure(f"missing {path}")
    chains = defaultdict(list)
    with open(path) as handle:
        for number_, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) not in (4, 5) or not fields[0].isdigit() or not fields[1].isdigit():
                raise Failure(f"unparsed line {number_} of {path}: {line.rstrip()}")
            chains[int(fields[0])].append((int(fields[1]), number_, plain(fields[2]), fields[3], len(fields) == 5))
    for chain in chains.values():
        chain.sort()
    return chains


def chain_links(chains):
    """Sink pin of each link with the output pin that should drive it."""
    links = {}
    for chain, elements in chains.items():
        for before, after in zip(elements, elements[1:]):
            source_pin = f"{before[2]}/{'Q' if before[4] else 'QN'}"
            sink_pin = f"{after[2]}/{'D' if after[4] else 'SI'}"
            links[sink_pin] = (chain, before[2], after[2], source_pin)
    return links


def clock_pin_of(clock_pins, instance):
    for pin in (f"{instance}/CLK", f"{instance}/clk"):
        if pin in clock_pins:
            return pin
    raise Failure(f"no clock pin of {instance} among the registers")


def link_kind(clock_pins, launch, capture):
    first = clock_pins[clock_pin_of(clock_pins, launch)]
    second = clock_pins[clock_pin_of(clock_pins, capture)]
    if first["leaf_net"] == second["leaf_net"]:
        return LINK_KINDS[0]
    if first["branch"] == second["branch"]:
        return LINK_KINDS[1]
    return LINK_KINDS[2]


# TABLES

def table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a build by endpoint, stage and clock skew.")
    parser.add_argument("--work", required=True, help="folder of the layout program's tables")
    parser.add_argument("--chains", required=True, help="scan chain map")
    parser.add_argument("--stage", nargs=3, action="append", required=True, metavar=("LABEL", "NAMES", "LOG"),
                        help="a stage in flow order: label, hold buffer names of its database, its log")
    parser.add_argument("--out", required=True, help="folder for the report and the table of buffers")
    args = parser.parse_args()

    try:
        report = tabulate(args)
    except Failure as failure:
        print(f"hold buffers: FAIL, {failure}")
        return 1
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "hold_buffers.txt"), "w") as handle:
        handle.write(report)
    print(report, end="")
    return 0


def tabulate(args):
    buffers = {row["buffer"]: row for row in read_tsv(os.path.join(args.work, "buffers.tsv"))}
    clock_pins = {row["pin"]: row for row in read_tsv(os.path.join(args.work, "clock_pins.tsv"))}
    paths = {(row["buffer"], row["mode"]): row for row in read_tsv(os.path.join(args.work, "paths.tsv"))}
    if not buffers:
        raise Failure("no hold buffers in the final database")

    origin, stage_rows, ordered = split_stages(args.stage, set(buffers))
    chains = read_chains(args.chains)
    links = chain_links(chains)

    records = []
    errors = []
    skew_checks = []
    for name in sorted(buffers, key=number):
        buffer = buffers[name]
        group, mode = origin[name]
        path = paths.get((name, mode))
        if path is None or path["endpoint"] == "-":
            errors.append(f"{name}: no hold path through it in {mode} mode")
            continue
        endpoint = path["endpoint"]
        start = path["startpoint"]
        sinks = dict(item.rsplit("=", 1) for item in buffer["sinks"].split(",") if item)
        reach = "direct" if endpoint in sinks or f"port:{endpoint}" in sinks else "behind logic"

        # capture minus launch, with the reconvergence credit, as the hold check takes it
        capture_pin = None
        if path["kind"] == "port":
            category, detail = "output port", port_group(endpoint)
        else:
            capture_pin = clock_pin_of(clock_pins, endpoint.rsplit("/", 1)[0])
        if "/" in start:
            launch_pin = clock_pin_of(clock_pins, start.rsplit("/", 1)[0])
            launch = float(clock_pins[launch_pin]["early"])
            source = unit_of(start)
        else:
            launch_pin = None
            launch = float(path["start_arrival"])
            source = port_group(start)
        skew = float(path["capture"]) + float(path["crpr"]) - launch
        # An output port is captured by the budget's clock outside, which has no clock pin here.
        if launch_pin and capture_pin:
            skew_checks.append((name, -float(path["clock_skew"]) - skew))

        if path["kind"] == "si" and launch_pin is None:
            category, detail = "chain link SI", "from a scan input port"
        elif path["kind"] == "si":
            link = links.get(endpoint)
            if link is None:
                errors.append(f"{name}: {endpoint} is in no chain link of the map")
                continue
            if start != link[3]:
                errors.append(f"{name}: the hold path to {endpoint} starts at {start}, the map gives {link[3]}")
                continue
            category, detail = "chain link SI", link_kind(clock_pins, link[1], link[2])
        elif path["kind"] == "data":
            link = links.get(endpoint)
            if link is not None and start == link[3]:
                category, detail = "chain link SI", link_kind(clock_pins, link[1], link[2])
            else:
                gate = " (clock gate)" if "ICG" in clock_pins[capture_pin].get("master", "") else ""
                category, detail = "data input", f"{source} -> {unit_of(endpoint)}{gate}"
        elif path["kind"] == "macro":
            category, detail = "macro input", macro_group(endpoint)
        elif path["kind"] != "port":
            errors.append(f"{name}: endpoint {endpoint} of kind {path['kind']}")
            continue
        records.append(dict(buffer=name, group=group, mode=mode, category=category, detail=detail,
                            endpoint=endpoint, startpoint=start, launch_pin=launch_pin or start,
                            capture_pin=capture_pin or endpoint, reach=reach, skew=skew,
                            slack=float(path["slack"]), master=buffer["master"]))
    # The timer's skew carries the hold uncertainty as well, the same on every path.
    offsets = sorted(offset for _, offset in skew_checks)
    uncertainty = offsets[len(offsets) // 2] if offsets else 0.0
    for name, offset in skew_checks:
        if abs(offset - uncertainty) > 0.5:
            errors.append(f"{name}: skew from the clock pins is {offset:.1f} ps off the timer's, "
                          f"against {uncertainty:.1f} on most paths")
    if errors:
        raise Failure(f"{len(errors)} hold buffers not classified:\n  " + "\n  ".join(errors))

    os.makedirs(args.out, exist_ok=True)
    fields = ["buffer", "group", "mode", "category", "detail", "endpoint", "startpoint", "launch_pin",
              "capture_pin", "reach", "skew", "slack", "master"]
    with open(os.path.join(args.out, "hold_buffers.tsv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, delimiter="\t")
        writer.writeheader()
        for record in records:
            writer.writerow({**record, "skew": f"{record['skew']:.2f}", "slack": f"{record['slack']:.2f}"})

    out = []
    total = len(records)
    out.append(f"hold buffers: {total} in the final database, every one classified\n")

    # BY STAGE
    rows = [[group, mode, count, first, last] for group, mode, count, first, last in stage_rows]
    rows.append(["total", "", sum(row[2] for row in stage_rows), "", ""])
    out.append("By the stage that inserted them (log counts, equal to the new names of each stage database)\n")
    out.append(table(["stage", "mode", "buffers", "first", "last"], rows) + "\n")
    out.append("the new names of every stage lie " + ("above" if ordered else "partly below") +
               " the highest name of the stage before\n")

    # BY ENDPOINT
    by_category = Counter(record["category"] for record in records)
    by_detail = Counter((record["category"], record["detail"]) for record in records)
    endpoints = defaultdict(set)
    for record in records:
        endpoints[(record["category"], record["detail"])].add(record["endpoint"])
    rows = []
    for category in ["chain link SI", "data input", "macro input", "output port"]:
        rows.append([category, "all", by_category.get(category, 0),
                     len({record["endpoint"] for record in records if record["category"] == category})])
        for (kind, detail), count in sorted(by_detail.items(), key=lambda item: (-item[1], item[0][1])):
            if kind == category:
                rows.append(["", detail, count, len(endpoints[(kind, detail)])])
    out.append("By the endpoint that they protect (data inputs as source unit -> destination unit)\n")
    out.append(table(["endpoint", "group", "buffers", "endpoints"], rows) + "\n")
    reach = Counter(record["reach"] for record in records)
    out.append(f"endpoint reached through hold buffers alone: {reach.get('direct', 0)}, "
               f"behind logic (worst hold path through the buffer): {reach.get('behind logic', 0)}\n")

    # BY SKEW
    def skew_rows(key, keys):
        counts = Counter((record[key], skew_bin(record["skew"])) for record in records)
        result = []
        for item in keys:
            values = [counts.get((item, label), 0) for label in BIN_LABELS]
            result.append([item] + values + [sum(values)])
        totals = [sum(row[i + 1] for row in result) for i in range(len(BIN_LABELS))]
        result.append(["all"] + totals + [sum(totals)])
        return result

    out.append("By capture minus launch clock arrival in ps (FF, extracted, with reconvergence credit), "
               "on the worst hold path through the buffer in its repair's mode\n")
    categories = [category for category in ["chain link SI", "data input", "macro input", "output port"]
                  if category in by_category]
    out.append(table(["endpoint"] + BIN_LABELS + ["all"], skew_rows("category", categories)) + "\n")
    stage_keys = []
    for record in records:
        key = f"{record['group']} {record['mode']}"
        record["stage"] = key
        if key not in stage_keys:
            stage_keys.append(key)
    out.append(table(["stage"] + BIN_LABELS + ["all"], skew_rows("stage", stage_keys)) + "\n")

    # SLACK LEFT
    rows = []
    for key in stage_keys + ["all"]:
        slacks = sorted(record["slack"] for record in records if key in ("all", record["stage"]))
        rows.append([key, len(slacks)] + [f"{slacks[max(0, math.ceil(share / 100 * len(slacks)) - 1)]:.1f}"
                                          for share in (0, 10, 50, 90)])
    out.append("Hold slack left on the path of each buffer, FF, extracted, in ps\n")
    out.append(table(["stage", "buffers", "min", "p10", "p50", "p90"], rows) + "\n")

    # CHAIN LINKS
    link_count = Counter()
    for chain, launch, capture, source_pin in links.values():
        link_count[link_kind(clock_pins, launch, capture)] += 1
    chain_records = [record for record in records if record["category"] == "chain link SI"]
    buffered_links = defaultdict(set)
    buffer_count = Counter()
    skews = defaultdict(list)
    for record in chain_records:
        buffered_links[record["detail"]].add(record["endpoint"])
        buffer_count[record["detail"]] += 1
        skews[record["detail"]].append(record["skew"])
    link_count["from a scan input port"] = len(chains)
    rows = []
    for kind in LINK_KINDS + ["from a scan input port"]:
        values = sorted(skews[kind])
        median = f"{values[len(values) // 2]:.1f}" if values else "-"
        rows.append([kind, link_count[kind], len(buffered_links[kind]), buffer_count[kind], median])
    rows.append(["all", sum(link_count.values()), sum(len(value) for value in buffered_links.values()),
                 sum(buffer_count.values()), ""])
    out.append(f"Chain links of the {len(chains)} chains\n")
    out.append(table(["link", "links", "with hold buffers", "hold buffers", "median skew of buffers"], rows) + "\n")
    out.append(f"skew from the clock pins checked against the timer's own on {len(skew_checks)} register "
               f"launches: equal within 0.5 ps once its {uncertainty:.1f} ps of hold uncertainty is taken off\n")
    return "\n".join(out)


if __name__ == "__main__":
    sys.exit(main())
