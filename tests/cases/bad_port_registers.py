import re
import sys

# a DEF copy with the register of fft_data[5] and the one of det_valid moved to
# the middle of the die
source, target = sys.argv[1:3]
moved = ("u_spectrum_input.port_data[5]", "u_detector.det_valid")

with open(source) as handle:
    text = handle.read()
die = [int(number) for number in re.findall(r"-?\d+", re.search(r"DIEAREA[^;]*;", text).group(0))]
middle = f"( {(min(die[0::2]) + max(die[0::2])) // 2} {(min(die[1::2]) + max(die[1::2])) // 2} )"

count = 0
lines = text.split("\n")
for index, line in enumerate(lines):
    match = re.match(r"\s*-\s+(\S+)\s+sg13g2_sdfrbp_1\s", line)
    if match and match.group(1).replace("\\", "").split("$")[0] in moved:
        lines[index] = re.sub(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*-?\d+\s+-?\d+\s*\)", f"+ PLACED {middle}", line)
        count += 1

with open(target, "w") as handle:
    handle.write("\n".join(lines))
print(f"moved {count} registers to {middle}")
if count != len(moved):
    sys.exit(1)
