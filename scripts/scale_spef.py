"""Scale every capacitance of a SPEF file by one factor."""

import re
import sys


def scale(line, factor, section):
    fields = line.split()
    if section == "cap" and len(fields) in (3, 4) and fields[0].isdigit():
        fields[-1] = f"{float(fields[-1]) * factor:.6g}"
        return " ".join(fields) + "\n"
    if line.startswith("*D_NET") and len(fields) == 3:
        fields[2] = f"{float(fields[2]) * factor:.6g}"
        return " ".join(fields) + "\n"
    return line


def main():
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    section = None
    scaled = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            marker = re.match(r"\*(CAP|RES|CONN|END)\b", line)
            if marker:
                section = marker.group(1).lower()
            new = scale(line, factor, section)
            scaled += new != line
            writer.write(new)
    if scaled == 0:
        sys.exit(f"no capacitance found in {source}")
    print(f"{target}: {scaled} values scaled by {factor}")


if __name__ == "__main__":
    main()
