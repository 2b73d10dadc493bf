import re
import shutil
import sys

# the worst setup endpoint of the fill report made to miss by 0.1 ns, and
# one endpoint of the plain report dropped from the fill report
source, target = sys.argv[1], sys.argv[2]
for name in ("plain_setup_slow.rpt", "plain_hold_fast.rpt", "fill_hold_fast.rpt", "plain_corners.txt", "fill_corners.txt"):
    shutil.copy("%s/%s" % (source, name), "%s/%s" % (target, name))
end_line = re.compile(r"^(\S+ \(\S+\)\s+-?\d+\.\d+\s+-?\d+\.\d+\s+)(-?\d+\.\d+) \((MET|VIOLATED)\)")
planted = False
with open("%s/fill_setup_slow.rpt" % source) as report, open("%s/fill_setup_slow.rpt" % target, "w") as out:
    for line in report:
        match = end_line.match(line)
        if match and not planted:
            line = "%s-0.1000 (VIOLATED)\n" % match.group(1)
            planted = True
        out.write(line)
if not planted:
    sys.exit("no endpoint to plant the fault on")
