#!/usr/bin/env python3
"""Sign-off verdicts"""

import argparse
import os
import re
import sys

SLACK = re.compile(r"^(-?\d+\.\d+)( \(estimate\))?$")
LANE_OFFSET = re.compile(r"^\s+(\S+) less top\s+mean (-?\d+\.\d+) ns")
FLOORPLAN_SUMMARY = re.compile(r"^check_floorplan: (\d+) passed, (\d+) \w+ and listed in signoff/pending, (\d+) failed")


class Unparsed(Exception):
    pass


def say(message):
    print(f"signoff_verdicts: {message}", file=sys.stderr)


def read_lines(path, what):
    if not os.path.isfile(path):
        raise Unparsed(f"no {what} {path}")
    say(f"reading {path}")
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def read_status(path):
    """Exit status of a step, or why it did not run; None without a file."""
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        return handle.read().strip()


def describe(status):
    if status is None:
        return "no exit status"
    return "exit 0" if status == "0" else status


def names(text):
    return [name for name in re.split(r"[,\s]+", text) if name]


def negative(text):
    # A slack printed as -0.000 was negative before rounding
    return text.startswith("-")


# Flat timing: the first list-table of the summary
def list_table(lines, title):
    rows = []
    inside = False
    for line in lines:
        if line.startswith(".. list-table::"):
            if inside:
                break
            inside = line.split("::", 1)[1].strip().startswith(title)
            continue
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith("* - "):
            rows.append([stripped[4:].strip()])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:].strip())
        elif stripped == "-" and rows:
            rows[-1].append("")
    if not rows:
        raise Unparsed(f"no table '{title}'")
    header = rows[0]
    for row in rows[1:]:
        if len(row) != len(header):
            raise Unparsed(f"row {' '.join(row[:2])} has {len(row)} cells, the header {len(header)}")
    return [dict(zip(header, row)) for row in rows[1:]]


def flat_timing(arguments):
    rows = list_table(read_lines(arguments.summary, "summary"), "Flat timing")
    misses = []
    for mode in names(arguments.modes):
        for corner in names(arguments.corners):
            found = [row for row in rows if row.get("Mode") == mode and row.get("Corner") == corner]
            if len(found) != 1:
                raise Unparsed(f"{len(found)} rows for {mode} {corner}")
            row = found[0]
            for check in ("Setup", "Hold"):
                text = row.get(check, "")
                count = row.get(f"{check} failing", "")
                match = SLACK.match(text)
                if not match or not count.isdigit():
                    raise Unparsed(f"{check.lower()} of {mode} {corner} reads '{text}', failing '{count}'")
                say(f"{mode} {corner} {check.lower()} {text} ns, {count} failing")
                if negative(match.group(1)) or int(count):
                    ends = "endpoint" if count == "1" else "endpoints"
                    misses.append(f"{check.lower()} {text} ns {mode} {corner} ({count} {ends})")
    return misses


# Clock skew: each lane's mean arrival less the top's, per corner
def clock_skew(arguments):
    budgets = {}
    for item in arguments.budget:
        corner, value = item.split("=")
        budgets[corner] = float(value)
    modes = names(arguments.modes)
    worst = {}
    for path in arguments.files:
        lines = read_lines(path, "clock skew result")
        title = re.match(r"Clock skew of \S+ with \S+ linked into (.+)$", lines[0]) if lines else None
        corner = next((line.split()[1].rstrip(":") for line in lines if line.startswith("Corner ")), None)
        if not title or corner is None:
            raise Unparsed(f"{path} has no title or corner line")
        if corner not in budgets:
            raise Unparsed(f"{path} is for corner {corner}, which has no budget")
        if not lines[-1].startswith("Run time "):
            raise Unparsed(f"{path} ends before its run time line, so it is cut short")
        lanes = [lane.strip() for lane in title.group(1).split(",")]
        offsets = {}
        mode = None
        for line in lines:
            section = re.match(r"^Mode (\S+), clock (\S+)$", line)
            if section:
                mode = section.group(1)
                continue
            match = LANE_OFFSET.match(line)
            if match and mode:
                offsets.setdefault(mode, {}).setdefault(match.group(1), []).append(float(match.group(2)))
        for mode in modes:
            for lane in lanes:
                values = offsets.get(mode, {}).get(lane)
                if not values:
                    raise Unparsed(f"{path} has no offset of {lane} in mode {mode}")
                for value in values:
                    key = (corner, lane)
                    if key not in worst or abs(value) > abs(worst[key]):
                        worst[key] = value
        say(f"{corner}: " + ", ".join(f"{lane} {worst[(corner, lane)]:+.3f}" for lane in lanes)
            + f" ns, budget {budgets[corner]:.3f}")
    missing = [corner for corner in budgets if not any(key[0] == corner for key in worst)]
    if missing:
        raise Unparsed(f"no result for corner {', '.join(missing)}")
    misses = []
    for corner in budgets:
        over = [f"{lane} {value:+.3f}" for (where, lane), value in sorted(worst.items())
                if where == corner and abs(value) > budgets[corner] + 1e-9]
        if over:
            misses.append(f"{corner} {', '.join(over)} ns against {budgets[corner]:.2f} ns")
    return misses


# Sign-off command: its last SIGNOFF line
def signoff(arguments):
    status = read_status(arguments.status)
    if status and status.startswith("not run"):
        raise Unparsed(status)
    lines = read_lines(arguments.log, "sign-off log")
    verdicts = [line for line in lines if line.startswith("SIGNOFF ")]
    if not verdicts:
        raise Unparsed(f"no verdict ({describe(status)}), log in {arguments.log}")
    words = verdicts[-1].split(None, 3)
    if len(words) < 3:
        raise Unparsed(f"verdict line '{verdicts[-1]}'")
    verdict, name = words[1], words[2].rstrip(":")
    rest = words[3] if len(words) > 3 else ""
    say(f"last verdict line: {verdicts[-1]}")
    if name != arguments.level:
        raise Unparsed(f"the verdict names {name}, not {arguments.level}")
    if verdict == "PASS" and status not in (None, "0"):
        raise Unparsed(f"{describe(status)} after SIGNOFF PASS")
    if verdict == "PASS":
        return []
    return [f"{verdict}{'' if rest.startswith('(') else ':'} {rest}".strip()]


# Floorplan check: its summary line and failed items
def floorplan(arguments):
    status = read_status(arguments.status)
    if status and status.startswith("not run"):
        raise Unparsed(status)
    lines = read_lines(arguments.log, "floorplan check log")
    summary = [FLOORPLAN_SUMMARY.match(line) for line in lines]
    summary = [match for match in summary if match]
    if not summary:
        raise Unparsed(f"no summary line ({describe(status)}), log in {arguments.log}")
    passed, listed, failed = (int(value) for value in summary[-1].groups())
    items = [line.split()[2] for line in lines if line.startswith("check_floorplan: FAIL ")]
    say(f"{passed} passed, {listed} failed and listed, {failed} failed")
    if failed or status not in (None, "0"):
        return [f"FAIL {failed} failed ({', '.join(items)}), {describe(status)}"]
    if listed:
        return [f"OPEN {listed} failed and listed in signoff/pending ({', '.join(items)})"]
    if not passed:
        raise Unparsed("no item passed")
    return []


# Any other step: its exit status
def step(arguments):
    status = read_status(arguments.status)
    if status is None:
        raise Unparsed(f"not run, no {arguments.status}")
    if status.startswith("not run"):
        return [f"FAIL {status}"]
    if status != "0":
        log = os.path.splitext(arguments.status)[0] + ".log"
        return [f"FAIL {status}, log in {log}"]
    return []


def main():
    parser = argparse.ArgumentParser(description="print one sign-off verdict line")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("flat-timing")
    command.add_argument("summary")
    command.add_argument("--modes", default="func,shift")
    command.add_argument("--corners", default="slow,fast")
    command.set_defaults(run=flat_timing, label=lambda arguments: "flat timing")
    command = commands.add_parser("clock-skew")
    command.add_argument("files", nargs="+")
    command.add_argument("--budget", action="append", required=True, help="CORNER=NS")
    command.add_argument("--modes", default="func,shift")
    command.set_defaults(run=clock_skew, label=lambda arguments: "clock skew")
    command = commands.add_parser("signoff")
    command.add_argument("level")
    command.add_argument("log")
    command.add_argument("status")
    command.set_defaults(run=signoff, label=lambda arguments: arguments.level)
    command = commands.add_parser("floorplan")
    command.add_argument("level")
    command.add_argument("log")
    command.add_argument("status")
    command.set_defaults(run=floorplan, label=lambda arguments: f"{arguments.level} floorplan")
    command = commands.add_parser("step")
    command.add_argument("name")
    command.add_argument("status")
    command.set_defaults(run=step, label=lambda arguments: arguments.name)
    arguments = parser.parse_args()
    label = arguments.label(arguments)

    # Anything that cannot be read is a failure, and so is a fault of this script
    try:
        misses = arguments.run(arguments)
    except Unparsed as error:
        misses = [f"FAIL {error}"]
    except Exception as error:
        misses = [f"FAIL {type(error).__name__} in the parser: {error}"]
    if not misses:
        print(f"signoff: {label} PASS")
        return 0
    first = misses[0]
    if not first.startswith(("FAIL", "OPEN", "PARTIAL", "ERROR")):
        first = f"FAIL {first}"
    print(f"signoff: {label} {'; '.join([first] + misses[1:])}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
