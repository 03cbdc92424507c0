"""Skew plan with one offset moved"""

import re
import sys

source, target, shift = sys.argv[1], sys.argv[2], float(sys.argv[3])
lines = open(source).read().split("\n")

# Find the offset table by its header row
header = next((index for index, line in enumerate(lines)
               if re.match(r"^\s+\* - Group\s*$", line) and "- Sinks" in lines[index + 1]), None)
if header is None:
    sys.exit(f"check-faults: {source} has no offset table")

# Move the slow offset of the first group, its third cell
row = next(index for index in range(header + 1, len(lines)) if re.match(r"^\s+\* - ", lines[index]))
cells = [index for index in range(row, len(lines)) if re.match(r"^\s+(\* )?- ", lines[index])]
line = lines[cells[2]]
value = re.search(r"-?\d+\.\d+", line)
if not value:
    sys.exit(f"check-faults: no offset in '{line.strip()}'")
moved = float(value.group()) + shift
lines[cells[2]] = line[:value.start()] + f"{moved:.2f}" + line[value.end():]
open(target, "w").write("\n".join(lines))
print(f"check-faults: moved the slow offset of '{lines[row].split('- ', 1)[1]}' from {value.group()} to {moved:.2f} ns")
