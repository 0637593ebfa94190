#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"clone_table: {message}")


def flop_name(pin):
    # The table gives the output pin with the netlist's escapes, as in
    # g_lane\[0\].u_lane/a_s18\[3\]$_DFF_P_/QN. Patterns are written against
    # the register name alone (g_lane[0].u_lane/a_s18[3]).
    instance = pin.replace("\\", "").rsplit("/", 1)[0]
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines:
        fail(f"{path} is empty")

    header = lines[0].split("\t")
    if header[:2] != ["register", "sinks"]:
        fail(f"{path} is not a fanout table (header {lines[0]!r})")
    if header != ["register", "sinks", "slack_ps"]:
        fail(f"{path} has no slack_ps column")

    outputs = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path} line {number}: expected 3 columns, found {len(fields)}")
        pin, sinks, slack = fields
        try:
            sinks = int(sinks)
            slack = None if slack == "-" else float(slack)
        except ValueError:
            fail(f"{path} line {number}: cannot read {line!r}")
        outputs.append((flop_name(pin), pin, sinks, slack))

    if not outputs:
        fail(f"{path} lists no flop")
    if all(slack is None for _, _, _, slack in outputs):
        fail(f"{path} has no slack, so it was written without parasitics")
    return outputs


def compile_pattern(text):
    # A pattern is a regular expression when it starts with "re:". Otherwise
    # only * and ? are wildcards, so the brackets of bus indices are literal.
    if text.startswith("re:"):
        try:
            return re.compile(text[3:])
        except re.error as error:
            fail(f"bad expression {text!r}: {error}")
    wildcards = {"*": ".*", "?": "."}
    return re.compile("".join(wildcards.get(char, re.escape(char)) for char in text))


def read_patterns(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    rows = []
    for number, line in enumerate(lines, start=1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) < 2 or not all(fields):
            fail(f"{path} line {number}: expected a label and at least one pattern")
        rows.append((fields[0], [(text, compile_pattern(text)) for text in fields[1:]]))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Worst sinks and SS setup slack of each cloned register, from a flop_fanout table.")
    parser.add_argument("table", help="FANOUT_TABLE written by checks/flop_fanout.tcl with SPEF")
    parser.add_argument("patterns", help="label and patterns of each register, tab separated")
    arguments = parser.parse_args()

    outputs = read_table(arguments.table)
    registers = read_patterns(arguments.patterns)

    # EVERY PATTERN MUST MATCH
    unmatched = []
    results = []
    for label, patterns in registers:
        matched = {}
        for text, pattern in patterns:
            hits = [output for output in outputs if pattern.fullmatch(output[0])]
            if not hits:
                unmatched.append(f"{label}: {text}")
            for output in hits:
                matched[output[1]] = output
        results.append((label, list(matched.values())))
    if unmatched:
        fail("patterns that match no flop in " + arguments.table + ":\n  " + "\n  ".join(unmatched))

    # ONE LINE A REGISTER
    rows = []
    for label, matched in results:
        worst_sinks = max(sinks for _, _, sinks, _ in matched)
        slacks = [slack for _, _, _, slack in matched if slack is not None]
        worst_slack = f"{min(slacks):.1f}" if slacks else "--"
        rows.append([label, str(len(matched)), str(worst_sinks), worst_slack])
    print(rst_table(["register", "outputs", "sinks", "slack (ps)"], rows))


if __name__ == "__main__":
    main()
