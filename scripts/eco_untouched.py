#!/usr/bin/env python3
"""Signal nets whose routing the timing ECO changed without listing them as rerouted."""
import argparse
import sys


def fail(message):
    print(f"eco_untouched: {message}")
    sys.exit(1)


def routes(path):
    """The text of each regular net's statement in the NETS section of a DEF file."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path}: no NETS section")
    nets = {}
    for statement in text[text.index("\n", start + 1):end].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"{path}: unparsed net statement '{' '.join(words[:6])}'")
        nets[words[1]] = " ".join(words[2:])
    if not nets:
        fail(f"{path}: no nets")
    return nets


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("before", help="DEF of the routed database before the ECO")
parser.add_argument("after", help="DEF of the database that the ECO wrote")
parser.add_argument("rerouted", help="the ECO's list of the nets that it rerouted, one a line")
args = parser.parse_args()

try:
    listed = {line.strip() for line in open(args.rerouted) if line.strip()}
except OSError as error:
    fail(f"cannot read {args.rerouted}: {error.strerror}")
before = routes(args.before)
after = routes(args.after)

changed = sorted(name for name in before.keys() & after.keys()
                 if name not in listed and before[name] != after[name])
print(f"eco_untouched: {len(before.keys() & after.keys())} nets in both, {len(listed)} listed as rerouted, "
      f"{len(after.keys() - before.keys())} new, {len(before.keys() - after.keys())} removed")
for name in changed[:20]:
    print(f"  changed: {name}")
if changed:
    fail(f"FAIL, {len(changed)} nets changed that the ECO did not list")
print("eco_untouched: PASS, only listed nets changed")
