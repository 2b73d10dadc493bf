import sys

# a copy of a corner's parasitics in which one leaf clock net carries far more
# capacitance, so its registers are clocked late
source, target, net_name, added_pf = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

index = None
in_net = in_caps = changed = False
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        fields = line.split()
        if index is None and len(fields) == 2 and fields[1] == net_name and fields[0].startswith("*"):
            index = fields[0]
        if fields[:1] == ["*D_NET"]:
            in_net = fields[1] in (index, net_name)
            if in_net:
                line = f"*D_NET {fields[1]} {float(fields[2]) + added_pf:g}\n"
        elif fields[:1] == ["*CAP"]:
            in_caps = in_net
        elif fields[:1] and fields[0].startswith("*"):
            in_caps = False
        elif in_caps and not changed and len(fields) == 3:
            line = f"{fields[0]} {fields[1]} {float(fields[2]) + added_pf:g}\n"
            changed = True
        out.write(line)

if not changed:
    sys.exit(f"net {net_name} has no ground capacitance in {source}")
print(f"added {added_pf} pF to {net_name} in {target}")
