#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_names.py    team tools named only inside tools/
# ----------------------------------------------------------------------------
"""Fail when a file outside tools/ names gatesyn, laypnr, poppy or eqcheck,
calls a command that laypnr has and OpenROAD lacks, gives an OpenROAD
command an option that OpenROAD's own usage doesn't list, or quotes a tool
message by its bracketed identifier.

usage: check_names.py ROOT
"""

import os
import re
import subprocess
import sys
import tempfile

TEAM_TOOLS = re.compile(r"\b(gatesyn|laypnr|poppy|eqcheck)\b", re.IGNORECASE)
MESSAGE_ID = re.compile(r"\[(?:(?:INFO|WARNING|ERROR)\s+)?[A-Z]{2,6}-\d{3,4}\]")
SKIPPED    = {".git", "build", "tools"}
TEXT_TYPES = {".tcl", ".sdc", ".py", ".sh", ".mk", ".rst", ".md", ".toml", ".json",
              ".sv", ".v", ".yaml", ".cfg", ".sed", ".txt", ""}
SCRIPTS    = {".tcl", ".sdc"}

# The check's own bad inputs hold what it must refuse
OWN_CASES  = re.compile(r"^tests/cases/names_[^/]*$")


def tcl_output(program, script):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as stream:
        stream.write(script)
        path = stream.name
    try:
        run = subprocess.run([program, "-exit", "-no_splash", path], capture_output=True,
                             text=True, timeout=300)
    finally:
        os.unlink(path)
    if run.returncode != 0:
        sys.exit(f"FAIL names: {program} could not run the command listing")
    return run.stdout


def command_set(program):
    marker = "COMMANDS:"
    text = tcl_output(program, f'puts "{marker}[lsort [info commands]]"\n')
    lines = [line for line in text.splitlines() if line.startswith(marker)]
    if len(lines) != 1:
        sys.exit(f"FAIL names: no command list from {program}")
    commands = set(lines[0][len(marker):].split())
    if len(commands) < 100:
        sys.exit(f"FAIL names: only {len(commands)} commands listed by {program}")
    return commands


def tcl_builtins():
    run = subprocess.run(["tclsh"], input="puts [lsort [concat [info commands] [info procs]]]\n",
                         capture_output=True, text=True, timeout=60)
    if run.returncode != 0 or not run.stdout.strip():
        sys.exit("FAIL names: tclsh gave no command list")
    return set(run.stdout.split())


def usage_options(commands):
    """Options of each command from OpenROAD's help, or None without usage."""
    names = sorted(commands)
    script = "".join(f'puts "USAGE {name}"\ncatch {{help {name}}}\n' for name in names)
    text = tcl_output("openroad", script)
    options, current = {}, None
    for line in text.splitlines():
        if line.startswith("USAGE "):
            current = line.split()[1]
            options[current] = None
            continue
        if current is None:
            continue
        words = line.split()
        if words and (words[0] == current or options[current] is not None):
            found = set(re.findall(r"(?<![\w])(-[a-z][a-z0-9_]*)", line))
            options[current] = (options[current] or set()) | found
    return options


def logical_lines(text):
    """Script lines with continuations joined and comments dropped."""
    joined = re.sub(r"\\\n", " ", text)
    for number, line in enumerate(joined.splitlines(), 1):
        stripped = line.strip()
        if stripped and not stripped.startswith("#"):
            yield number, stripped


def commands_with_words(line):
    """Each command on a line, nested brackets apart, as (name, words)."""
    found, stack, current = [], [], []
    token = ""
    depth_brace = 0
    for char in line + " ":
        if char == "[" and depth_brace == 0:
            if token:
                current.append(token)
                token = ""
            stack.append(current)
            current = []
        elif char == "]" and depth_brace == 0 and stack:
            if token:
                current.append(token)
                token = ""
            found.append(current)
            current = stack.pop()
            current.append("[...]")
        elif char == "{":
            depth_brace += 1
            token += char
        elif char == "}":
            depth_brace = max(0, depth_brace - 1)
            token += char
        elif char in " \t;" and depth_brace == 0:
            if token:
                current.append(token)
                token = ""
        else:
            token += char
    found.append(current)
    return [(words[0], words[1:]) for words in found if words]


def main():
    if len(sys.argv) != 2 or not os.path.isdir(sys.argv[1]):
        sys.exit(__doc__)
    root = sys.argv[1]

    router = command_set("laypnr")
    opensource = command_set("openroad")
    builtins = tcl_builtins()
    router_only = {name for name in router - opensource - builtins if "::" not in name}
    usages = usage_options(opensource - builtins)
    described = {name for name, options in usages.items() if options is not None}
    if len(described) < 100:
        sys.exit(f"FAIL names: OpenROAD's help described only {len(described)} commands")
    router_word = re.compile(r"(?<![\w:$-])(" + "|".join(sorted(router_only)) + r")(?![\w-])")

    faults, files = [], 0
    for folder, subfolders, names in os.walk(root):
        subfolders[:] = [name for name in subfolders
                         if not (folder == root and name in SKIPPED) and name != ".git"]
        for name in names:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, root)
            extension = os.path.splitext(name)[1]
            if extension not in TEXT_TYPES or os.path.islink(path) or OWN_CASES.match(relative):
                continue
            try:
                text = open(path, encoding="utf-8").read()
            except UnicodeDecodeError:
                continue
            files += 1
            for number, line in enumerate(text.splitlines(), 1):
                for pattern, what in ((TEAM_TOOLS, "names a team tool"),
                                      (MESSAGE_ID, "quotes a tool message"),
                                      (router_word, "names a router-only command")):
                    match = pattern.search(line)
                    if match:
                        faults.append(f"{relative}:{number}: {what}: {match.group(0)}")
            if extension in SCRIPTS:
                for number, line in logical_lines(text):
                    for command, words in commands_with_words(line):
                        allowed = usages.get(command)
                        if not allowed:
                            continue
                        for word in words:
                            if re.fullmatch(r"-[a-z][a-z0-9_]*", word) and word not in allowed:
                                faults.append(f"{relative}:{number}: {command} takes no {word} in OpenROAD")

    print(f"names: {files} files read outside tools/, {len(router_only)} router-only commands, "
          f"{len(described)} OpenROAD usages")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"FAIL names: {len(faults)} lines outside tools/ belong to the team tools")
        sys.exit(1)
    print("PASS names: no file outside tools/ names a team tool, its own commands, options or messages")


if __name__ == "__main__":
    main()
