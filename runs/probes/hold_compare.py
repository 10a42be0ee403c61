"""Compares two outputs of the hold probes in this folder (not part of the flow).

    python3 runs/probes/hold_compare.py gr   A.tsv B.tsv   endpoints under the margin, by start
    python3 runs/probes/hold_compare.py ports A.tsv B.tsv  endpoints of both runs, mean changes

Prints plain text; the records quote it.
"""
import csv
import statistics
import sys


def load(path):
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no rows")
    return {row["end"]: row for row in rows}


def start_class(start):
    if start.startswith("m_axi_rdata"):
        return "m_axi_rdata"
    if start.startswith("cmd_"):
        return "cmd_ ports"
    if start in ("core_clk", "pclk"):
        return "registers"
    return "other ports"


def number(row, key):
    return float(row[key])


def by_start(a, b):
    classes = ["registers", "m_axi_rdata", "cmd_ ports", "other ports"]
    print(f"{'start':16s}{'A':>6s}{'B':>6s}")
    for name in classes:
        count_a = sum(start_class(r["start"]) == name for r in a.values())
        count_b = sum(start_class(r["start"]) == name for r in b.values())
        print(f"{name:16s}{count_a:6d}{count_b:6d}")
    print(f"{'in all':16s}{len(a):6d}{len(b):6d}")


def port_changes(a, b):
    if set(a) != set(b):
        sys.exit("the two runs reach different endpoints")
    print(f"{'start':14s}{'endpoints':>10s}{'capture':>9s}{'reference':>10s}{'path':>7s}{'slack':>7s}"
          f"{'A <10':>7s}{'B <10':>7s}")
    for prefix, name in (("cmd_", "cmd_ ports"), ("m_axi_rdata", "m_axi_rdata")):
        ends = sorted(e for e in a if a[e]["start"].startswith(prefix))
        if not ends:
            sys.exit(f"no endpoint from {name}")
        def change(key):
            return statistics.mean(number(b[e], key) - number(a[e], key) for e in ends)
        path = statistics.mean(
            (number(b[e], "arrival") - number(b[e], "start_arrival"))
            - (number(a[e], "arrival") - number(a[e], "start_arrival")) for e in ends)
        under_a = sum(number(a[e], "slack") < 10 for e in ends)
        under_b = sum(number(b[e], "slack") < 10 for e in ends)
        print(f"{name:14s}{len(ends):10d}{change('target_clk_delay'):+9.1f}{change('start_arrival'):+10.1f}"
              f"{path:+7.1f}{change('slack'):+7.1f}{under_a:7d}{under_b:7d}")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("gr", "ports"):
        sys.exit(__doc__)
    a, b = load(sys.argv[2]), load(sys.argv[3])
    (by_start if sys.argv[1] == "gr" else port_changes)(a, b)


if __name__ == "__main__":
    main()
