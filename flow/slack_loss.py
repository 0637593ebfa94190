#!/usr/bin/env python3
import argparse
import statistics
import sys


def fail(message):
    sys.exit(f"slack_loss: {message}")


def read_slacks(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0] != "endpoint\tslack_ps":
        fail(f"{path} is not an endpoint slack table")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            slacks[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read {line!r}")
    if not slacks:
        fail(f"{path} lists no endpoint")
    return slacks


def unit(endpoint):
    parts = endpoint.split("/")
    return "/".join(parts[:2]) if len(parts) > 2 else parts[0]


parser = argparse.ArgumentParser()
parser.add_argument("global_route")
parser.add_argument("routed")
parser.add_argument("output")
parser.add_argument("--window", type=float, default=30.0)
arguments = parser.parse_args()

estimated = read_slacks(arguments.global_route)
extracted = read_slacks(arguments.routed)
worst_estimated = min(estimated.values())
worst_extracted = min(extracted.values())

# ENDPOINTS NEAR CRITICAL
near = sorted(
    name for name in set(estimated) | set(extracted)
    if estimated.get(name, 1e9) < worst_estimated + arguments.window
    or extracted.get(name, 1e9) < worst_extracted + arguments.window
)
# Both tables stop 150 ps above zero slack, far beyond any change seen
# between the two, so an endpoint near critical on one side must be on the
# other.
missing = [name for name in near if name not in estimated or name not in extracted]
if missing:
    fail(f"{len(missing)} endpoints near critical are in one table only, the first {missing[0]}")

losses = {name: estimated[name] - extracted[name] for name in near}
with open(arguments.output, "w") as table:
    table.write(f"# written by flow/slack_loss.py from {arguments.global_route} and {arguments.routed}\n")
    table.write("endpoint\tglobal_route_ps\trouted_ps\tloss_ps\n")
    for name in sorted(near, key=lambda name: -losses[name]):
        table.write(f"{name}\t{estimated[name]:.2f}\t{extracted[name]:.2f}\t{losses[name]:.2f}\n")

# SUMMARY
values = sorted(losses.values())
print(f"worst slack: global route {worst_estimated:.2f} ps, routed {worst_extracted:.2f} ps")
print(f"endpoints within {arguments.window:.0f} ps of critical: {len(near)}")
print(f"loss: worst {values[-1]:.2f} ps, median {statistics.median(values):.2f} ps, "
      f"best {values[0]:.2f} ps")
negative = [name for name in near if extracted[name] < 0]
if negative:
    print(f"negative once routed: {len(negative)}, "
          f"at most {max(estimated[name] for name in negative):.2f} ps at global route")
units = {}
for name in near:
    units.setdefault(unit(name), []).append(losses[name])
print("unit\tendpoints\tworst_loss_ps\tmean_loss_ps")
for name, unit_losses in sorted(units.items(), key=lambda item: -max(item[1]))[:8]:
    print(f"{name}\t{len(unit_losses)}\t{max(unit_losses):.2f}\t{statistics.mean(unit_losses):.2f}")
