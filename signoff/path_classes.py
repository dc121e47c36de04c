# ----------------------------------------------------------------------------
# path_classes.py    table of the worst setup path of each class
# ----------------------------------------------------------------------------

# Reads the outputs of flow/path_classes.tcl, one for each mode, and writes
# an RST table: the class's worst slack, its clocks, start and end, and for
# a path launched and captured by core_clk the period at which it would stop
# closing (the core period less the slack; its delay, uncertainty and setup
# do not scale with the period). Every class of the plan must be present in
# every file, and every line must be read, or the script fails.
#
#   python3 signoff/path_classes.py --run NAME OUT.rst MODE.txt [MODE.txt ...]

import argparse
import sys

CLASSES = ["sram_read", "sram_inputs", "context_loop", "lanes", "clock_gates", "reduction", "window",
           "coder", "parser", "registers", "port_logic", "test", "resets", "ports", "ports_in"]
HEADERS = ["corner", "mode", "sdc", "def", "spef", "clock", "title", "class", "end"]


def fail(text):
    print("path_classes: " + text, file=sys.stderr)
    sys.exit(1)


def read(path):
    found = {"clocks": {}, "titles": {}, "classes": {}}
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0] not in HEADERS:
                fail("%s:%d: unread line: %s" % (path, number, line.rstrip()))
            if ended:
                fail("%s:%d: line after the end" % (path, number))
            key = words[0]
            if key in ("corner", "mode", "sdc", "def", "spef") and len(words) == 2:
                found[key] = words[1]
            elif key == "clock" and len(words) == 3:
                found["clocks"][words[1]] = float(words[2])
            elif key == "title" and len(words) >= 3:
                found["titles"][words[1]] = " ".join(words[2:])
            elif key == "class" and len(words) == 3 and words[2] == "missing":
                fail("%s: class %s has no path" % (path, words[1]))
            elif key == "class" and len(words) == 7:
                name, slack, start_clock, end_clock, start, end = words[1:]
                if name in found["classes"]:
                    fail("%s: class %s given twice" % (path, name))
                found["classes"][name] = (float(slack), start_clock, end_clock, start, end)
            elif key == "end" and len(words) == 1:
                ended = True
            else:
                fail("%s:%d: unread line: %s" % (path, number, line.rstrip()))
    if not ended:
        fail("%s: no end line, the run did not finish" % path)
    for key in ("corner", "mode", "sdc", "def", "spef"):
        if key not in found:
            fail("%s: no %s line" % (path, key))
    if "core_clk" not in found["clocks"]:
        fail("%s: no core_clk period" % path)
    missing = [name for name in CLASSES if name not in found["classes"]]
    if missing:
        fail("%s: classes missing: %s" % (path, ", ".join(missing)))
    extra = [name for name in found["classes"] if name not in CLASSES]
    if extra:
        fail("%s: classes not in the plan: %s" % (path, ", ".join(extra)))
    return found


# Instance names lose the core's prefix and synthesis's suffix of the
# register kind, "$_DFFE_PN0P_"
def short(name):
    instance, _, pin = name.rpartition("/")
    if not instance:
        return name
    instance = instance.replace("u_core.", "", 1).split("$_")[0]
    return instance + "/" + pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("out")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    runs = [read(path) for path in args.files]
    lines = []
    for run in runs:
        period = run["clocks"]["core_clk"]
        title = "Mode %s, corner %s, core_clk %.3f ns (run %s)" % (run["mode"], run["corner"], period, args.run)
        lines += [title, "~" * len(title), "",
                  "Layout %s, parasitics %s, constraints %s." % (run["def"], run["spef"], run["sdc"]), "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - class", "     - slack (ns)", "     - clocks", "     - closes down to (ns)",
                  "     - start", "     - end"]
        for name in CLASSES:
            slack, start_clock, end_clock, start, end = run["classes"][name]
            if start_clock == "core_clk" and end_clock == "core_clk":
                floor = "%.3f" % (period - slack)
            else:
                floor = "not core_clk"
            lines += ["   * - %s" % run["titles"].get(name, name), "     - %+.3f" % slack,
                      "     - %s to %s" % (start_clock, end_clock), "     - %s" % floor,
                      "     - ``%s``" % short(start), "     - ``%s``" % short(end)]
        lines.append("")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    worst = min((run["classes"][name][0], name, run["mode"]) for run in runs for name in CLASSES)
    print("path classes: %d modes, worst %s %+.3f ns in %s" % (len(runs), worst[1], worst[0], worst[2]))


if __name__ == "__main__":
    main()
