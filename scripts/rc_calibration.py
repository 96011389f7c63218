#!/usr/bin/env python3
"""Compare estimated parasitics with extracted ones, net by net.

Usage: rc_calibration.py ESTIMATED.spef EXTRACTED.spef [--out REPORT]

ESTIMATED is written by `estimate_parasitics -global_routing -spef_file`
on the global-route database, EXTRACTED by the routed database's
extraction, on the same netlist. For signal and clock nets apart, the
report gives the ratio of extracted to estimated wire capacitance and
resistance (sums over the nets in both files, and the median of the
per-net ratios for nets above 1 fF), which is the scale that makes the
flow's layer RC predict the extracted figures.

Exits 1 when a file cannot be read, holds no net, or the two share fewer
than 90% of their nets, since the figures would then describe another
netlist.
"""

import argparse
import statistics
import sys


def read_spef(path):
    """{net name: (total capacitance in fF, summed resistance in ohm)}"""
    names = {}
    nets = {}
    c_scale = None
    r_scale = None
    units = {"PF": 1e3, "FF": 1.0}
    r_units = {"OHM": 1.0, "KOHM": 1e3}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                c_scale = float(value) * units[unit.upper()]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                r_scale = float(value) * r_units[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "net"
                _, key, cap = line.split()[:3]
                net = names.get(key, key)
                if c_scale is None:
                    raise ValueError(f"{path}: *D_NET before *C_UNIT")
                nets[net] = [float(cap) * c_scale, 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
            elif section == "map" and line.startswith("*"):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip()
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) != 4:
                    raise ValueError(f"{path}: unparsed resistor line: {line.strip()}")
                if r_scale is None:
                    raise ValueError(f"{path}: *RES before *R_UNIT")
                nets[net][1] += float(fields[3]) * r_scale
    if not nets:
        raise ValueError(f"{path}: no *D_NET found")
    return nets


def is_clock(name):
    return name.startswith("clknet") or "clkbuf" in name or name in ("core_clk", "reg_clk")


def ratios(estimated, extracted, names):
    cap_est = sum(estimated[n][0] for n in names)
    cap_ext = sum(extracted[n][0] for n in names)
    res_est = sum(estimated[n][1] for n in names)
    res_ext = sum(extracted[n][1] for n in names)
    big = [n for n in names if estimated[n][0] > 1.0 and estimated[n][1] > 0]
    cap_median = statistics.median(extracted[n][0] / estimated[n][0] for n in big) if big else float("nan")
    res_median = statistics.median(extracted[n][1] / estimated[n][1] for n in big) if big else float("nan")
    return {
        "nets": len(names),
        "cap_est_pf": cap_est / 1e3,
        "cap_ext_pf": cap_ext / 1e3,
        "cap_ratio": cap_ext / cap_est if cap_est else float("nan"),
        "cap_median": cap_median,
        "res_ratio": res_ext / res_est if res_est else float("nan"),
        "res_median": res_median,
        "median_nets": len(big),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("estimated")
    parser.add_argument("extracted")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        estimated = read_spef(args.estimated)
        extracted = read_spef(args.extracted)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1
    common = sorted(set(estimated) & set(extracted))
    share = len(common) / max(len(estimated), len(extracted))
    if share < 0.9:
        print(f"FAIL: only {len(common)} nets in both files ({100 * share:.1f}%)")
        return 1
    lines = [f"nets in both files: {len(common)} ({100 * share:.1f}%)"]
    header = f"{'class':8} {'nets':>7} {'C est pF':>9} {'C ext pF':>9} {'C ratio':>8} {'C median':>9} {'R ratio':>8} {'R median':>9}"
    lines.append(header)
    for label, chosen in (("signal", [n for n in common if not is_clock(n)]),
                          ("clock", [n for n in common if is_clock(n)])):
        figures = ratios(estimated, extracted, chosen)
        lines.append(f"{label:8} {figures['nets']:7d} {figures['cap_est_pf']:9.2f} {figures['cap_ext_pf']:9.2f} "
                     f"{figures['cap_ratio']:8.3f} {figures['cap_median']:9.3f} {figures['res_ratio']:8.3f} "
                     f"{figures['res_median']:9.3f}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as report:
            report.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
