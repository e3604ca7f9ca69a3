import csv
import sys

source, target = sys.argv[1], sys.argv[2]

# The first Metal1 rail segment is given 2 mA, over four times what a 0.44 um rail may carry.
with open(source) as stream, open(target, "w", newline="") as out:
    reader = csv.reader(stream)
    writer = csv.writer(out)
    writer.writerow(next(reader))
    changed = False
    for row in reader:
        if not changed and row[0] == row[3] == "Metal1" and row[1] != row[4] and row[2] == row[5]:
            row[6] = "2e-3"
            changed = True
        writer.writerow(row)
if not changed:
    sys.exit(f"no Metal1 rail segment in {source}")
