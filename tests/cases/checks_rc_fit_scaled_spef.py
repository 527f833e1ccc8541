"""Copy a SPEF with every capacitance scaled, as an extraction that the estimate misses"""

import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
section = None
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            section = fields[0]
            if section == "*D_NET" and len(fields) == 3:
                line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
        elif section == "*CAP" and len(fields) in (3, 4):
            line = " ".join(fields[:-1] + [f"{float(fields[-1]) * factor:.6g}"]) + "\n"
        writer.write(line)
