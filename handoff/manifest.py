#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# manifest.py    hand-off file list, check, copy and manifest
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

CHUNK = 1 << 22
NETLIST_LINE = re.compile(r"^netlist sha256 ([0-9a-f]{64}) (\S+)$")


def fail(text):
    print("FAIL handoff: " + text)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(CHUNK), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

# One line a file: the make target that builds it, its name in the hand-off
# folder and its path in the build
def write_list(groups):
    for group in groups:
        if len(group) < 3:
            fail("group '%s' needs a target, a folder and at least one file" % " ".join(group))
        target, folder = group[0], group[1]
        for source in group[2:]:
            name = os.path.normpath(os.path.join(folder, os.path.basename(source)))
            print("%s\t%s\t%s" % (target, name, source))


def read_list(path):
    entries = []
    names = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not all(fields):
                fail("%s:%d: not a line of target, name and source" % (path, number))
            if fields[1] in names:
                fail("%s:%d: %s is listed twice" % (path, number, fields[1]))
            names.add(fields[1])
            entries.append({"target": fields[0], "name": fields[1], "source": fields[2]})
    if not entries:
        fail("%s lists no file" % path)
    return entries


# ----------------------------------------------------------------------------
# Activity window
# ----------------------------------------------------------------------------

# The window of sign-off's activity run is taken from the command that
# counted the toggles, and must agree with the configuration's bench figures
# and with the window that the power report states
def write_window(config_path, activity_dir, report_path):
    run_log = os.path.join(activity_dir, "run.log")
    command_path = os.path.join(activity_dir, "run.log.cmd")
    for path in (config_path, run_log, command_path, report_path):
        if not os.path.isfile(path):
            fail("%s is missing" % path)

    config = tomllib.load(open(config_path, "rb"))
    variables = config.get("vars", {})
    power = config.get("power", {})

    def resolve(key):
        value = str(power.get(key, ""))
        if value.startswith("$"):
            value = str(variables.get(value[1:], ""))
        if not value:
            fail("%s: [power] %s is not set" % (config_path, key))
        return value

    run = resolve("workload")
    bounds = {}
    figures = {}
    for line in open(run_log):
        match = re.match(r"^FIGURE (\S+) (\S+)$", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    for key in ("from_ns", "to_ns"):
        value = resolve(key)
        try:
            bounds[key] = (float(value), "")
        except ValueError:
            if value not in figures:
                fail("%s has no figure %s, which [power] %s names" % (run_log, value, key))
            bounds[key] = (figures[value], value)

    command = open(command_path).read()
    counted = {}
    for key, plusarg in (("from_ns", "so_from_ns"), ("to_ns", "so_to_ns")):
        match = re.search(r"\+%s=(\S+)" % plusarg, command)
        if not match:
            fail("%s has no +%s" % (command_path, plusarg))
        counted[key] = float(match.group(1))
    if "+" + run not in command.split():
        fail("%s does not run %s" % (command_path, run))
    for key in bounds:
        if abs(bounds[key][0] - counted[key]) > 0.5:
            fail("activity counted from %g to %g ns, not the configuration's %g to %g ns"
                 % (counted["from_ns"], counted["to_ns"], bounds["from_ns"][0], bounds["to_ns"][0]))

    try:
        report = json.load(open(report_path))
    except ValueError:
        fail("%s is not a sign-off report" % report_path)
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    stated = [re.match(r"^activity is counted from (\S+) to (\S+) ns", note) for note in notes]
    stated = [match for match in stated if match]
    if len(stated) != 1:
        fail("%s states no single activity window in its power check" % report_path)
    if (abs(float(stated[0].group(1)) - counted["from_ns"]) > 0.5
            or abs(float(stated[0].group(2)) - counted["to_ns"]) > 0.5):
        fail("%s counts power from %s to %s ns, the activity run from %g to %g ns"
             % (report_path, stated[0].group(1), stated[0].group(2), counted["from_ns"], counted["to_ns"]))

    def number(value):
        return ("%.3f" % value).rstrip("0").rstrip(".")

    print("# activity window of sign-off power and IR drop, with the bench figures")
    print("run        %s" % run)
    print(("start_ns   %-10s %s" % (number(counted["from_ns"]), bounds["from_ns"][1])).rstrip())
    print(("end_ns     %-10s %s" % (number(counted["to_ns"]), bounds["to_ns"][1])).rstrip())
    print("length_ns  %s" % number(counted["to_ns"] - counted["from_ns"]))


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check(entries, netlist, simulated, expected, signed):
    problems = []
    broken = set()
    by_name = {entry["name"]: entry for entry in entries}
    for entry in entries:
        if not os.path.isfile(entry["source"]):
            problems.append("%s: %s is missing" % (entry["name"], entry["source"]))
            broken.add(entry["name"])
        elif os.path.getsize(entry["source"]) == 0:
            problems.append("%s: %s is empty" % (entry["name"], entry["source"]))
            broken.add(entry["name"])

    for name, pattern in expected:
        if name not in by_name:
            problems.append("%s is not in the list" % name)
        elif name not in broken:
            with open(by_name[name]["source"], errors="replace") as stream:
                if not any(re.search(pattern, line) for line in stream):
                    problems.append("%s: %s holds no line matching '%s'"
                                    % (name, by_name[name]["source"], pattern))

    # Every netlist simulation must name the delivered netlist's checksum
    netlist_sum = None
    if netlist not in by_name:
        problems.append("the simulation netlist %s is not in the list" % netlist)
    elif netlist not in broken:
        netlist_sum = sha256(by_name[netlist]["source"])
    for name in simulated:
        if name not in by_name:
            problems.append("%s is not in the list" % name)
            continue
        if name in broken:
            continue
        source = by_name[name]["source"]
        with open(source, errors="replace") as stream:
            match = NETLIST_LINE.match(stream.readline().rstrip("\n"))
        if not match:
            problems.append("%s: %s does not record the checksum of the netlist it ran on" % (name, source))
        elif netlist_sum is not None and match.group(1) != netlist_sum:
            problems.append("%s ran on %s (sha256 %s), not on the delivered %s, %s (sha256 %s)"
                            % (name, match.group(2), match.group(1)[:16], netlist,
                               by_name[netlist]["source"], netlist_sum[:16]))

    # Files that sign-off read must be handed off as it read them. Each is
    # given as its hand-off name and the path that sign-off read it from.
    if signed:
        report_name, pairs = signed[0], [item.split("=", 1) for item in signed[1:]]
        inputs = {}
        if report_name not in by_name:
            problems.append("the sign-off report %s is not in the list" % report_name)
        elif report_name not in broken:
            try:
                inputs = json.load(open(by_name[report_name]["source"])).get("inputs", {})
            except ValueError:
                pass
            if not inputs:
                problems.append("%s: %s lists no sign-off inputs" % (report_name, by_name[report_name]["source"]))
        recorded = {os.path.normpath(path): value for path, value in inputs.items()}
        for pair in pairs:
            if len(pair) != 2:
                fail("--signed takes NAME=PATH, not '%s'" % "=".join(pair))
            name, read_path = pair
            if name not in by_name:
                problems.append("%s is not in the list" % name)
            elif name not in broken and inputs:
                source = by_name[name]["source"]
                read_sum = recorded.get(os.path.normpath(read_path))
                if read_sum is None:
                    problems.append("%s: sign-off read no %s" % (name, read_path))
                elif read_sum != sha256(source):
                    problems.append("%s: %s differs from the %s that sign-off read (sha256 %s)"
                                    % (name, source, read_path, read_sum[:16]))
    return problems, netlist_sum


# ----------------------------------------------------------------------------
# Copy and manifest
# ----------------------------------------------------------------------------

def copy(source, target):
    digest = hashlib.sha256()
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for block in iter(lambda: reader.read(CHUNK), b""):
            digest.update(block)
            writer.write(block)
    shutil.copystat(source, target)
    return digest.hexdigest()


def revision():
    def git(*arguments):
        result = subprocess.run(["git", *arguments], capture_output=True, text=True)
        if result.returncode != 0:
            fail("git %s: %s" % (" ".join(arguments), result.stderr.strip()))
        return result.stdout.strip()
    commit = git("rev-parse", "HEAD")
    tree = "dirty" if git("status", "--porcelain") else "clean"
    return commit, tree


def assemble(entries, out_dir, netlist, netlist_sum):
    commit, tree = revision()
    staging = out_dir.rstrip("/") + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    rows = []
    for entry in entries:
        target = os.path.join(staging, entry["name"])
        os.makedirs(os.path.dirname(target), exist_ok=True)
        read_sum = copy(entry["source"], target)
        if sha256(target) != read_sum:
            fail("%s: the copy differs from %s" % (entry["name"], entry["source"]))
        if entry["name"] == netlist and read_sum != netlist_sum:
            fail("%s changed while the hand-off was checked" % entry["source"])
        rows.append([entry["name"], str(os.path.getsize(target)), read_sum,
                     entry["target"], commit, tree, entry["source"]])

    with open(os.path.join(staging, "MANIFEST.tsv"), "w") as stream:
        stream.write("\t".join(["file", "bytes", "sha256", "target", "commit", "tree", "source"]) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")

    shutil.rmtree(out_dir, ignore_errors=True)
    os.rename(staging, out_dir)
    megabytes = sum(int(row[1]) for row in rows) / 1e6
    return "%d files, %.0f MB, commit %s (%s tree)" % (len(rows), megabytes, commit[:12], tree)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("list")
    listing.add_argument("--group", nargs="+", action="append", required=True,
                         metavar="TARGET FOLDER FILE")

    window = commands.add_parser("window")
    window.add_argument("--config", required=True)
    window.add_argument("--activity", required=True)
    window.add_argument("--report", required=True)

    checking = commands.add_parser("check")
    checking.add_argument("--list", required=True)
    checking.add_argument("--netlist", required=True)
    checking.add_argument("--simulated", nargs="+", required=True)
    checking.add_argument("--expect", nargs=2, action="append", default=[], metavar=("NAME", "PATTERN"))
    checking.add_argument("--signed", nargs="+", default=[], metavar="REPORT NAME=PATH")
    checking.add_argument("--out")

    arguments = parser.parse_args()
    if arguments.command == "list":
        write_list(arguments.group)
    elif arguments.command == "window":
        write_window(arguments.config, arguments.activity, arguments.report)
    else:
        entries = read_list(arguments.list)
        problems, netlist_sum = check(entries, arguments.netlist, arguments.simulated, arguments.expect,
                                     arguments.signed)
        if problems:
            if arguments.out and os.path.exists(arguments.out):
                shutil.rmtree(arguments.out)
                print("handoff: %s removed, so that no stale hand-off is left" % arguments.out)
            for problem in problems:
                print("FAIL handoff: " + problem)
            fail("%d failed checks on the %d files of %s" % (len(problems), len(entries), arguments.list))
        if arguments.out:
            summary = assemble(entries, arguments.out, arguments.netlist, netlist_sum)
            print("PASS handoff: %s in %s" % (summary, arguments.out))
        else:
            print("PASS handoff: %d files present, the simulations ran on %s" % (len(entries), arguments.netlist))


if __name__ == "__main__":
    main()
