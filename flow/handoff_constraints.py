#!/usr/bin/env python3
# Hand-off constraints with their clock arrivals

import argparse
import subprocess
import sys

SLACK_TOLERANCE_PS = 0.01
ARRIVAL_TOLERANCE_PS = 0.05


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


def read_figures(path):
    # Figures of one session: plain keys, and a clock line each
    figures = {"clocks": {}}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "clock":
                if len(words) % 2:
                    fail(f"unreadable clock line in {path}: {line.strip()}")
                figures["clocks"][words[1]] = dict(zip(words[2::2], words[3::2]))
            elif len(words) == 2:
                figures[words[0]] = words[1]
            else:
                fail(f"unreadable line in {path}: {line.strip()}")
    for key in ("level", "mode", "corner", "setup_slack_ps", "hold_slack_ps"):
        if key not in figures:
            fail(f"{path} has no {key}")
    if not figures["clocks"]:
        fail(f"{path} has no clock arrival")
    return figures


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode or status.returncode:
        fail("git cannot name the commit")
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def write(arguments):
    sessions = [read_figures(path) for path in arguments.figures]
    corners = [session["corner"] for session in sessions]
    if corners[0] != "SS":
        fail(f"the first figures are of {corners[0]}, not of SS, where the file was written")
    for session in sessions:
        if (session["level"], session["mode"]) != (arguments.level, arguments.mode):
            fail(f"figures of {session['level']} {session['mode']} given for {arguments.level} {arguments.mode}")
    clocks = list(sessions[0]["clocks"])

    # Header
    rows = []
    for clock in clocks:
        for session in sessions:
            if clock not in session["clocks"]:
                fail(f"no arrival of {clock} at {session['corner']}")
            figures = session["clocks"][clock]
            rows.append((clock, session["corner"], figures["mean_ps"], figures["reference_ps"],
                         f"{figures['nearest_pin']} ({figures['nearest_ps']})"))
    widths = [max(len(str(row[column])) for row in rows + [("Clock", "Corner", "Mean", "Reference", "")])
              for column in range(5)]
    table = [
        "#   " + "  ".join(text.ljust(width) for text, width in
                         zip(("Clock", "Corner", "Mean", "Reference", "Nearest register at the corner"), widths)).rstrip()
    ]
    for row in rows:
        table.append("#   " + "  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    references = [f"#   {clock}: {sessions[0]['clocks'][clock]['reference_pin']}" for clock in clocks]
    slacks = [
        f"#   {session['corner']}: setup {float(session['setup_slack_ps']):.1f}, "
        f"hold {float(session['hold_slack_ps']):.1f}"
        for session in sessions
    ]
    header = [
        f"# {arguments.level} constraints, mode {arguments.mode}",
        "#",
        f"# Written from {arguments.source} with SIGNOFF_MODE={arguments.mode} by OpenSTA's",
        "# write_sdc, in an OpenROAD session on the final layout with its parasitics",
        f"# at SS and propagated clocks (make handoff, commit {commit()}). The file",
        "# sources no script. Times are in ps and capacitances in fF.",
        *[f"# The constraints were read with {setting} as well." for setting in arguments.setting],
        "#",
        "# Port budgets count from the mean arrival of the clock at the block's",
        "# registers, not from the clock pin. Each input and output delay names the",
        "# register nearest that mean at SS as its -reference_pin, so a timer that",
        "# reads the block's netlist and parasitics with propagated clocks gives each",
        "# corner its own arrival. Arrivals below are the rising edge's latency in",
        "# ps from the edge at the driving cell that these constraints put on the",
        "# clock pin, midway between early and late. Reference is the arrival at the",
        "# reference register named below the table.",
        "#",
        *table,
        "#",
        "# Reference registers:",
        *references,
        "#",
        "# A neighbour on these ports receives its clock at the mean arrival of the",
        "# corner. Where the block is timed from its abstract and timing model, which",
        "# hold no register, count each budget from the clock pin plus that mean.",
        "# The figures are not given as set_clock_latency, which with propagated",
        "# clocks would count the tree twice.",
        "#",
        "# OpenSTA passes no rising edge through the kit's clock gate once case",
        "# analysis holds its enable at 1. The sessions that wrote and checked this",
        "# file set ENA and SE of every ICG to unknown (set_logic_dc) before reading",
        "# it, as the flat timing does, and that setting is left out here.",
        "#",
        "# Worst slack in ps with these constraints and the same parasitics:",
        *slacks,
        "",
    ]
    with open(arguments.body) as body, open(arguments.out, "w") as output:
        output.write("\n".join(header))
        output.write(body.read())
    print(f"handoff: wrote {arguments.out}")


def check(arguments):
    # The written file must time as the signed-off SDC did, at the same corner
    expected = read_figures(arguments.expected)
    actual = read_figures(arguments.actual)
    label = f"{expected['level']} {expected['mode']} at {expected['corner']}"
    failures = []
    for key in ("setup_slack_ps", "hold_slack_ps"):
        if abs(float(expected[key]) - float(actual[key])) > SLACK_TOLERANCE_PS:
            failures.append(f"{key} {actual[key]} against {expected[key]}")
    for clock, figures in expected["clocks"].items():
        read_back = actual["clocks"].get(clock)
        if read_back is None:
            failures.append(f"no arrival of {clock}")
            continue
        for key in ("mean_ps", "reference_ps"):
            if abs(float(figures[key]) - float(read_back[key])) > ARRIVAL_TOLERANCE_PS:
                failures.append(f"{clock} {key} {read_back[key]} against {figures[key]}")
        if figures["reference_pin"] != read_back["reference_pin"]:
            failures.append(f"{clock} counts from {read_back['reference_pin']}, not {figures['reference_pin']}")
    if failures:
        fail(f"the written constraints of {label} time otherwise: {'; '.join(failures)}")
    print(f"handoff: the written constraints of {label} time as the signed-off ones: "
          f"setup {actual['setup_slack_ps']} ps, hold {actual['hold_slack_ps']} ps")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--level", required=True)
    writer.add_argument("--mode", required=True)
    writer.add_argument("--source", required=True)
    writer.add_argument("--body", required=True)
    writer.add_argument("--figures", nargs="+", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("--setting", action="append", default=[],
                        help="a setting besides the mode that the constraints were read with, NAME=VALUE")
    checker = commands.add_parser("check")
    checker.add_argument("--expected", required=True)
    checker.add_argument("--actual", required=True)
    arguments = parser.parse_args()
    if arguments.command == "write":
        write(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
