# Layout netlist for the equivalence check

import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
parser.add_argument("--tie-open", action="append", default=[], metavar="CELLS/PIN")
args = parser.parse_args()

with open(args.source) as channel:
    text = channel.read()

# take the ports off the module header
header = re.search(r"^module\s+\w+\s*\(([^;]*)\);", text, re.M)
if not header:
    sys.exit(f"equiv: no module header in {args.source}")
ports = header.group(1).split(",")
kept = [port for port in ports if port.strip() not in args.remove_port]
if len(ports) - len(kept) != len(args.remove_port):
    sys.exit(f"equiv: {args.source} lacks some of the ports {' '.join(args.remove_port)}")
text = text[:header.start(1)] + ",".join(kept) + text[header.end(1):]

# declare them as wires, once
for port in args.remove_port:
    name = re.escape(port)
    declared = re.search(rf"^[ \t]*wire(\s+\[\d+:\d+\])?\s+{name};", text, re.M)
    text, count = re.subn(rf"^([ \t]*)output(\s+\[\d+:\d+\])?\s+{name};\n",
                          "" if declared else rf"\1wire\2 {port};\n", text, flags=re.M)
    if count != 1:
        sys.exit(f"equiv: no output declaration of {port} in {args.source}")
print(f"equiv: took {len(args.remove_port)} outputs off {args.source}: {' '.join(args.remove_port)}")

# tie open pins to 0
# A scan input stays open until the chains are stitched. The checker refuses an
# open input, and with scan_en held at 0 the flop never reads it.
rules = [rule.split("/") for rule in args.tie_open]
tied = dict.fromkeys(args.tie_open, 0)


def tie(match):
    master, body = match.group(2), match.group(3)
    for (cells, pin), rule in zip(rules, args.tie_open):
        if fnmatch.fnmatchcase(master, cells) and not re.search(rf"\.{pin}\s*\(", body):
            body += f",\n    .{pin}(1'b0)"
            tied[rule] += 1
    return match.group(1) + body + ");"


if rules:
    text = re.sub(r"^([ \t]*(\w+)[ \t]+\S+[ \t]+\()(.*?)\);", tie, text, flags=re.M | re.S)
for rule, count in tied.items():
    print(f"equiv: tied {count} open pins {rule} to 0")

with open(args.target, "w") as channel:
    channel.write(text)
