# deliberate test bug: one cell of chain 0 gets the other clock port in the scan
# chain description, at the crossing by default, so the clock field is wrong.
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--description", default="build/flow/views/geneva_evm_scan_chains.txt")
parser.add_argument("--chain", default="0")
parser.add_argument("--position", type=int)
args = parser.parse_args()

with open(args.description) as handle:
    lines = handle.readlines()
header = None
cells = {}
for number, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["chain", args.chain]:
        header = number
    if words[:2] == ["cell", args.chain]:
        cells[int(words[2])] = number
if header is None or not cells:
    raise SystemExit(f"no chain {args.chain} in {args.description}")
clocks = {position: lines[number].split()[3] for position, number in cells.items()}
ports = sorted(set(clocks.values()) | {"clk", "axi_aclk"})
if len(ports) != 2:
    raise SystemExit(f"chain {args.chain} has clocks {', '.join(ports)}, not clk and axi_aclk")

# The first cell on another clock than the first one, or the middle cell.
crossings = [position for position in sorted(clocks) if clocks[position] != clocks[1]]
position = args.position or (crossings[0] if crossings else len(cells) // 2)
if position not in cells:
    raise SystemExit(f"chain {args.chain} has {len(cells)} cells, no position {position}")
row = lines[cells[position]].split()
old = row[3]
row[3] = ports[1] if old == ports[0] else ports[0]
lines[cells[position]] = " ".join(row) + "\n"
clocks[position] = row[3]

# The header counts follow the cells, so the file still reads as a description.
counts = {}
for place in sorted(clocks):
    counts[clocks[place]] = counts.get(clocks[place], 0) + 1
words = lines[header].split()
words[5] = ",".join(f"{clock}:{count}" for clock, count in counts.items())
lines[header] = " ".join(words) + "\n"
with open(args.description, "w") as handle:
    handle.writelines(lines)
print(f"Chain {args.chain}: {row[5]} at position {position} moved from {old} to {row[3]}, header {words[5]}")
