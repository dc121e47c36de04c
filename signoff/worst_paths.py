# ----------------------------------------------------------------------------
# worst_paths.py    worst sign-off paths and global route overflow
# ----------------------------------------------------------------------------

import os
import re
import sys

MODES = ["func", "mbist", "shift"]
SETUP_CORNER = "slow_1p08V_125C"
HOLD_CORNER = "fast_1p32V_m40C"
PATH_COUNT = 5
REGION_COUNT = 3
SRAM_PREFIX = "RM_IHPSG13_"

# Each Delay and Time is rounded to 0.1 ps, so a sum of n lines may stray
# from its printed total by half a step per line.
STEP = 0.0001


def fail(text):
    print("worst_paths: " + text, file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Report lines
# ----------------------------------------------------------------------------

NUMBER = r"(-?\d+\.\d+)"
DRIVER_LINE = re.compile(r"^\s+(\d+)\s+" + NUMBER + r"\s+" + NUMBER + r"\s+" + NUMBER + r"\s+" + NUMBER
                         + r" ([v^]) (\S+)(?: \((.+)\))?$")
PIN_LINE = re.compile(r"^\s+" + NUMBER + r"\s+" + NUMBER + r"\s+" + NUMBER + r" ([v^]) (\S+)(?: \((.+)\))?$")
STEP_LINE = re.compile(r"^\s+" + NUMBER + r"\s+" + NUMBER + r"(?:\s+[v^])?\s+(\S.*)$")
TOTAL_LINE = re.compile(r"^\s+" + NUMBER + r"\s+(data arrival time|data required time)$")
SLACK_LINE = re.compile(r"^\s+" + NUMBER + r"\s+slack \((MET|VIOLATED)\)$")
COLUMNS = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
RULE = re.compile(r"^-+$")

# Lines without a pin, by the part of the slack they belong to
EDGE_STEP = re.compile(r"^(clock \S+ \((rise|fall) edge\)|max_delay|min_delay)$")
LATENCY_STEP = re.compile(r"^(clock source latency|clock network delay \((propagated|ideal)\))$")
REQUIRED_STEPS = {
    "clock uncertainty": "uncertainty",
    "clock reconvergence pessimism": "crpr",
    "library setup time": "library",
    "library hold time": "library",
    "library recovery time": "library",
    "library removal time": "library",
    "output external delay": "external",
}


class Path:
    def __init__(self, where):
        self.where = where
        self.start = None
        self.end = None
        self.end_pin = None
        self.group = None
        self.kind = None
        self.arrival = {}
        self.required = {}
        self.launch_clock = False
        self.capture_clock = False
        self.arrival_origin = None
        self.arrival_time = None
        self.required_time = None
        self.slack = None
        self.lines = 0

    def add(self, side, part, delay):
        side[part] = side.get(part, 0.0) + delay


def read_step(path, text, previous, line_number):
    """Delay and Time of one line, with Time checked against the line before."""
    for pattern in (DRIVER_LINE, PIN_LINE, STEP_LINE):
        match = pattern.match(text)
        if match:
            break
    else:
        fail("%s line %d: cannot read: %s" % (path.where, line_number, text.strip()))
    if pattern is DRIVER_LINE:
        delay, time = float(match.group(4)), float(match.group(5))
        fields = ("driver", match.group(7), match.group(8))
    elif pattern is PIN_LINE:
        delay, time = float(match.group(2)), float(match.group(3))
        fields = ("pin", match.group(5), match.group(6))
    else:
        delay, time = float(match.group(1)), float(match.group(2))
        fields = ("step", match.group(3), None)
    if previous is not None and abs(previous + delay - time) > 1.5 * STEP:
        fail("%s line %d: Time %.4f does not follow %.4f plus %.4f" % (path.where, line_number, time, previous, delay))
    path.lines += 1
    return delay, time, fields


def arrival_line(path, state, text, line_number):
    delay, time, (kind, name, detail) = read_step(path, text, state["time"], line_number)
    if state["time"] is None:
        path.arrival_origin = time - delay
    state["time"] = time

    if kind == "step":
        if state["data"]:
            fail("%s line %d: %s inside the data path" % (path.where, line_number, name))
        if EDGE_STEP.match(name):
            path.add(path.arrival, "edge", delay)
        elif LATENCY_STEP.match(name):
            path.add(path.arrival, "latency", delay)
            path.launch_clock = True
        elif name == "input external delay":
            path.add(path.arrival, "external", delay)
        else:
            fail("%s line %d: unknown arrival line: %s" % (path.where, line_number, name))
        return

    # The launch clock runs up to the startpoint's own clock pin. The data
    # path begins at its output, or at the input port itself.
    own = name == path.start or name.startswith(path.start + "/")
    if not state["data"] and own and (kind == "driver" or name == path.start):
        state["data"] = True
    if not state["data"]:
        path.add(path.arrival, "latency", delay)
        path.launch_clock = True
    elif kind == "pin":
        path.add(path.arrival, "wire", delay)
        path.end_pin = name
    elif detail and detail.startswith(SRAM_PREFIX):
        path.add(path.arrival, "sram", delay)
    else:
        path.add(path.arrival, "cells", delay)


def required_line(path, state, text, line_number):
    delay, time, (kind, name, detail) = read_step(path, text, state["time"], line_number)
    if state["time"] is None and abs(time - delay) > STEP:
        fail("%s line %d: required time does not start at 0" % (path.where, line_number))
    state["time"] = time

    if kind != "step":
        path.add(path.required, "latency", delay)
        path.capture_clock = True
    elif EDGE_STEP.match(name):
        path.add(path.required, "edge", delay)
    elif LATENCY_STEP.match(name):
        path.add(path.required, "latency", delay)
        path.capture_clock = True
    elif name in REQUIRED_STEPS:
        path.add(path.required, REQUIRED_STEPS[name], delay)
    else:
        fail("%s line %d: unknown required line: %s" % (path.where, line_number, name))


# ----------------------------------------------------------------------------
# One report
# ----------------------------------------------------------------------------

def read_report(file_name, kind):
    if not os.path.isfile(file_name):
        fail("no report %s" % file_name)
    with open(file_name) as report:
        lines = report.read().split("\n")

    paths = []
    path = None
    state = None
    for number, text in enumerate(lines, 1):
        if text.startswith("Startpoint: "):
            if path is not None:
                finish_path(path, state)
            path = Path("%s path %d" % (file_name, len(paths) + 1))
            paths.append(path)
            path.start = text.split(": ", 1)[1].split(" (")[0]
            state = {"section": "header", "time": None, "data": False, "summary": []}
            continue
        if path is None:
            if text.strip():
                fail("%s line %d: text before the first path: %s" % (file_name, number, text.strip()))
            continue

        section = state["section"]
        if section == "header":
            if text.startswith("Endpoint: "):
                path.end = text.split(": ", 1)[1].split(" (")[0]
            elif text.startswith("Path Group: "):
                path.group = text.split(": ", 1)[1]
            elif text.startswith("Path Type: "):
                path.kind = text.split(": ", 1)[1]
            elif COLUMNS.match(text):
                state["section"] = "columns"
            elif text.strip() and not text.startswith(" "):
                fail("%s line %d: unknown header line: %s" % (file_name, number, text))
        elif section == "columns":
            if not RULE.match(text):
                fail("%s line %d: no rule under the column names" % (file_name, number))
            state["section"] = "arrival"
        elif section == "arrival":
            total = TOTAL_LINE.match(text)
            if total and total.group(2) == "data arrival time":
                path.arrival_time = float(total.group(1))
                if state["time"] is None or abs(path.arrival_time - state["time"]) > STEP:
                    fail("%s line %d: data arrival time is not the last Time" % (file_name, number))
                state["section"] = "between"
            elif text.strip():
                arrival_line(path, state, text, number)
        elif section == "between":
            if text.strip():
                state["section"] = "required"
                state["time"] = None
                required_line(path, state, text, number)
        elif section == "required":
            total = TOTAL_LINE.match(text)
            if total and total.group(2) == "data required time":
                path.required_time = float(total.group(1))
                if abs(path.required_time - state["time"]) > STEP:
                    fail("%s line %d: data required time is not the last Time" % (file_name, number))
                state["section"] = "summary"
            elif text.strip():
                required_line(path, state, text, number)
        elif section == "summary":
            slack = SLACK_LINE.match(text)
            total = TOTAL_LINE.match(text)
            if slack:
                path.slack = float(slack.group(1))
                state["section"] = "done"
            elif total:
                state["summary"].append((total.group(2), float(total.group(1))))
            elif text.strip() and not RULE.match(text):
                fail("%s line %d: unknown summary line: %s" % (file_name, number, text.strip()))
        elif text.strip():
            fail("%s line %d: text after the slack: %s" % (file_name, number, text.strip()))

    if path is None:
        fail("%s holds no path" % file_name)
    finish_path(path, state)

    for path in paths:
        wanted = "max" if kind == "setup" else "min"
        if path.kind != wanted:
            fail("%s is a %s path in a %s report" % (path.where, path.kind, kind))
    if len(paths) < PATH_COUNT:
        fail("%s holds %d paths, fewer than %d" % (file_name, len(paths), PATH_COUNT))
    return paths


def finish_path(path, state):
    for field, text in ((path.end, "Endpoint"), (path.group, "Path Group"), (path.kind, "Path Type")):
        if field is None:
            fail("%s has no %s line" % (path.where, text))
    if path.kind not in ("max", "min"):
        fail("%s has the path type %s" % (path.where, path.kind))
    if path.arrival_time is None:
        fail("%s has no data arrival time" % path.where)
    if not state["data"]:
        fail("%s: the startpoint %s is not on the path" % (path.where, path.start))
    if path.required_time is None:
        fail("%s has no data required time" % path.where)
    if path.slack is None:
        fail("%s has no slack line" % path.where)

    # Summary lines repeat the two times, and give the slack
    summary = dict(state["summary"])
    if summary.get("data required time") != path.required_time:
        fail("%s: the summary's required time differs from the path's" % path.where)
    if summary.get("data arrival time") != -path.arrival_time:
        fail("%s: the summary's arrival time differs from the path's" % path.where)
    sign = -1.0 if path.kind == "max" else 1.0
    if abs(sign * (path.arrival_time - path.required_time) - path.slack) > 1.5 * STEP:
        fail("%s: slack %.4f is not the required less the arrival time" % (path.where, path.slack))


# ----------------------------------------------------------------------------
# Parts of the slack
# ----------------------------------------------------------------------------

def parts(path):
    """Each part of the slack with its sign; None where the path has no such part."""
    sign = -1.0 if path.kind == "max" else 1.0
    arrival = path.arrival
    required = path.required
    launch_edge = path.arrival_origin + arrival.get("edge", 0.0)

    data = sum(arrival.get(name, 0.0) for name in ("latency", "external", "sram", "cells", "wire"))
    tolerance = STEP * (path.lines + 2) / 2
    if abs(data - (path.arrival_time - launch_edge)) > tolerance:
        fail("%s: the arrival parts give %.4f, not the arrival less the launch edge, %.4f"
             % (path.where, data, path.arrival_time - launch_edge))

    if "edge" not in required:
        fail("%s has no capture edge or path delay on the required side" % path.where)
    result = {"budget": sign * (launch_edge - required["edge"])}

    for name in ("sram", "cells", "wire"):
        result[name] = sign * arrival[name] if name in arrival else None

    if path.launch_clock and path.capture_clock:
        result["skew"] = sign * (arrival["latency"] - required["latency"])
    else:
        one_side = arrival.get("latency", 0.0) + required.get("latency", 0.0)
        if one_side != 0.0:
            fail("%s: %.4f ns of clock latency on one side only" % (path.where, one_side))
        result["skew"] = None

    result["crpr"] = -sign * required["crpr"] if "crpr" in required else None
    if "external" in arrival or "external" in required:
        result["external"] = sign * arrival.get("external", 0.0) - sign * required.get("external", 0.0)
    else:
        result["external"] = None
    if "uncertainty" in required or "library" in required:
        result["check"] = -sign * (required.get("uncertainty", 0.0) + required.get("library", 0.0))
    else:
        result["check"] = None

    total = sum(value for value in result.values() if value is not None)
    if abs(total - path.slack) > tolerance:
        fail("%s: the parts add up to %.4f, not the slack %.4f" % (path.where, total, path.slack))
    return result


# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

OVERFLOW_KEYS = ["edges_over_adjusted", "tracks_over_adjusted", "edges_over_free"]
ENTRY = re.compile(r"^violation type: (Horizontal|Vertical) congestion\n"
                   r"\tsrcs:( net:\S+)*\n"
                   r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
                   r"\tbbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)$")


def read_overflow(file_name):
    if not os.path.isfile(file_name):
        fail("no overflow file %s" % file_name)
    figures = {}
    with open(file_name) as overflow:
        for text in overflow.read().splitlines():
            key, _, value = text.partition(" ")
            if key in ("log", "line"):
                figures[key] = value
            elif key in OVERFLOW_KEYS and value.isdigit():
                figures[key] = int(value)
            else:
                fail("%s: cannot read: %s" % (file_name, text))
    if "log" not in figures or "line" not in figures or not any(key in figures for key in OVERFLOW_KEYS):
        fail("%s holds no overflow" % file_name)
    return figures


def read_congestion(file_name):
    if not os.path.isfile(file_name):
        fail("no congestion report %s" % file_name)
    with open(file_name) as report:
        lines = report.read().rstrip("\n").split("\n")
    if lines == [""]:
        return []
    if len(lines) % 4:
        fail("%s: %d lines, not entries of four" % (file_name, len(lines)))
    entries = []
    for index in range(0, len(lines), 4):
        text = "\n".join(lines[index:index + 4])
        match = ENTRY.match(text)
        if not match:
            fail("%s line %d: cannot read the entry: %s" % (file_name, index + 1, lines[index]))
        entries.append({
            "box": tuple(float(match.group(group)) for group in (6, 7, 8, 9)),
            "over": int(match.group(5)),
            "text": lines[index + 2].strip() + "\n" + lines[index + 3].strip(),
        })
    return entries


def regions(entries):
    """Entries whose boxes touch, joined into regions, most tracks over first."""
    parent = list(range(len(entries)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(entries)):
        a = entries[first]["box"]
        for second in range(first):
            b = entries[second]["box"]
            if a[0] <= b[2] + 0.001 and b[0] <= a[2] + 0.001 and a[1] <= b[3] + 0.001 and b[1] <= a[3] + 0.001:
                parent[root(first)] = root(second)

    groups = {}
    for index, entry in enumerate(entries):
        groups.setdefault(root(index), []).append(entry)
    result = []
    for members in groups.values():
        worst = max(members, key=lambda entry: entry["over"])
        result.append({
            "box": (min(entry["box"][0] for entry in members), min(entry["box"][1] for entry in members),
                    max(entry["box"][2] for entry in members), max(entry["box"][3] for entry in members)),
            "count": len(members),
            "over": sum(entry["over"] for entry in members),
            "worst": worst,
        })
    return sorted(result, key=lambda region: -region["over"])


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(title, header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    text = [".. table:: " + title, "", rule]
    text.append("   " + " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    text.append(rule)
    for row in rows:
        text.append("   " + " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return text + [""]


def figure(value):
    if value is None:
        return "n/a"
    text = "%+.3f" % value
    return "0.000" if text in ("+0.000", "-0.000") else text


def literal(name):
    return "``%s``" % name


def path_rows(paths):
    rows = []
    for path in paths:
        split = parts(path)
        rows.append([literal(path.start), literal(path.end_pin), path.group, "%+.3f" % path.slack]
                    + [figure(split[name]) for name in
                       ("budget", "external", "sram", "cells", "wire", "skew", "crpr", "check")])
    return rows


PATH_HEADER = ["Start", "End", "Group", "Slack", "Budget", "External", "SRAM", "Cells", "Wire",
               "Skew", "CRPR", "Check"]

PARTS_TEXT = """Every column after the slack is one part of it, in ns, with the sign that it
gives the slack, so that a negative part takes margin and the parts add up to
the slack. Budget is the capture edge less the launch edge, or the path's
max_delay. External holds the input and output delays of the constraints.
SRAM is the clock-to-output delay of an RM_IHPSG13 macro that launches the
path. Cells holds every other cell on the data path, pads included. The
reports print no input pins inside a path, so the wire into each cell is
counted in that cell's line, and Wire is only the net into the endpoint.
Skew is the capture clock's latency less the launch clock's. CRPR is the
clock reconvergence credit, and Check the library's setup, recovery or hold
time together with the clock uncertainty. n/a marks a part that the path
does not have."""


def main():
    if len(sys.argv) != 5:
        fail("usage: worst_paths.py SIGNOFF_DIR CONGESTION_REPORT OVERFLOW_FILE OUTPUT")
    signoff_dir, congestion_file, overflow_file, output = sys.argv[1:]

    worst = {}
    for kind, corner in (("setup", SETUP_CORNER), ("hold", HOLD_CORNER)):
        for mode in MODES:
            paths = read_report(os.path.join(signoff_dir, "timing", mode, corner, kind + ".rpt"), kind)
            for path in paths:
                parts(path)
            ordered = sorted(enumerate(paths), key=lambda item: (item[1].slack, item[0]))
            worst[kind, mode] = [path for _, path in ordered[:PATH_COUNT]]

    overflow = read_overflow(overflow_file)
    entries = read_congestion(congestion_file)
    crowded = regions(entries)
    tracks = sum(entry["over"] for entry in entries)
    if "tracks_over_adjusted" in overflow and overflow["tracks_over_adjusted"] != tracks:
        fail("%s counts %d tracks over, the log %d" % (congestion_file, tracks, overflow["tracks_over_adjusted"]))
    if overflow.get("edges_over_adjusted", 0) > 0 and not entries:
        fail("%s is empty while the log gives an overflow" % congestion_file)

    text = ["=" * 42, "Worst paths and global route", "=" * 42, ""]
    text += ["The timing tables are read from the sign-off reports in %s" % signoff_dir,
             "(timing/MODE/CORNER/setup.rpt and hold.rpt), and the route tables from",
             "%s and %s." % (congestion_file, overflow["log"]), ""]
    text += PARTS_TEXT.split("\n") + [""]

    sections = (("setup", SETUP_CORNER, "Setup"), ("hold", HOLD_CORNER, "Hold"))
    for number, (kind, corner, name) in enumerate(sections, 1):
        heading = "%d %s at %s" % (number, name, corner)
        text += [heading, "=" * len(heading), ""]
        for sub, mode in enumerate(MODES, 1):
            heading = "%d.%d %s" % (number, sub, mode)
            text += [heading, "-" * len(heading), ""]
            text += ["The five worst %s paths of the %s mode at %s are listed below." % (kind, mode, corner), ""]
            text += table("%s, %s, %s" % (name, mode, corner), PATH_HEADER, path_rows(worst[kind, mode]))

    heading = "3 Global route"
    text += [heading, "=" * len(heading), ""]
    text += ["The last overflow line of the global route's log is::", "", "   " + overflow["line"], ""]
    text += ["Its figures are given in the table below."] + [""]
    text += table("Global route overflow", ["Over adjusted", "Tracks over", "Over free"], [[
        "%d edges" % overflow["edges_over_adjusted"] if "edges_over_adjusted" in overflow else "not in the log",
        "%d" % overflow["tracks_over_adjusted"] if "tracks_over_adjusted" in overflow else "not in the log",
        "%d edges" % overflow["edges_over_free"] if overflow.get("edges_over_free") else "none"]])

    if crowded:
        text += ["The congestion report holds %d gcells over the adjusted capacity, %d tracks in all."
                 % (len(entries), tracks),
                 "Gcells that touch are joined into regions, and the most crowded are listed below.", ""]
        rows = []
        for region in crowded[:REGION_COUNT]:
            box = region["box"]
            rows.append(["(%.1f, %.1f) to (%.1f, %.1f)" % box, "%d" % region["count"], "%d" % region["over"],
                         "%d" % region["worst"]["over"]])
        text += table("Most crowded regions", ["Region (um)", "Gcells", "Tracks over", "Worst gcell"], rows)
        text += ["The worst gcell of the most crowded region reads::", ""]
        text += ["   " + line for line in crowded[0]["worst"]["text"].split("\n")] + [""]
    else:
        text += ["The congestion report holds no gcell over the adjusted capacity.", ""]

    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output, "w") as out:
        out.write("\n".join(text).rstrip("\n") + "\n")
    print("wrote %s" % output)


if __name__ == "__main__":
    main()
