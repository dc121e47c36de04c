#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mtbf.py    mean time between synchronizer failures
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys

SECONDS_PER_YEAR = 365.25 * 24 * 3600

# The resolution constant at which each synchronizer would fall to this
# MTBF is given too, as a margin for what the schematic decks leave out
TARGET_YEARS = 1.0e3

# Pin capacitance differs by edge in the Liberty, and the timer takes the
# larger, so the two loads agree to about 1% and no closer
LOAD_TOLERANCE = 0.02

# ----------------------------------------------------------------------------
# Synchronizers and their data rates
# ----------------------------------------------------------------------------

# Instance, kind of crossing, toggle rate of its input in Hz summed over its
# bits, and the bound that the rate comes from. A reset synchronizer counts
# only the releases of its reset, since assertion is asynchronous.
SYNCHRONIZERS = [
    ("u_core.u_in_queue.u_sync_wr_gray",   "data",  100.0e6, "one pointer step a comp_clk cycle"),
    ("u_core.u_in_queue.u_sync_rd_gray",   "data",  125.0e6, "one pointer step a core_clk cycle"),
    ("u_core.u_out_queue.u_sync_wr_gray",  "data",  125.0e6, "one pointer step a core_clk cycle"),
    ("u_core.u_out_queue.u_sync_rd_gray",  "data",  100.0e6, "one pointer step a comp_clk cycle"),
    ("u_core.u_regs.u_sync_toggle",        "data",  0.833e6, "one toggle a SPI frame of 24 spi_sclk cycles"),
    ("u_core.u_port_rx.u_sync_controls",   "data",  1.667e6, "two register bits, one change a SPI frame each"),
    ("u_core.u_port_tx.u_sync_lock",       "data",  0.833e6, "one register bit, one change a SPI frame"),
    ("u_core.u_mbist.u_request_sync",      "data",  2.0e6,   "one toggle a TAP update, 5 jtag_tck cycles"),
    ("u_core.u_mbist.u_comp_request_sync", "data",  27.8e6,  "one toggle a handshake, 2 comp_clk and 2 core_clk cycles"),
    ("u_core.u_mbist.u_done_sync",         "data",  27.8e6,  "one toggle a handshake, 2 comp_clk and 2 core_clk cycles"),
    ("u_core.u_tap.u_status_sync",         "data",  4.0e6,   "busy and done, one change a TAP update each"),
    ("u_core.u_resets.u_sync_comp_seen",   "data",  7.8e6,   "two changes a datapath reset of 32 core_clk cycles"),
    ("u_core.u_resets.u_sync_core",        "reset", 10.0e6,  "one release a 100 ns rst_n pulse"),
    ("u_core.u_resets.u_sync_comp",        "reset", 10.0e6,  "one release a 100 ns rst_n pulse"),
    ("u_core.u_resets.u_sync_core_jtag",   "reset", 10.0e6,  "one release a 100 ns jtag_trst_n pulse"),
    ("u_core.u_resets.u_sync_core_dp",     "reset", 3.9e6,   "one release a datapath reset of 32 core_clk cycles"),
    ("u_core.u_resets.u_sync_comp_dp",     "reset", 3.9e6,   "one release a datapath reset of 32 core_clk cycles"),
]


def fail(text):
    print("mtbf: " + text, file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_table(path, columns):
    rows = []
    header = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if header is None:
                header = fields
                missing = [name for name in columns if name not in header]
                if missing:
                    fail(f"{path}: no column {' '.join(missing)}")
                continue
            if len(fields) != len(header):
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            rows.append(dict(zip(header, fields)))
    if not rows:
        fail(f"{path}: no rows")
    return rows


def flop_figures(path):
    figures = {}
    for row in read_table(path, ["cell", "edge", "load", "tau_ps", "window_s"]):
        figures[(row["cell"], row["edge"], row["load"])] = (float(row["tau_ps"]) * 1e-12,
                                                            float(row["window_s"]))
    return figures


# The window measured is that of the capturing side of the metastable point.
# The other side is taken as equal, so a data bit's window is the sum of the
# capturing sides of its rising and falling edges, each edge being half of
# its toggles.
def window_of(figures, cell, kind, load):
    edges = ["rise", "fall"] if kind == "data" else ["reset"]
    missing = [edge for edge in edges if (cell, edge, load) not in figures]
    if missing:
        fail(f"no {' '.join(missing)} figures for {cell} with load {load}")
    tau = max(figures[(cell, edge, load)][0] for edge in edges)
    if kind == "data":
        window = figures[(cell, "rise", load)][1] + figures[(cell, "fall", load)][1]
    else:
        window = 2.0 * figures[(cell, "reset", load)][1]
    return tau, window


def complete(figures, cell, kind, load):
    edges = ["rise", "fall"] if kind == "data" else ["reset"]
    return all((cell, edge, load) in figures for edge in edges)


def synchronizer_rows(instance, stages):
    pattern = re.compile(re.escape(instance) + r"\.stage1(\[\d+\])?\$")
    return [row for row in stages if pattern.match(row["first_stage"])]


def log_years(settle, tau, window, period, data_rate):
    return settle / tau / math.log(10) - math.log10(window / period * data_rate) \
        - math.log10(SECONDS_PER_YEAR)


def chip_total(log_rates):
    # Failure rates add, in years to the minus one
    peak = max(log_rates)
    return -(peak + math.log10(sum(10 ** (each - peak) for each in log_rates)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", required=True, help="table of metastability.py at its lumped load")
    parser.add_argument("--wire-flops", required=True, help="table of metastability.py with the wires")
    parser.add_argument("--wires", required=True, help="table of wire.py")
    parser.add_argument("--settle", required=True, help="table of settle.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = flop_figures(args.flops)
    wire_figures = flop_figures(args.wire_flops)
    stages = read_table(args.settle, ["first_stage", "clock", "master", "period", "tcq", "wire",
                                      "launch", "capture", "setup", "uncert", "crpr", "slack", "distance",
                                      "load_ff", "elmore_ps"])
    wires = {row["first_stage"]: row for row in
             read_table(args.wires, ["first_stage", "load", "load_ff", "elmore_ps"])}
    lumped = {load for (_, _, load) in figures}
    if len(lumped) != 1:
        fail(f"{args.flops}: several loads, {' '.join(sorted(lumped))}")
    lumped = lumped.pop()

    # The timer and the SPEF reader must see the same load on every first
    # stage, which catches a capacitance unit read wrongly by either
    for row in stages:
        wire = wires.get(row["first_stage"])
        if wire is None:
            fail(f"{args.wires}: no wire for {row['first_stage']}")
        timer, spef = float(row["load_ff"]), float(wire["load_ff"])
        if abs(timer - spef) > LOAD_TOLERANCE * timer:
            fail(f"{row['first_stage']}: the timer sees {timer:.3f} fF on Q and the SPEF "
                 f"{spef:.3f} fF")

    lines = []
    log_rates = []
    lumped_rates = []
    incomplete = []
    seen = set()
    for instance, kind, data_rate, basis in SYNCHRONIZERS:
        rows = synchronizer_rows(instance, stages)
        if not rows:
            fail(f"no stage pair of {instance} in {args.settle}")
        masters = {row["master"] for row in rows}
        if len(masters) != 1:
            fail(f"{instance}: first stages of several masters, {' '.join(sorted(masters))}")
        master = masters.pop()
        seen.update(row["first_stage"] for row in rows)

        # The bit with the least slack sets the settling time. The flop
        # figures are the larger of those of every wire characterized in the
        # synchronizer, which must include that bit's.
        worst = min(rows, key=lambda row: float(row["slack"]))
        heaviest = max(rows, key=lambda row: float(wires[row["first_stage"]]["load_ff"]))
        period = float(worst["period"]) * 1e-9
        settle = float(worst["slack"]) * 1e-9
        lumped_tau, lumped_window = window_of(figures, master, kind, lumped)
        # A synchronizer whose wire fit failed for an edge is given with the
        # lumped figures, marked, and the script fails at the end
        characterized = {load for (_, _, load) in wire_figures}
        loads = [wires[row["first_stage"]]["load"] for row in rows
                 if wires[row["first_stage"]]["load"] in characterized]
        if wires[worst["first_stage"]]["load"] in loads \
                and all(complete(wire_figures, master, kind, load) for load in loads):
            loaded = [window_of(wire_figures, master, kind, load) for load in loads]
            tau = max(each[0] for each in loaded)
            window = max(each[1] for each in loaded)
            mark = ""
        else:
            incomplete.append(instance)
            tau, window = lumped_tau, lumped_window
            mark = "*"
        # Skew as the check sees it, with the common clock path's derate
        # given back
        skew = round(float(worst["launch"]) - float(worst["capture"]) - float(worst["crpr"]), 3) + 0.0

        if settle <= 0:
            fail(f"{instance}: no settling time left, slack {worst['slack']} ns")
        exponent = settle / tau
        years = log_years(settle, tau, window, period, data_rate)
        lumped_years = log_years(settle, lumped_tau, lumped_window, period, data_rate)
        log_rates.append(-years)
        lumped_rates.append(-lumped_years)

        # Resolution constant at which this synchronizer would fall to the
        # target, with the window held
        tau_limit = settle / math.log(window / period * data_rate * TARGET_YEARS * SECONDS_PER_YEAR)
        lines.append(f"{instance:<38} {worst['clock']:<9} {master:<16} {len(rows):>4} "
                     f"{float(worst['tcq']):>6.3f} {float(worst['wire']):>6.3f} {float(worst['distance']):>7.1f} "
                     f"{float(heaviest['load_ff']):>7.1f} "
                     f"{skew:>6.3f} {float(worst['setup']):>6.3f} {float(worst['uncert']):>6.3f} "
                     f"{float(worst['slack']):>7.3f} "
                     f"{lumped_tau * 1e12:>7.2f} {mark + format(tau * 1e12, '.2f'):>6} {window:>9.2e} "
                     f"{data_rate / 1e6:>8.3f} {exponent:>7.1f} "
                     f"{lumped_years:>9.1f} {years:>10.1f} {tau_limit * 1e12:>7.0f}  {basis}")

    unlisted = [row["first_stage"] for row in stages if row["first_stage"] not in seen]
    if unlisted:
        fail(f"first stages with no data rate: {' '.join(unlisted[:4])}")

    with open(args.out, "w") as stream:
        stream.write(f"{'synchronizer':<38} {'clock':<9} {'master':<16} {'bits':>4} {'tcq':>6} "
                     f"{'wire':>6} {'dist_um':>7} {'load_ff':>7} {'skew':>6} {'setup':>6} {'uncert':>6} "
                     f"{'settle':>7} {'tau_' + lumped:>7} {'tau_ps':>6} "
                     f"{'window_s':>9} {'rate_MHz':>8} {'t/tau':>7} {'log10_' + lumped:>9} {'log10_yr':>10} "
                     f"{'tau_1ky':>7}  basis\n")
        stream.write("\n".join(lines) + "\n")
        stream.write(f"chip: log10 of MTBF in years {chip_total(log_rates):.1f} with the stage wires, "
                     f"{chip_total(lumped_rates):.1f} with {lumped} on Q\n")
        if incomplete:
            stream.write(f"*: no wire fit for every edge, {lumped} figures used for "
                         f"{len(incomplete)} synchronizers, so the chip figure with the wires "
                         f"is incomplete\n")
        stream.write(f"load_ff: heaviest first-stage load of the synchronizer; tau_ps, window_s: "
                     f"flop figures with the stage wires\n")
        stream.write(f"tau_1ky: resolution constant in ps at which a synchronizer's MTBF "
                     f"falls to {TARGET_YEARS:,.0f} years\n")
    print(open(args.out).read(), end="")
    if incomplete:
        fail(f"no flop figures with the wire for every edge of {' '.join(incomplete)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
