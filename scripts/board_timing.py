#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import re
import sys
import textwrap


def fail(text):
    print(f"FAIL board_timing: {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


# SIGN-OFF RUN

def corners_of(run, mode):
    folder = os.path.join(run, "timing", mode)
    if not os.path.isdir(folder):
        fail(f"{folder} is missing, so the run has no timing of mode {mode}")
    names = sorted(os.listdir(folder))
    found = {}
    for role in ("slow", "fast"):
        match = [name for name in names if name.startswith(role)]
        if not match:
            fail(f"{folder} holds no {role} corner")
        found[role] = match[0]
    return found


def slacks(run, mode, corner):
    rows = []
    for line in read(os.path.join(run, "timing", mode, corner, "sta.tsv")).splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 7:
            rows.append({"delay": fields[1], "check": fields[2], "slack": float(fields[4]),
                         "end": fields[5], "start": fields[6]})
    if not rows:
        fail(f"no slack in {run}/timing/{mode}/{corner}/sta.tsv")
    return rows


def constraints(run, mode, corner):
    """The SDC as the timer held it in the run, one command a line."""
    text = read(os.path.join(run, "timing", mode, corner, "effective.sdc")).replace("\\\n", " ")
    return [re.sub(r"\s+", " ", line).strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def ports_named(line):
    return re.findall(r"get_ports \{([^}]*)\}", line)


def port_delays(lines, kind):
    """{port: [(min or max, value, clock, edge)]} of set_input_delay or set_output_delay."""
    found = {}
    for line in lines:
        if not line.startswith(f"set_{kind}_delay "):
            continue
        value = float(line.split()[1])
        clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line).group(1)
        edge = "falling" if "-clock_fall" in line else "rising"
        side = "min" if " -min" in line else "max"
        for port in ports_named(line):
            found.setdefault(port, []).append((side, value, clock, edge))
    return found


def clocks(run, mode, corner, lines):
    """Period and uncertainty of each clock, the periods as the timer derived them."""
    found = {}
    for line in read(os.path.join(run, "timing", mode, corner, "sta.tsv")).splitlines():
        fields = line.split("\t")
        if fields[0] == "clock":
            found[fields[1]] = {"period": float(fields[2])}
    for line in lines:
        match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", line)
        if match and match.group(3) in found:
            found[match.group(3)][match.group(1)] = float(match.group(2))
    return found


def max_delays(lines):
    """[(value, from ports, to ports)] of set_max_delay."""
    found = []
    for line in lines:
        if line.startswith("set_max_delay "):
            value = float(line.split()[-1])
            start = re.search(r"-from \[get_ports \{([^}]*)\}\]", line)
            end = re.search(r"-to \[get_ports \{([^}]*)\}\]", line)
            found.append((value, start.group(1) if start else None, end.group(1) if end else None))
    return found


def cases(lines):
    return {ports_named(line)[0]: line.split()[1] for line in lines if line.startswith("set_case_analysis ")}


# INTERFACE SPECIFICATION
# Each rule is read from the interface specification, so that the sheet follows it. A rule that is no
# longer found stops the generator, since its wording or its figure has changed. The specification gives
# the reset's length in ns at 120 MHz, so the sheet gives it at the run's own CLK and TS_CLK periods.

RULES = [
    ("RST_N low", r"must stay low for at least (\d+) CLK cycles and (\d+) TS_CLK cycles with both clocks running, "
                  r"(\d+) ns at the nominal rates",
     "at least {0} CLK and {1} TS_CLK cycles with both clocks running ({reset_ns:g} ns at this grade's clocks)"),
    ("first word after RST_N", r"The first word may be sent on the (\w+) TS_CLK rising edge after RST_N rises "
                               r"\(at least (\d+) ns\)\. It must also wait until the (\w+) TS_CLK rising edge "
                               r"after the (\w+) CLK rising edge after RST_N rises",
     "on the {0} TS_CLK rising edge after RST_N rises or later (at least {1} ns), and not before the {2} TS_CLK "
     "rising edge after the {3} CLK rising edge after RST_N rises"),
    ("TS_CLK around a burst", r"TS_CLK must run for at least (\d+) cycles after RST_N rises before the first word, "
                              r"and for at least (\d+) cycles after the last word of a burst",
     "runs at least {0} cycles after RST_N rises and {1} cycles after the last word of a burst"),
    ("first SPI frame after RST_N", r"A frame that begins \(SPI_CS_N falling\) at least (\d+) CLK cycles after "
                                    r"RST_N rises, with SPI_CS_N high for at least (\d+) ns and at least (\w+) CLK "
                                    r"periods before it, is taken",
     "a frame begun {0} CLK cycles or more after RST_N rises, after SPI_CS_N high for at least {1} ns and {2} CLK "
     "periods, is taken; an earlier one is taken or ignored whole"),
    ("SPI_CS_N between frames", r"SPI_CS_N must stay high for at least (\d+) ns between frames",
     "high for at least {0} ns"),
    ("SCLK", r"runs in mode 0 \(SCLK idles low\) at up to (\d+) MHz", "mode 0, at most {0} MHz"),
    ("soft reset", r"taken within (\d+) CLK cycles of bit 24 of the CTRL write\. The datapath is out of reset "
                   r"(\d+) CLK cycles after that bit",
     "the next pixel start may follow {1} CLK cycles after bit 24 of the CTRL write (taken within {0})"),
]


def rules(path, periods):
    text = re.sub(r"\s+", " ", read(path).replace("``", ""))
    found = []
    for name, pattern, phrase in RULES:
        match = re.search(pattern, text)
        if not match:
            fail(f"{path} no longer states the rule for {name}")
        reset_ns = None
        if name == "RST_N low":
            longest = max(int(match.group(1)) * periods["CLK"], int(match.group(2)) * periods["TS_CLK"])
            reset_ns = math.ceil(round(longest, 3))
        found.append((name, phrase.format(*match.groups(), reset_ns=reset_ns)))
    skew = re.search(r"At the pads they may lead or lag RES_CLK by at most ([\d.]+) ns", text)
    if not skew:
        fail(f"{path} no longer states the RES data-to-clock skew limit")
    return found, float(skew.group(1))


def held_pin_rule(path):
    """When the tester may change the pins that the test modes hold constant."""
    text = re.sub(r"\s+", " ", read(path).replace("``", ""))
    match = re.search(r"SCAN_EN and RST_N are constant within shift and within capture.*? They may change only from "
                      r"([\d.]+) ns after a CLK rising edge at the pins to ([\d.]+) ns before the next one, whether "
                      r"or not CLK stops between them", text)
    if not match:
        fail(f"{path} no longer states when SCAN_EN and RST_N may change in the test modes")
    return float(match.group(1)), float(match.group(2))


# RES SKEW
# scripts/res_skew.tcl times the flat chip on the run's own netlist and parasitics.

def skew(path, run, period):
    text = read(path)
    files = re.search(r"^parasitics: chip (\S+), partition (\S+)", text, re.M)
    if not files or not os.path.realpath(files.group(1)).startswith(os.path.realpath(run) + os.sep):
        fail(f"{path} was not timed with the parasitics of {run}")
    timed = re.search(r"^constraints: CLK at ([\d.]+) ns", text, re.M)
    if not timed or abs(float(timed.group(1)) - period) > 0.0005:
        fail(f"{path} was not timed with CLK at {period:.3f} ns")
    verdict = re.search(r"^(PASS|FAIL) res_skew (\S+) (\S+) (-?[\d.]+) ns at (\S+)", text, re.M)
    pads = re.findall(r"^\s+(\S+)\s+data minus clock ([+-][\d.]+) to ([+-][\d.]+) ns", text, re.M)
    if not verdict or not pads:
        fail(f"{path} holds no RES skew figure")
    at = re.sub(r"_(\d+)$", r"[\1]", verdict.group(5))
    return {"lead": min(float(low) for _, low, _ in pads), "lag": max(float(high) for _, _, high in pads),
            "worst": float(verdict.group(4)), "at": at, "lanes": os.path.dirname(os.path.dirname(files.group(2)))}


# FIGURES

def matches(name, patterns):
    return any(re.fullmatch(pattern, name) for pattern in patterns)


def worst(rows, delay, checks, starts=None, ends=None):
    """Worst slack of the rows that start or end at the ports named, and whether one rests on an abstract."""
    chosen = [row for row in rows if row["delay"] == delay and row["check"] in checks and
              (starts is None or matches(row["start"], starts)) and (ends is None or matches(row["end"], ends))]
    if not chosen:
        return None
    row = min(chosen, key=lambda row: row["slack"])
    estimate = any(re.match(r"(u_lanes|u_ptmon)/|MON_", row[side]) for side in ("start", "end"))
    return row["slack"], estimate


def cell(figure):
    if figure is None:
        return "not timed"
    value, estimate = figure
    return f"{value:+.3f}" + (" (estimate)" if estimate else "")


def paragraph(text):
    return textwrap.wrap(text, 100, break_on_hyphens=False) + [""]


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return lines + [""]


def budget(delays, port_patterns, kind):
    """The budget at the pins of a group of ports, as one phrase, or None where they differ."""
    found = {tuple(sorted(values)) for port, values in delays.items() if matches(port, port_patterns)}
    if len(found) != 1:
        return None
    values = dict((side, (value, clock, edge)) for side, value, clock, edge in next(iter(found)))
    low, clock, edge = values["min"]
    high = values["max"][0]
    if kind == "input":
        return f"input delay max {high:g}, min {low:g} ns after {clock} {edge}"
    return f"output delay max {high:g}, min {low:g} ns against {clock} {edge}"


def tester_window(delays, mode):
    """The one window (min, max) in ns after CLK rising that every port's budget gives in a test mode."""
    windows = set()
    for port, values in delays.items():
        sides = {side: (value, clock, edge) for side, value, clock, edge in values}
        if set(sides) != {"min", "max"} or {found[1:] for found in sides.values()} != {("CLK", "rising")}:
            fail(f"{port} has no budget against CLK rising in the {mode} mode")
        windows.add((sides["min"][0], sides["max"][0]))
    if len(windows) != 1:
        fail(f"the ports' budgets differ in the {mode} mode, so no one tester window can be given")
    return windows.pop()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--skew", nargs=2, metavar=("SLOW_LOG", "FAST_LOG"), required=True)
    parser.add_argument("--period", type=float, required=True, help="the speed grade's CLK period in ns")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--sdc", default="constraints/lrp_chip.sdc")
    parser.add_argument("--out", default="doc/board_timing.rst")
    args = parser.parse_args()

    run = args.run.rstrip("/")
    report = json.loads(read(os.path.join(run, "report.json")))
    if report.get("top") != "lrp_chip":
        fail(f"{run} is a sign-off run of {report.get('top')}, not of the chip")
    name = report["name"]
    period = report.get("figures", {}).get("period_ns")
    if period is None or abs(period - args.period) > 0.0005:
        fail(f"sign-off run {name} ({run}) timed CLK at {period} ns, not the grade's {args.period:.3f} ns")
    grade = f"{1000.0 / args.period:.0f} MHz"
    shown = os.path.relpath(run) if not os.path.relpath(run).startswith("..") else run
    source = f"sign-off run {name} ({shown})"

    corners = {mode: corners_of(run, mode) for mode in ("func", "shift", "capture")}
    rows = {(mode, role): slacks(run, mode, corner) for mode, found in corners.items() for role, corner in found.items()}
    held = {mode: constraints(run, mode, found["slow"]) for mode, found in corners.items()}
    inputs = port_delays(held["func"], "input")
    outputs = port_delays(held["func"], "output")
    found = clocks(run, "func", corners["func"]["slow"], held["func"])
    spec_rules, skew_limit = rules(args.interface, {clock: found[clock]["period"] for clock in ("CLK", "TS_CLK")})
    held_window = held_pin_rule(args.interface)
    skews = {"slow": skew(args.skew[0], run, args.period), "fast": skew(args.skew[1], run, args.period)}

    timed = report.get("inputs", {}).get(args.sdc)
    checkout = hashlib.sha256(read(args.sdc).encode()).hexdigest()

    def figures(delay_checks, **where):
        found = []
        for delay, checks in delay_checks:
            for role in ("slow", "fast"):
                found.append(cell(worst(rows[(where.get("mode", "func"), role)], delay, checks,
                                        where.get("starts"), where.get("ends"))))
        return found

    data = [("max", ("setup", "latch setup")), ("min", ("hold", "latch hold"))]
    release = [("max", ("recovery",)), ("min", ("removal",))]
    sent = [("max", ("output setup", "setup")), ("min", ("output hold", "hold"))]
    header = ["signal", "budget at the pins", "setup slow (ns)", "setup fast (ns)", "hold slow (ns)", "hold fast (ns)"]
    widths = [16, 36, 12, 12, 12, 12]

    title = f"Board timing sheet at {grade}"
    out = [title, "=" * len(title), ""]
    out += paragraph(f"This sheet is generated by ``scripts/board_timing.py`` (``make board-timing``) from the chip's "
                     f"{source}, signoff {report.get('version', '?')}, verdict {report.get('verdict', '?')}. It is "
                     "regenerated from each release run and is not edited by hand. It holds for the speed grade "
                     f"with CLK at {args.period:.3f} ns ({grade}), and RES_CLK at half that rate.")
    if timed and timed != checkout:
        out += paragraph(f"Note that the run timed a version of ``{args.sdc}`` other than the one in this checkout "
                         f"(sha256 {timed[:12]} against {checkout[:12]}), and the budgets below are those of the run.")
    out += paragraph("The board drives and samples every digital pin at 3.3 V into 10 pF. Budgets are the constraints "
                     "that the run timed, given at the pins against the clock at its own pin. Slack is sign-off's, with "
                     "extracted parasitics and 5% OCV, at the registers behind each pin, in the functional mode unless "
                     "a table says otherwise. A positive slack is time that the board may use beyond its budget.")

    # CLOCKS
    clock_rows = []
    for clock in ("CLK", "TS_CLK", "SCLK", "RES_CLK"):
        one = found[clock]
        arrival = []
        for role in ("slow", "fast"):
            key = f"clock_arrival_{'RES_CLK_DIV' if clock == 'RES_CLK' else clock}_func_{corners['func'][role]}_ns"
            value = report["figures"].get(key)
            arrival.append(f"{value:.3f}" if value is not None else "not measured")
        clock_rows.append([clock, f"{one['period']:.3f}", f"{one.get('setup', 0):.2f} / {one.get('hold', 0):.2f}"] + arrival)
    clock_rows[-1][0] = "RES_CLK (out)"
    out += ["Clocks", "------", ""]
    out += table(f"Clocks, {source}", ["clock", "period (ns)", "uncertainty setup / hold (ns)",
                                       "insertion slow (ns)", "insertion fast (ns)"], clock_rows, [18, 14, 22, 18, 18])
    out += paragraph("Insertion is the mean arrival at the port registers of each clock, as sign-off measures it. For "
                     "RES_CLK it is that of RES_CLK_DIV, whose registers launch RES_D and RES_VLD on the edge that "
                     "leaves as RES_CLK.")

    # TIMESTAMP PORT
    out += ["Timestamp port", "--------------", ""]
    ts_rows = []
    for signal, ports in (("TS_D[15:0]", [r"TS_D\[\d+\]"]), ("TS_VLD", ["TS_VLD"])):
        ts_rows.append([signal, budget(inputs, ports, "input")] + figures(data, starts=ports))
    out += table(f"Timestamp port, {source}", header, ts_rows, widths)

    # RESULT PORT
    out += ["Result port", "-----------", ""]
    res_rows = []
    for signal, ports in (("RES_D[7:0]", [r"RES_D\[\d\]"]), ("RES_VLD", ["RES_VLD"])):
        res_rows.append([signal, budget(outputs, ports, "output")] + figures(sent, ends=ports))
    out += table(f"Result port, {source}", header, res_rows, widths)
    skew_rows = [[role, f"{skews[role]['lead']:+.3f} to {skews[role]['lag']:+.3f}", f"{skews[role]['worst']:.3f}",
                  skews[role]["at"], f"{skew_limit:.1f}"] for role in ("slow", "fast")]
    out += table(f"RES data minus RES_CLK at the pads, scripts/res_skew.tcl on the netlist and parasitics of {source}",
                 ["corner", "range (ns)", "worst (ns)", "at", "limit (ns)"], skew_rows, [12, 24, 14, 20, 14])
    out += paragraph("The skew compares late arrivals with late ones and early with early, on both data edges. The "
                     f"partition is timed from its own routed netlist and parasitics ({skews['slow']['lanes']}).")

    # SPI PORT
    out += ["SPI port", "--------", ""]
    spi_rows = [
        ["SPI_MOSI", budget(inputs, ["SPI_MOSI"], "input")] + figures(data, starts=["SPI_MOSI"]),
        ["SPI_CS_N", budget(inputs, ["SPI_CS_N"], "input") + ", recovery and removal at the shift state"]
        + figures(release, starts=["SPI_CS_N"]),
        ["SPI_MISO", budget(outputs, ["SPI_MISO"], "output")] + figures(sent, ends=["SPI_MISO"]),
    ]
    out += table(f"SPI port, {source}", header, spi_rows, widths)
    out += paragraph("SPI_CS_N releases the shift state's reset on its falling edge, so its figures are recovery and "
                     "removal against SCLK rising. It also reaches a synchronizer into CLK for the release of the lock "
                     "after RST_N, which the reset table bounds.")

    # RESET AND INTERRUPT
    out += ["Reset and interrupt", "-------------------", ""]
    bounds = max_delays(held["func"])
    reset_bound = next((value for value, start, end in bounds if start == "RST_N"), None)
    irq_bound = next((value for value, start, end in bounds if end == "IRQ"), None)
    cs_bound = next((value for value, start, end in bounds if start == "SPI_CS_N"), None)
    if reset_bound is None or irq_bound is None:
        fail("the run holds no bound on RST_N or on IRQ")
    bounded = [("max", ("recovery", "setup", "latch setup"))]
    reset_rows = [
        ["RST_N", f"at most {reset_bound:g} ns from the pin to each register it reaches"] + figures(bounded, starts=["RST_N"]),
        ["SPI_CS_N to CLK", f"at most {cs_bound:g} ns from SCLK falling to the CLK synchronizer"]
        + figures(bounded, starts=["SPI_CS_N"], ends=[r".*u_cs_n_sync.*"]),
        ["IRQ", f"at most {irq_bound:g} ns from the IRQ register's clock pin to the pin"] + figures(bounded, ends=["IRQ"]),
    ]
    out += table(f"Reset and interrupt, {source}", ["signal", "bound", "slack slow (ns)", "slack fast (ns)"],
                 reset_rows, [16, 52, 16, 16])
    out += paragraph("RST_N asserts asynchronously, SPI_CS_N meets CLK through a synchronizer and IRQ is read as a "
                     "level, so none of them has a hold check. Their bounds count from the pin or the register with "
                     "no clock latency, and the slack is that of setup or recovery.")

    # TEST PORTS
    out += ["Test ports", "----------", ""]
    test_rows = []
    for mode in ("shift", "capture"):
        delays_in = port_delays(held[mode], "input")
        delays_out = port_delays(held[mode], "output")
        for signal, ports, kind in (("TS_D[7:0] (scan-in)", [r"TS_D\[[0-7]\]"], "input"),
                                    ("TS_D[15:8], TS_VLD, SPI inputs", [r"TS_D\[([89]|1[0-5])\]", "TS_VLD",
                                                                         "SPI_MOSI", "SPI_CS_N"], "input"),
                                    ("RES_D[7:0] (scan-out)", [r"RES_D\[\d\]"], "output"),
                                    ("RES_VLD, IRQ, SPI_MISO", ["RES_VLD", "IRQ", "SPI_MISO"], "output")):
            where = {"starts": ports} if kind == "input" else {"ends": ports}
            phrase = budget(delays_in if kind == "input" else delays_out, ports, kind)
            test_rows.append([f"{signal}, {mode}", phrase] + figures(data if kind == "input" else sent, mode=mode, **where))
    out += table(f"Test modes, {source}", header, test_rows, widths)
    held_values = {mode: cases(held[mode]) for mode in held}
    phrases = [f"{mode}: " + ", ".join(f"{port} {value}" for port, value in sorted(held_values[mode].items()))
               for mode in ("func", "shift", "capture")]
    period = clocks(run, "shift", corners["shift"]["slow"], held["shift"])["CLK"]["period"]
    out += paragraph(f"In the test modes CLK has a period of {period:g} ns and every port is timed against it. The "
                     "constraints hold some pins constant in each mode, so no path from them is timed ("
                     + "; ".join(phrases) + "). The scan-out paths start inside the partition, whose Liberty view "
                     "stands in for it in the run.")
    windows = {mode: (tester_window(port_delays(held[mode], "input"), mode),
                      tester_window(port_delays(held[mode], "output"), mode)) for mode in ("shift", "capture")}
    if windows["shift"] != windows["capture"]:
        fail("the budgets of shift and capture differ, so no one tester window can be given")
    (in_min, in_max), (out_min, out_max) = windows["shift"]
    strobe_end = f"{period + out_min:g} ns after it" + (", the next rising edge" if out_min == 0 else "")
    out += paragraph("A tester applies each input at a programmed time in the cycle, to within its edge placement "
                     "accuracy, and strobes each output at a programmed time. These budgets hold for a test program "
                     f"that changes every input from {in_min:g} ns to {in_max:g} ns after a CLK rising edge at the "
                     f"pins ({100 * in_max / period:g}% of the cycle), its edge placement accuracy included, and "
                     f"strobes every output from {period - out_max:g} ns after a rising edge to {strobe_end}. A "
                     "program that places an input edge at the rising edge itself must keep its placement error "
                     "after that edge.")
    out += paragraph(f"TEST_MODE stays at 1 for the whole test. SCAN_EN and RST_N may change only from "
                     f"{held_window[0]:g} ns after a CLK rising edge at the pins to {held_window[1]:g} ns before the "
                     "next one, whether or not CLK stops between them, as the interface specification states "
                     "(section Test modes), because the constraints time neither of them in the modes that hold "
                     "them.")

    # RESET AND FIRST ACCESS
    out += ["Reset and first access", "----------------------", ""]
    out += table("From the interface specification, sections Resets, Timestamp port and SPI port", ["rule", "value"],
                 [[name, value] for name, value in spec_rules], [30, 70])

    # ESTIMATES
    out += ["Estimates", "---------", ""]
    out += paragraph("A figure marked as an estimate rests on a path that starts or ends inside the partition, which "
                     "the run times through its Liberty view. MON_A and MON_B are analog and not timed, and the "
                     "monitor behind them has a typical view only, so the sheet gives no figure for them.")

    text = "\n".join(out).rstrip() + "\n"
    if "\n     - None\n" in text:
        fail("a budget could not be read from the run's constraints")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"board_timing: wrote {args.out} from {source}")


if __name__ == "__main__":
    main()
