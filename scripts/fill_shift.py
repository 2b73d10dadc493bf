import re
import sys

folder = sys.argv[1]
count = int(sys.argv[2])
end_line = re.compile(r"^(\S+) \(\S+\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((?:MET|VIOLATED)\)")
checks = [("setup", "slow"), ("hold", "fast")]


def endpoint_slacks(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            match = end_line.match(line)
            if match:
                name = match.group(1)
                slacks[name] = min(float(match.group(4)), slacks.get(name, float("inf")))
    if not slacks:
        sys.exit("FAIL  no endpoint read from %s" % path)
    return slacks


passed = 0
failed = 0
for version in ("plain", "fill"):
    with open("%s/%s_corners.txt" % (folder, version)) as table:
        rows = [line.split() for line in table if line.strip()]
    if len(rows) != 4 or any(len(row) != 3 for row in rows):
        sys.exit("FAIL  unreadable corner table of %s" % version)
    print("NOTE  worst slack %s fill: %s" % ("without" if version == "plain" else "with",
                                             ", ".join("%s %s %+.3f ns" % (row[0], row[1], float(row[2])) for row in rows)))
for side, corner in checks:
    plain = endpoint_slacks("%s/plain_%s_%s.rpt" % (folder, side, corner))
    fill = endpoint_slacks("%s/fill_%s_%s.rpt" % (folder, side, corner))
    worst = sorted(plain, key=plain.get)[:count]
    missing = [name for name in worst if name not in fill]
    if missing:
        print("FAIL  %s shift at %s: %d of the worst endpoints missing with fill, e.g. %s" % (side, corner, len(missing), missing[0]))
        failed += 1
        continue
    shifts = sorted(fill[name] - plain[name] for name in worst)
    print("NOTE  %s at %s, %d worst endpoints: shift min %+.3f, mean %+.3f, max %+.3f ns" % (
        side, corner, len(worst), shifts[0], sum(shifts) / len(shifts), shifts[-1]))
    for name in worst[:10]:
        print("NOTE    %-64s %+.3f -> %+.3f ns" % (name, plain[name], fill[name]))
    before = min(plain.values())
    after = min(fill.values())
    verdict = "PASS" if after >= 0 else "FAIL"
    print("%s  %s slack at %s with fill: %+.3f ns (%+.3f ns without)" % (verdict, side, corner, after, before))
    if after >= 0:
        passed += 1
    else:
        failed += 1
print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
