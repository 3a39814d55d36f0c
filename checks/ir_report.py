#!/usr/bin/env python3
# ============================================================================
# ir_report.py : peak power tables and static drop verdict
# ============================================================================

import argparse
import csv
import json
import os
import sys
import tomllib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_map


def read_limits(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def read_power(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


# ---------------------------------------------------------------- power

def make_power(arguments):
    macro_mw = read_limits(arguments.limits).get("power", {}).get("macro_mw", {})
    block_w = {}
    for entry in arguments.block:
        name, path = entry.split("=", 1)
        block_w[name] = sum(float(row["watts"]) for row in read_power(path))

    rows = []
    with open(arguments.table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            master = row["cell"]
            if master in macro_mw:
                # The specification's figure for an SRAM comes on top of its
                # Liberty power, as the sign-off power check adds them.
                rows.append((row["instance"], master, float(row["total_w"]) + macro_mw[master] / 1e3, "macro"))
            elif master in block_w:
                rows.append((row["instance"], master, block_w[master], "block"))
            else:
                rows.append((row["instance"], master, float(row["total_w"]), "measured"))

    measured = sum(watts for _, _, watts, basis in rows if basis == "measured")
    if arguments.run_report:
        with open(arguments.run_report) as handle:
            figures = json.load(handle)["figures"]
        if "power_mw" in figures:
            expected = figures["power_mw"] - figures["macro_power_mw"]
            if abs(measured * 1e3 - expected) > 0.01 * expected:
                sys.exit("ir_report.py: the table's cells draw %.3f mW, the run reports %.3f mW"
                         % (measured * 1e3, expected))
            total = sum(watts for _, _, watts, _ in rows) * 1e3
            if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
                sys.exit("ir_report.py: the table draws %.3f mW in all, the run reports %.3f mW"
                         % (total, figures["power_mw"]))

    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("instance\tmaster\twatts\tbasis\n")
        for row in rows:
            handle.write("%s\t%s\t%.9g\t%s\n" % row)

    for basis in ("measured", "macro", "block"):
        chosen = [watts for _, _, watts, kind in rows if kind == basis]
        print("power %-8s %10.3f mW over %d instances" % (basis, sum(chosen) * 1e3, len(chosen)))
    print("power total    %10.3f mW" % (sum(watts for _, _, watts, _ in rows) * 1e3))


# ---------------------------------------------------------------- verdict

def read_level(folder):
    level = {"items": [], "figures": {}, "rails": {}, "macros": [], "bumps": []}
    with open(os.path.join(folder, "items.tsv")) as handle:
        for line in handle:
            name, status, words = line.rstrip("\n").split("\t")
            level["items"].append((name, status, words))
    with open(os.path.join(folder, "figures.tsv")) as handle:
        for line in handle:
            key, value = line.split()
            level["figures"][key] = float(value)
    with open(os.path.join(folder, "layout.tsv")) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die":
                level["die"] = tuple(float(value) for value in fields[3:7])
            elif fields[0] == "macro":
                level["macros"].append((fields[1], fields[2], *(float(value) for value in fields[3:7])))
            elif fields[0] == "bump":
                level["bumps"].append((fields[1], float(fields[3]), float(fields[4]), float(fields[5]),
                                       fields[2] == "1"))

    supply = level["figures"]["supply_v"]
    for rail in ("VDD", "VSS"):
        names, x, y, volts = [], [], [], []
        with open(os.path.join(folder, rail + ".csv")) as handle:
            for row in csv.DictReader(handle):
                names.append(row["Instance"])
                x.append(float(row["X location"]))
                y.append(float(row["Y location"]))
                volts.append(float(row["Voltage"]))
        volts = numpy.array(volts)
        drop = (supply - volts if rail == "VDD" else volts) * 1e3
        level["rails"][rail] = {"names": names, "x": numpy.array(x), "y": numpy.array(y), "drop": drop}
    return level


# A level is named by its design, whose limits it takes, and titled with
# the level that was laid out where that differs.
def read_titles(entries, names):
    titles = {name: name for name in names}
    for entry in entries:
        name, title = entry.split("=", 1)
        if name not in titles:
            sys.exit("ir_report.py: a title is given for %s, which is no level of the verdict" % name)
        titles[name] = title
    return titles


def judge(arguments):
    scale = arguments.scale
    levels = {}
    for entry in arguments.level:
        name, folder = entry.split("=", 1)
        levels[name] = read_level(folder)
    titles = read_titles(arguments.title, levels)
    width = max(12, *(len(title) for title in titles.values()))
    share = {name: read_limits(os.path.join(arguments.limits, name + ".limits.toml"))["limits"]["ir_drop_pct"]
             for name in levels}

    items = []
    lines = []
    for name, level in levels.items():
        figures = level["figures"]
        lines.append("%-*s power at 1x %.3f mW: cells %.3f mW measured, SRAMs %.3f mW as specified, "
                     "partitions %.3f mW; currents scaled by %g"
                     % (width, titles[name], figures["power_mw"], figures["power_measured_mw"],
                        figures["power_macro_mw"], figures["power_block_mw"], scale))

    lines.append("%-*s %-4s %9s %9s %8s %9s %8s %9s  %s"
                 % (width, "level", "rail", "power_mW", "drop_mV", "drop_%", "at_1x_mV", "at_1x_%", "limit_%",
                    "worst at"))

    worst = {}
    for name, level in levels.items():
        supply_mv = level["figures"]["supply_v"] * 1e3
        power_mw = level["figures"]["power_mw"] * scale
        items.extend((titles[name] + "/" + item, status, words) for item, status, words in level["items"])
        for rail, data in level["rails"].items():
            index = int(numpy.argmax(data["drop"]))
            drop_mv = float(data["drop"][index])
            place = "%s (%.2f, %.2f)" % (data["names"][index], data["x"][index], data["y"][index])
            if any(instance == data["names"][index] for instance, *_ in level["macros"]):
                place += ", worst of its pins"
            worst[name, rail] = drop_mv
            limit = share[name] * scale
            percent = 100.0 * drop_mv / supply_mv
            lines.append("%-*s %-4s %9.2f %9.3f %8.3f %9.3f %8.3f %9.3f  %s"
                         % (width, titles[name], rail, power_mw, drop_mv, percent, drop_mv / scale,
                            percent / scale, limit, place))
            items.append(("drop/%s/%s" % (titles[name], rail), "PASS" if percent <= limit else "FAIL",
                          "%.3f %% at %gx (at most %.2f), %.2f mV at %s"
                          % (percent, scale, limit, drop_mv, place)))

            blocks = []
            for instance, master, x0, y0, x1, y1 in level["macros"]:
                matches = [i for i, text in enumerate(data["names"]) if text == instance]
                blocks.append((instance, x0, y0, x1, y1, float(data["drop"][matches[0]]) if matches else None))
            bumps = [(x, y, size, fed) for net, x, y, size, fed in level["bumps"] if net == rail]
            path = os.path.join(arguments.maps, "%s_%s.png" % (name, rail))
            fed = sum(1 for bump in bumps if bump[3])
            feed = ("FED AT %d BUMPS (SQUARES)" % fed) if bumps else "FED AT ITS SUPPLY PINS"
            ir_map.draw(path, "%s %s STATIC DROP AT %gx PEAK POWER" % (titles[name].upper(), rail, scale),
                        "%.1f mW, %.2f V, %s, MACROS AT THEIR WORST PIN" % (power_mw, supply_mv / 1e3, feed),
                        level["die"], (data["x"], data["y"], data["drop"]), blocks, bumps,
                        limit * supply_mv / 100.0, (data["x"][index], data["y"][index], drop_mv, place))
            lines.append("%-*s %-4s map %s" % (width, titles[name], rail, path))

    # The top's drop at each partition's pins is the worst of its pin shapes,
    # and the partition's own drop counts from ideal pins. Their sum bounds
    # the drop of every cell in the partition, though the two worst points
    # need not meet.
    top = [name for name in levels if any(master in levels for _, master, *_ in levels[name]["macros"])]
    for name in top:
        level = levels[name]
        supply_mv = level["figures"]["supply_v"] * 1e3
        for block in sorted({master for _, master, *_ in level["macros"] if master in levels}):
            limit = (share[name] + share[block]) * scale
            for rail, data in level["rails"].items():
                instances = [instance for instance, master, *_ in level["macros"] if master == block]
                pins = {instance: float(data["drop"][data["names"].index(instance)]) for instance in instances}
                instance = max(pins, key=pins.get)
                combined = pins[instance] + worst[block, rail]
                percent = 100.0 * combined / supply_mv
                lines.append("%-*s %-4s pins of %s %.3f mV at %s, combined %.3f mV, %.3f %% (%.3f %% at 1x)"
                             % (width, titles[name], rail, titles[block], pins[instance], instance, combined,
                                percent, percent / scale))
                items.append(("combined/%s" % rail, "PASS" if percent <= limit else "FAIL",
                              "%.3f %% at %gx (at most %.2f): %.2f mV at the pins of %s and %.2f mV inside %s"
                              % (percent, scale, limit, pins[instance], instance, worst[block, rail],
                                 titles[block])))

    passed = sum(1 for _, status, _ in items if status == "PASS")
    failed = len(items) - passed
    lines.extend("%s %s %s" % (status, item, words) for item, status, words in items)
    lines.append("%d passed, %d failed" % (passed, failed))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


# ---------------------------------------------------------------- drop per point

# Cells that share a rail node are listed once, with the worst drop that
# the analysis gave any of their pins there.
def write_points(arguments):
    figures = {}
    with open(os.path.join(arguments.folder, "figures.tsv")) as handle:
        for line in handle:
            key, value = line.split()
            figures[key] = float(value)
    supply_mv = figures["supply_v"] * 1e3

    points = {}
    with open(os.path.join(arguments.folder, arguments.rail + ".csv")) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = (figures["supply_v"] - volts if arguments.rail == "VDD" else volts) * 1e3
            key = (row["Layer"], float(row["X location"]), float(row["Y location"]))
            worst, count = points.get(key, (drop, 0))
            points[key] = (max(worst, drop), count + 1)
    if not points:
        sys.exit("ir_report.py: no points in %s" % os.path.join(arguments.folder, arguments.rail + ".csv"))

    worst = max(points.items(), key=lambda item: item[1][0])
    with open(arguments.output, "w") as handle:
        handle.write("# %s %s static drop at %gx peak power (%.3f mW at 1x), supply %.3f V, %d points, "
                     "worst %.3f mV (%.3f %%) on %s at (%.3f, %.3f) um\n"
                     % (arguments.level, arguments.rail, figures["scale"], figures["power_mw"],
                        figures["supply_v"], len(points), worst[1][0], 100.0 * worst[1][0] / supply_mv,
                        *worst[0]))
        handle.write("layer\tx_um\ty_um\tdrop_mV\tdrop_pct\tpins\n")
        for (layer, x, y), (drop, count) in sorted(points.items(), key=lambda item: (item[0][2], item[0][1])):
            handle.write("%s\t%.3f\t%.3f\t%.4f\t%.4f\t%d\n" % (layer, x, y, drop, 100.0 * drop / supply_mv, count))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    power = commands.add_parser("power")
    power.add_argument("--table", required=True)
    power.add_argument("--limits", required=True)
    power.add_argument("--run-report")
    power.add_argument("--block", action="append", default=[])
    power.add_argument("--output", required=True)

    verdict = commands.add_parser("verdict")
    verdict.add_argument("--level", action="append", required=True)
    verdict.add_argument("--title", action="append", default=[])
    verdict.add_argument("--limits", required=True)
    verdict.add_argument("--scale", type=float, required=True)
    verdict.add_argument("--maps", required=True)
    verdict.add_argument("--report", required=True)

    points = commands.add_parser("points")
    points.add_argument("--folder", required=True)
    points.add_argument("--level", required=True)
    points.add_argument("--rail", choices=("VDD", "VSS"), required=True)
    points.add_argument("--output", required=True)

    arguments = parser.parse_args()
    if arguments.command == "power":
        make_power(arguments)
    elif arguments.command == "points":
        write_points(arguments)
    else:
        sys.exit(judge(arguments))


if __name__ == "__main__":
    main()
