#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metastability.py    resolution constant and window of flip-flops
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys

KIT     = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
CELLS   = os.path.join(KIT, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
LIBERTY = os.path.join(KIT, "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
MODELS  = os.path.join(KIT, "libs.tech/ngspice/models/cornerMOSlv.lib")
OSDI    = os.path.join(KIT, "libs.tech/ngspice/osdi")

# Liberty process names against the model corners of the low-voltage devices
PROCESS_CORNERS = {"slow": "mos_ss", "typ": "mos_tt", "fast": "mos_ff"}

# Input edges: the pin that moves, its direction, and the direction of Q
EDGES = {
    "rise":  ("D",       "rise", "rise"),
    "fall":  ("D",       "fall", "fall"),
    "reset": ("RESET_B", "rise", "rise"),
}

# ----------------------------------------------------------------------------
# Deck timing, in seconds
# ----------------------------------------------------------------------------

# The first clock edge sets Q to the state before the edge under test, the
# second is the edge under test. Offsets are counted from the input's 50%
# point to the clock's 50% point at the second edge, positive when the input
# comes first.
RAMP        = 100e-12
FIRST_EDGE  = 0.4e-9
SECOND_EDGE = 1.4e-9
STOP        = 3.2e-9
MAX_STEP    = 2e-12

# A deck with a layout wire on Q stops at least RESOLVE_SPAN after its
# reference clock-to-Q. With 130 fF on Q and the stop at 3.2 ns, Q had not
# crossed by the stop in the deepest points, so the bisection moved the
# metastable point by 3 fs and those points fell 47 ps off the line.
RESOLVE_SPAN = 1.45e-9

# Wire decks take a finer step. At 2 ps, five of 31 wire fits had a point
# 2.1 to 4.9 ps off the line, light loads among them, and at 0.5 ps the
# worst of them fitted within 1.0 ps.
WIRE_MAX_STEP = 0.5e-12

SEARCH_LOW        = -0.4e-9
SEARCH_HIGH       = 0.6e-9
SEARCH_RESOLUTION = 2e-18
REFERENCE_OFFSET  = 0.6e-9

# Offsets beyond the metastable point, four a decade
SWEEP = [10 ** (exponent / 4.0) for exponent in range(-60, -39)]

# The fit takes the points whose clock-to-Q exceeds the reference by at
# least FIT_DEPTH resolution constants, where the delay is logarithmic in the
# offset. A first fit over the two deepest decades gives the constant for
# that choice. A deck whose clock-to-Q never rises FIT_SPAN_MIN above the
# reference never entered metastability.
FIT_SPAN_MIN     = 0.15e-9
FIT_POINTS_MIN   = 6
FIT_DEPTH        = 5.0
FIT_RESIDUAL_MAX = 2e-12


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Corner from the slow Liberty
# ----------------------------------------------------------------------------

def corner_of(liberty):
    values = {}
    name = None
    with open(liberty) as stream:
        for line in stream:
            match = re.match(r"\s*library\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)\s*;", line)
            if match:
                values[match.group(1)] = float(match.group(2))
            if len(values) == 2 and name:
                break
    if name is None or len(values) != 2:
        raise Failure(f"{liberty}: no library name, nom_voltage or nom_temperature")
    process = name.split("_")[2] if name.count("_") >= 2 else ""
    if process not in PROCESS_CORNERS:
        raise Failure(f"{liberty}: library {name} names no known process corner")
    return name, PROCESS_CORNERS[process], values["nom_voltage"], values["nom_temperature"]


# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

def subckt_pins(netlist, cell):
    with open(netlist) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) > 1 and fields[0].lower() == ".subckt" and fields[1] == cell:
                return fields[2:]
    raise Failure(f"{netlist}: no subcircuit {cell}")


# Every source is a smooth edge with no breakpoints, so that the solver's
# steps change little from one offset to the next. A PWL corner close to the
# moving edge stopped the solver with a time step of 2.5e-24 s. A tanh edge
# with this time constant takes RAMP from 12% to 88%.
def smooth_edge(start_level, end_level, middle):
    constant = RAMP / 2.0
    return (f"v={start_level} + ({end_level} - {start_level}) * 0.5 * "
            f"(1 + tanh((time - {middle:.18e}) / {constant:.6e}))")


def clock_source(vdd):
    constant = RAMP / 2.0
    terms = []
    for middle, sign in [(FIRST_EDGE, "+"), (FIRST_EDGE + 0.5e-9, "-"), (SECOND_EDGE, "+")]:
        terms.append(f"{sign} 0.5 * (1 + tanh((time - {middle:.6e}) / {constant:.6e}))")
    return f"v={vdd} * (" + " ".join(terms) + ")"


def write_deck(path, args, job, pins, offset, stop):
    name, model_corner, vdd, temperature = args.corner
    cell, edge = job["cell"], job["edge"]
    pin, direction, _ = EDGES[edge]
    middle = SECOND_EDGE - offset
    nets = {"CLK": "clk", "D": "d", "Q": "q", "RESET_B": "reset_n",
            "SCD": "vss", "SCE": "vss", "VDD": "vdd", "VSS": "vss"}
    unknown = [each for each in pins if each not in nets]
    if unknown or "Q" not in pins or pin not in pins:
        raise Failure(f"{cell}: pins {' '.join(pins)} are not those of a D flip-flop with reset")

    # Sources
    # The reset case holds D high and releases RESET_B at the offset. The
    # data cases leave reset early and move D at the offset.
    if edge == "reset":
        data = f"v={vdd}"
        reset = smooth_edge(0, vdd, middle)
    else:
        low, high = (0, vdd) if direction == "rise" else (vdd, 0)
        data = smooth_edge(low, high, middle)
        reset = smooth_edge(0, vdd, 0.15e-9)

    if job["wire"]:
        load = [f".include {job['wire']}", f"xwire q {job['subckt']}"]
        step = WIRE_MAX_STEP
    else:
        load = [f"cload q 0 {args.load * 1e-15:.3e}"]
        step = MAX_STEP

    lines = [
        f"{cell} {edge} offset {offset:.6e} s at {name}, load {job['load']}",
        f".lib {MODELS} {model_corner}",
        f".include {args.netlist}",
        f".temp {temperature}",
        ".options method=gear reltol=1e-6 abstol=1e-15 vntol=1e-9 chgtol=1e-18",
        "",
        f"vdd vdd 0 {vdd}",
        "vss vss 0 0",
        f"bclk clk 0 {clock_source(vdd)}",
        f"bd d 0 {data}",
        f"breset reset_n 0 {reset}",
        "",
        f"xdut {' '.join(nets[each] for each in pins)} {cell}",
        *load,
        "",
        f".tran 1p {stop:.3e} 0 {step:.3e}",
        f".meas tran qend find v(q) at={stop - 1e-12:.6e}",
        f".meas tran cross when v(q)={vdd / 2} {EDGES[edge][2]}=last",
        ".end",
        "",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def simulate(args, job, pins, offset, tag, stop=STOP):
    edge = job["edge"]
    deck = os.path.abspath(os.path.join(args.out, "decks", f"{job['stem']}.{tag}.sp"))
    write_deck(deck, args, job, pins, offset, stop)
    result = subprocess.run(["ngspice", "-b", deck], cwd=args.out, capture_output=True, text=True,
                            timeout=600)
    with open(deck[:-3] + ".log", "w") as stream:
        stream.write(result.stdout + result.stderr)
    measures = {}
    for key in ("qend", "cross"):
        match = re.search(rf"^{key}\s*=\s*([-+\d.eE]+)", result.stdout, re.MULTILINE)
        if match:
            measures[key] = float(match.group(1))
    if result.returncode != 0 or "qend" not in measures:
        raise Failure(f"{deck}: ngspice gave no final Q (exit {result.returncode})")
    _, _, vdd, _ = args.corner
    final_high = measures["qend"] > vdd / 2
    captured = final_high == (EDGES[edge][2] == "rise")
    delay = measures.get("cross", math.nan) - SECOND_EDGE if captured else math.nan
    return captured, delay if delay > 0 else math.nan


def timed(cell, edge, result):
    captured, delay = result
    if captured and math.isnan(delay):
        raise Failure(f"{cell} {edge}: Q takes its new value before the clock edge, "
                      f"so the deck never enters metastability")
    return captured, delay


# ----------------------------------------------------------------------------
# Metastable point and sweep
# ----------------------------------------------------------------------------

def characterize(args, job):
    cell, edge = job["cell"], job["edge"]
    pins = subckt_pins(args.netlist, cell)
    if EDGES[edge][0] not in pins:
        raise Failure(f"{cell}: no pin {EDGES[edge][0]} for the {edge} edge")

    _, reference = timed(cell, edge, simulate(args, job, pins, REFERENCE_OFFSET, "reference"))
    stop = max(STOP, SECOND_EDGE + reference + RESOLVE_SPAN) if job["wire"] else STOP

    low_captured, _ = simulate(args, job, pins, SEARCH_LOW, "low", stop)
    high_captured, _ = simulate(args, job, pins, SEARCH_HIGH, "high", stop)
    if low_captured or not high_captured:
        raise Failure(f"{cell} {edge}: the new value is taken at both ends of the search or at "
                      f"neither, so the deck never enters metastability")

    low, high = SEARCH_LOW, SEARCH_HIGH
    step = 0
    while high - low > SEARCH_RESOLUTION:
        middle = (low + high) / 2
        captured, _ = simulate(args, job, pins, middle, f"search{step:02d}", stop)
        if captured:
            high = middle
        else:
            low = middle
        step += 1
    point = high

    points = []
    for index, distance in enumerate(SWEEP):
        captured, delay = timed(cell, edge, simulate(args, job, pins, point + distance,
                                                     f"sweep{index:02d}", stop))
        if not captured:
            raise Failure(f"{cell} {edge}: {distance:.2e} s past the metastable point the new "
                          f"value is not taken by {stop * 1e9:.2f} ns")
        points.append((distance, delay))
    return dict(job, point=point, reference=reference, points=points, stop=stop)


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

def line_fit(points):
    xs = [math.log(distance) for distance, _ in points]
    ys = [delay for _, delay in points]
    count = len(xs)
    mean_x = sum(xs) / count
    mean_y = sum(ys) / count
    sxx = sum((x - mean_x) ** 2 for x in xs)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys))
    slope = sxy / sxx
    intercept = mean_y - slope * mean_x
    residual = max(abs(y - (intercept + slope * x)) for x, y in zip(xs, ys))
    return -slope, intercept, residual


def fit(cell, edge, reference, points):
    if not reference > 0:
        raise Failure(f"{cell} {edge}: no reference clock-to-Q")
    points = sorted((distance, delay) for distance, delay in points if distance > 0)
    if len(points) < FIT_POINTS_MIN:
        raise Failure(f"{cell} {edge}: {len(points)} captured points, "
                      f"{FIT_POINTS_MIN} are needed for a fit")
    span = max(delay for _, delay in points) - reference
    if span < FIT_SPAN_MIN:
        raise Failure(f"{cell} {edge}: clock-to-Q rises only {span * 1e12:.0f} ps above the "
                      f"reference, so the deck never enters metastability")

    # delay = intercept - tau * ln(distance)
    deepest = [point for point in points if point[0] <= 100.0 * points[0][0]]
    if len(deepest) < FIT_POINTS_MIN:
        raise Failure(f"{cell} {edge}: {len(deepest)} points in the two deepest decades, "
                      f"{FIT_POINTS_MIN} are needed for a fit")
    first_tau, _, _ = line_fit(deepest)
    if not first_tau > 0:
        raise Failure(f"{cell} {edge}: clock-to-Q does not grow as the offset shrinks")
    used = [point for point in points if point[1] - reference >= FIT_DEPTH * first_tau]
    if len(used) < FIT_POINTS_MIN:
        raise Failure(f"{cell} {edge}: {len(used)} points lie {FIT_DEPTH:.0f} resolution "
                      f"constants above the reference clock-to-Q, {FIT_POINTS_MIN} are needed")
    tau, intercept, residual = line_fit(used)
    if not tau > 0:
        raise Failure(f"{cell} {edge}: clock-to-Q does not grow as the offset shrinks")
    if residual > FIT_RESIDUAL_MAX:
        raise Failure(f"{cell} {edge}: a point lies {residual * 1e12:.1f} ps off the fitted line, "
                      f"more than {FIT_RESIDUAL_MAX * 1e12:.0f} ps")

    # Offset at which clock-to-Q exceeds the reference by t: T0 * exp(-t/tau),
    # on the capturing side of the metastable point
    window = math.exp((intercept - reference) / tau)
    return {"tau": tau, "window": window, "used": len(used), "residual": residual,
            "span": (used[0][0], used[-1][0])}


def read_points(path):
    reference = None
    points = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(",")
            try:
                if fields[0] == "reference" and len(fields) == 2:
                    reference = float(fields[1])
                elif len(fields) == 2:
                    points.append((float(fields[0]), float(fields[1])))
                else:
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line '{line}'")
    if reference is None:
        raise Failure(f"{path}: no reference line")
    return reference, points


def read_jobs(path):
    if not os.path.isfile(path):
        raise Failure(f"no jobs file {path}")
    loads = []
    with open(path) as stream:
        lines = [line for line in stream if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split() != ["load", "cell", "edges", "deck"]:
        raise Failure(f"{path}: no header 'load cell edges deck'")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 4:
            raise Failure(f"{path}: unparsed line '{line.rstrip()}'")
        load, cell, edges, deck = fields
        if not os.path.isfile(deck):
            raise Failure(f"{path}: no wire deck {deck}")
        loads.append((load, f"{cell}:{edges}", os.path.abspath(deck)))
    if not loads:
        raise Failure(f"{path}: no jobs")
    return loads


def wire_subckt(path):
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 3 and fields[0].lower() == ".subckt":
                return fields[1]
    raise Failure(f"{path}: no one-pin subcircuit")


def write_points(path, result):
    with open(path, "w") as stream:
        stream.write(f"# {result['cell']} {result['edge']}, metastable point "
                     f"{result['point']:.6e} s; offset beyond it (s), clock-to-Q (s)\n")
        stream.write(f"reference,{result['reference']:.6e}\n")
        for distance, delay in result["points"]:
            stream.write(f"{distance:.6e},{delay:.6e}\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", action="append", default=[],
                        help="CELL:EDGE,EDGE with edges rise, fall and reset")
    parser.add_argument("--netlist", default=CELLS)
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("--load", type=float, default=5.0, help="Q load in fF")
    parser.add_argument("--jobs", help="table of wire.py: load, cell, edges and wire deck")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--fit", help="fit a points file alone")
    args = parser.parse_args()

    try:
        if args.fit:
            reference, points = read_points(args.fit)
            result = fit("points", os.path.basename(args.fit), reference, points)
            print(f"tau {result['tau'] * 1e12:.2f} ps, window {result['window']:.3e} s, "
                  f"{result['used']} points")
            return 0

        if not args.cell and not args.jobs:
            raise Failure("no --cell or --jobs given")
        args.corner = corner_of(args.liberty)
        args.netlist = os.path.abspath(args.netlist)
        for path in (args.netlist, MODELS):
            if not os.path.isfile(path):
                raise Failure(f"no file {path}")
        os.makedirs(os.path.join(args.out, "decks"), exist_ok=True)

        # The kit's compiled device models, loaded ahead of every deck
        with open(os.path.join(args.out, ".spiceinit"), "w") as stream:
            for model in ("psp103", "psp103_nqs", "r3_cmc", "mosvar"):
                stream.write(f"osdi {os.path.join(OSDI, model + '.osdi')}\n")
            stream.write("set num_threads=1\n")

        # Lumped capacitor or layout wire on Q
        loads = [(f"{args.load:g}fF", entry, None) for entry in args.cell]
        if args.jobs:
            loads += read_jobs(args.jobs)

        jobs = []
        for load, entry, wire in loads:
            cell, _, edges = entry.partition(":")
            for edge in (edges or "rise,fall").split(","):
                if edge not in EDGES:
                    raise Failure(f"unknown edge '{edge}' for {cell}")
                stem = f"{cell}.{edge}" if wire is None else re.sub(r"[^\w.]", "_", f"{load}.{cell}.{edge}")
                jobs.append({"load": load, "cell": cell, "edge": edge, "stem": stem,
                             "wire": wire, "subckt": wire and wire_subckt(wire)})

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
            futures = [pool.submit(characterize, args, job) for job in jobs]
            results = [future.result() for future in futures]
    except Failure as failure:
        print(f"metastability: {failure}", file=sys.stderr)
        return 1

    name, model_corner, vdd, temperature = args.corner
    table = os.path.join(args.out, "metastability.txt")
    failed = 0
    with open(table, "w") as stream:
        stream.write(f"# {name}: models {model_corner}, {vdd} V, {temperature} C, "
                     f"Q load {args.load} fF or the wire named, input ramps {RAMP * 1e12:.0f} ps\n")
        stream.write(f"{'cell':<18} {'edge':<6} {'load':<40} {'point_ps':>10} {'tcq_ps':>8} {'tau_ps':>8} "
                     f"{'window_s':>10} {'points':>6} {'resid_ps':>8} {'stop_ns':>7}\n")
        for result in results:
            points_file = os.path.join(args.out, f"{result['stem']}.csv")
            write_points(points_file, result)
            try:
                figures = fit(result["cell"], result["edge"], result["reference"], result["points"])
            except Failure as failure:
                print(f"metastability: {failure}", file=sys.stderr)
                failed += 1
                continue
            stream.write(f"{result['cell']:<18} {result['edge']:<6} {result['load']:<40} "
                         f"{result['point'] * 1e12:>10.3f} "
                         f"{result['reference'] * 1e12:>8.1f} {figures['tau'] * 1e12:>8.2f} "
                         f"{figures['window']:>10.3e} {figures['used']:>6} "
                         f"{figures['residual'] * 1e12:>8.2f} {result['stop'] * 1e9:>7.3f}\n")
    print(open(table).read(), end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
