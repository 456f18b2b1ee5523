#!/usr/bin/env python3
import math
import re
import sys
from pathlib import Path


def synth_excerpt(reports):
    stat = reports / "synth_stat.txt"
    if not stat.is_file():
        return []
    text = stat.read_text()
    hierarchy = text[text.rfind("design hierarchy"):]
    kinds = {}
    total = 0
    for count, cell in re.findall(r"^\s+(\d+)\s+[\d.E+-]+\s+(\S+_ASAP7_75t_\w+)\s*$", hierarchy, re.M):
        kind = re.sub(r"(x\d\S*)?_ASAP7_75t_\w+$", "", cell)
        kinds[kind] = kinds.get(kind, 0) + int(count)
        total += int(count)
    flops = sum(count for kind, count in kinds.items() if kind.startswith("DFF"))
    area = re.findall(r"Chip area for top module '.*?': ([\d.]+)", text)
    lines = [f"synthesis: {total} cells, {flops} flops, area {area[-1] if area else '?'} um2 with macros"]
    ranked = sorted(kinds.items(), key=lambda item: -item[1])
    for start in range(0, min(len(ranked), 24), 6):
        lines.append("  " + "  ".join(f"{kind} {count}" for kind, count in ranked[start:start + 6]))

    modules = []
    for block in text.split("\n=== ")[1:]:
        name = block.split(" ===")[0]
        cells = re.search(r"^\s+(\d+)\s+[\d.E+-]+\s+cells", block, re.M)
        if cells and "$" in name:
            modules.append((int(cells.group(1)), name.split("$")[1]))
    if modules:
        lines.append("  largest modules: " + ", ".join(f"{name} {cells}" for cells, name in sorted(modules)[-6:][::-1]))
    return lines


def log_excerpt(logs, name, patterns):
    log = logs / name
    if not log.is_file():
        return []
    return [f"  {line.strip()}" for line in log.read_text(errors="replace").splitlines()
            if any(re.search(pattern, line) for pattern in patterns)]


def place_excerpt(reports, name, title):
    report = reports / f"{name}_summary.rpt"
    if not report.is_file():
        return [], None
    lines = report.read_text().splitlines()
    head = []
    for line in lines:
        if line.startswith("Startpoint"):
            break
        head.append(f"  {line}" if line else "")
    figures = {}
    for key, pattern in (("core", r"core area\s+([\d.]+)"), ("cells", r"standard cells and taps\s+([\d.]+)"),
                         ("macros", r"macros\s+([\d.]+)")):
        found = re.search(pattern, "\n".join(lines))
        if found:
            figures[key] = float(found.group(1))
    return [title] + head, figures


def outline_estimate(figures, die, routed, growth):
    if not figures or len(figures) < 3:
        return []
    width, height = die
    grown = figures["cells"] + growth / 100.0 * figures["core"]
    core = (grown + figures["macros"]) / (routed / 100.0)
    margin = 2.16
    scale = math.sqrt(core / ((width - margin) * (height - margin)))
    return [
        f"outline for {routed:.0f} % routed, with {growth:.0f} points of growth after placement:",
        f"  core {core:.0f} um2, about {(width - margin) * scale + margin:.1f} x {(height - margin) * scale + margin:.1f} um "
        f"at the present aspect ratio (now {width:.0f} x {height:.0f})",
    ]


def main():
    work, level = Path(sys.argv[1]), sys.argv[2]
    reports = work / "reports" / "asap7" / level / "base"
    logs = work / "logs" / "asap7" / level / "base"
    config = (Path(__file__).resolve().parents[1] / level / "config.mk").read_text()

    # The top works its outline out from the abstracts, so it has no
    # outline or utilization target here and gets no estimate.
    die_match = re.search(r"DIE_AREA\s*=\s*([\d.\s]+)\n", config)
    routed_match = re.search(r"UTILIZATION_ROUTED\s*=\s*([\d.]+)", config)
    growth_match = re.search(r"UTILIZATION_GROWTH\s*=\s*([\d.]+)", config)

    lines = [f"{level}", ""]
    lines += synth_excerpt(reports)
    floorplan = log_excerpt(logs, "2_1_floorplan.log", [r"^Scan:", r"FLW-0900"])
    floorplan += log_excerpt(logs, "2_2_floorplan_macro.log", [r"^Macro "])
    if floorplan:
        lines += ["", "floorplan:"] + floorplan
    figures = None
    for name, title in (("3_3_place_gp", "global placement (slow corner):"),
                        ("3_5_place_dp", "detailed placement (slow corner):")):
        excerpt, found = place_excerpt(reports, name, title)
        if excerpt:
            lines += [""] + excerpt
            figures = found or figures
    estimate = None
    if die_match and routed_match and growth_match:
        die = [float(value) for value in die_match.group(1).split()[2:4]]
        estimate = outline_estimate(figures, die, float(routed_match.group(1)), float(growth_match.group(1)))
    if estimate:
        lines += [""] + estimate

    (work / "summary.txt").write_text("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    main()
