#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_registers.py    registers that a resynthesis adds or drops
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# Synthesis names a register after the RTL signal, with the kind of flip-flop
# after a dollar sign
REGISTER = re.compile(r"^\s*sg13g2_\w*df\w*\s+\\?(\S+?)\$_\w+_\s*\(")
PATCH_BLOCK = re.compile(r"^set eco_registers \{(.*?)^\}", re.MULTILINE | re.DOTALL)


def fail(message):
    print(f"FAIL eco registers: {message}")
    sys.exit(1)


def registers(file):
    found = set()
    try:
        with open(file) as stream:
            for line in stream:
                match = REGISTER.match(line)
                if match:
                    found.add(match.group(1).replace("\\", ""))
    except OSError as error:
        fail(f"cannot read {file} ({error})")
    if not found:
        fail(f"{file} holds no register")
    return found


def patch_registers(file):
    with open(file) as stream:
        match = PATCH_BLOCK.search(stream.read())
    if not match:
        fail(f"no eco_registers in {file}")
    names = set()
    for line in match.group(1).splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5:
            fail(f"{file}: cannot read register line '{line.strip()}'")
        names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description="Compare the registers of two synthesized netlists with a patch.")
    parser.add_argument("--base", required=True, help="synthesized netlist of the base release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--patch", required=True, help="flow/eco_patch.tcl")
    args = parser.parse_args()

    base = registers(args.base)
    new = registers(args.new)
    patch = patch_registers(args.patch)
    added = sorted(new - base)
    dropped = sorted(base - new)
    print(f"eco registers: {len(base)} in the base netlist, {len(new)} in the new one")
    for name in added:
        print(f"  added   {name}")
    for name in dropped:
        print(f"  dropped {name}")
    problems = []
    if dropped:
        problems.append(f"{len(dropped)} registers of the base are gone, and a metal change cannot remove them")
    missing = sorted(set(added) - patch)
    extra = sorted(patch - set(added))
    if missing:
        problems.append(f"the patch builds no spare register for {', '.join(missing)}")
    if extra:
        problems.append(f"the patch builds {', '.join(extra)}, which the new netlist does not add")
    for problem in problems:
        print(f"FAIL eco registers: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS eco registers: the patch builds the {len(added)} registers that the new RTL adds")


if __name__ == "__main__":
    main()
