"""Groups the census lines of scripts/path_census.tcl by register: the endpoint's name with
bit indices and the synthesis suffix taken off. One line a group: endpoints, worst slack,
the worst path's start point and cells.

    python3 scripts/path_census.py CENSUS.txt
"""
import re
import sys


def group_name(endpoint):
    name = re.sub(r"\$_[A-Za-z0-9_]+_?(/[A-Z]+)?$", "", endpoint)
    name = re.sub(r"/[A-Z0-9]+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    lines = open(sys.argv[1]).read().splitlines()
    if not lines or not lines[0].startswith("# census"):
        sys.exit("path-census: no census header")
    groups = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"path-census: unparsed line: {line}")
        slack, endpoint, start, cells = float(fields[0]), fields[1], fields[2], fields[3]
        group = groups.setdefault(group_name(endpoint), [0, None, None, None])
        group[0] += 1
        if group[1] is None or slack < group[1]:
            group[1:] = [slack, start, cells]
    print(lines[0].lstrip("# "))
    print(f"{'group':60s} {'ends':>5s} {'worst':>7s}  worst path's start and cells")
    for name, (count, worst, start, cells) in sorted(groups.items(), key=lambda item: item[1][1]):
        short = ",".join(re.sub(r"_ASAP7_75t_", "_", c) for c in cells.split(","))
        print(f"{name:60s} {count:5d} {worst:7.1f}  {start} : {short}")
    print(f"total {sum(g[0] for g in groups.values())} endpoints in {len(groups)} groups")


if __name__ == "__main__":
    main()
