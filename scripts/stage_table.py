#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ["mlc_bank_lane", "mlc_top"]


class Missing(Exception):
    pass


def read(path, what):
    if not os.path.isfile(path):
        raise Missing(f"{what}: {path} not found")
    with open(path) as file:
        return file.read()


def level_paths(build, level):
    base = f"ihp-sg13g2/{level}/base"
    return {
        "logs": os.path.join(build, level, "logs", base),
        "reports": os.path.join(build, level, "reports", base),
        "results": os.path.join(build, level, "results", base),
        "eco": os.path.join(build, level, "eco", "eco.log"),
    }


# STAGE DATABASES
# Placement and global route print no figure per corner, so their databases are timed again as
# the stage timed them: its Liberty, SDC and layer RC from its log, and its estimate.
STA_SCRIPT = """\
define_corners slow fast
{libraries}
read_db {odb}
read_sdc {sdc}
source {rc}
estimate_parasitics {estimate}
puts [format "FIGURES setup_slow %.4f setup_fast %.4f hold_slow %.4f hold_fast %.4f" \\
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -max] \\
  [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
"""


def build_path(path, build):
    # Logs name the build folder build/, and other flow files relative to the repository.
    if path.startswith("build/"):
        return os.path.join(build, path[len("build/"):])
    if not os.path.isabs(path):
        return os.path.join(REPOSITORY, path)
    return path


def stage_inputs(build, paths, log_name):
    log = read(os.path.join(paths["logs"], log_name), "stage log")
    libraries = re.findall(r"^read_liberty -corner (slow|fast) (\S+)$", log, re.M)
    rc = re.findall(r"^source (\S+(?:setRC|layer_rc)\S*\.tcl)$", log, re.M)
    sdc = re.findall(r"^read_sdc (\S+)$", log, re.M)
    if not {corner for corner, _ in libraries} >= {"slow", "fast"}:
        raise Missing(f"{log_name}: no read_liberty for both corners")
    if not rc:
        raise Missing(f"{log_name}: no layer RC file sourced")
    if not sdc:
        raise Missing(f"{log_name}: no read_sdc")
    lines = []
    for corner, library in libraries:
        library = build_path(library, build)
        if not os.path.isfile(library):
            raise Missing(f"{log_name}: Liberty {library} not found")
        lines.append(f"read_liberty -corner {corner} {library}")
    rc_file = build_path(rc[0], build)
    if not os.path.isfile(rc_file):
        raise Missing(f"{log_name}: layer RC {rc_file} not found")
    return "\n".join(lines), rc_file, build_path(sdc[0], build)


def time_database(build, paths, log_name, stem, estimate, threads, scratch):
    libraries, rc, sdc = stage_inputs(build, paths, log_name)
    odb = os.path.join(paths["results"], f"{stem}.odb")
    for path in (odb, sdc):
        if not os.path.isfile(path):
            raise Missing(f"stage database: {path} not found")
    script = os.path.join(scratch, f"{os.path.basename(os.path.dirname(os.path.dirname(paths['results'])))}_{stem}.tcl")
    with open(script, "w") as file:
        file.write(STA_SCRIPT.format(libraries=libraries, odb=odb, sdc=sdc, rc=rc, estimate=estimate))
    try:
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script],
            capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Missing(f"{stem}: openroad did not finish ({error})")
    found = re.search(r"^FIGURES setup_slow (\S+) setup_fast (\S+) hold_slow (\S+) hold_fast (\S+)$",
                      result.stdout, re.M)
    if result.returncode != 0 or not found:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-5:])
        raise Missing(f"{stem}: openroad gave no figures (exit {result.returncode})\n{tail}")
    return dict(zip(["setup_slow", "setup_fast", "hold_slow", "hold_fast"], map(float, found.groups())))


# ORFS METRICS
# The stage's own metric is the worst over both corners, taken before the stage's last hook. It is
# printed beside the figures timed again, and a difference means that hook changed the database
# (the top's channels.tcl moves stray cells after the placement report).
def stage_metric(paths, json_name, prefix):
    metrics = json.loads(read(os.path.join(paths["logs"], json_name), "stage metrics"))
    found = {}
    for kind in ("setup", "hold"):
        key = f"{prefix}__timing__{kind}__ws"
        if key not in metrics:
            raise Missing(f"{paths['logs']}/{json_name}: no {key}")
        found[kind] = metrics[key]
    return f"ORFS metric setup {found['setup']:.3f} hold {found['hold']:.3f} (worst corner)"


# CLOCK TREE
# post_cts.tcl prints both corners after its repair. The ORFS report of the stage comes before that
# repair, and names the corner of each worst path.
def clock_tree(paths):
    log = read(os.path.join(paths["logs"], "4_1_cts.log"), "clock tree log")
    figures = {}
    for corner in ("slow", "fast"):
        found = re.findall(rf"^corner {corner}: setup WNS (\S+) TNS \S+ ns, hold WNS (\S+) TNS", log, re.M)
        if not found:
            raise Missing(f"4_1_cts.log: no figures for corner {corner}")
        figures[f"setup_{corner}"], figures[f"hold_{corner}"] = map(float, found[-1])
    return figures


def report_section(text, title, name):
    found = re.search(rf"^\S.* {re.escape(title)}\n-+\n(.*?)(?=^=====)", text, re.M | re.S)
    if not found:
        raise Missing(f"{name}: no section {title}")
    return found.group(1)


def report_worst(text, title, name):
    paths = re.findall(r"^Corner: (\S+)$.*?^\s+(-?[\d.]+)\s+slack \(", report_section(text, title, name),
                       re.M | re.S)
    if not paths:
        raise Missing(f"{name}: no slack in {title}")
    slack, corner = min((float(slack), corner) for corner, slack in paths)
    return slack, corner


def clock_tree_report(paths):
    name = "4_cts_final.rpt"
    text = read(os.path.join(paths["reports"], name), "clock tree report")
    return report_worst(text, "report_checks -path_delay max", name), \
        report_worst(text, "report_checks -path_delay min", name)


# ROUTED AND ECO ROUNDS
def eco_rounds(paths):
    log = read(paths["eco"], "ECO log")
    rows = []
    labels = re.findall(r"^(routed, before the ECO|after round \d+), corner slow:", log, re.M)
    if not labels or labels[0] != "routed, before the ECO":
        raise Missing(f"{paths['eco']}: no check before the ECO")
    for label in labels:
        figures = {}
        for corner in ("slow", "fast"):
            found = re.search(rf"^{re.escape(label)}, corner {corner}: setup WNS (\S+) TNS \S+ ns, hold WNS (\S+) TNS",
                              log, re.M)
            if not found:
                raise Missing(f"{paths['eco']}: {label} has no figures for corner {corner}")
            figures[f"setup_{corner}"], figures[f"hold_{corner}"] = map(float, found.groups())
        electrical = re.search(rf"^{re.escape(label)}: slew (\d+), capacitance (\d+), fanout (\d+)", log, re.M)
        if not electrical:
            raise Missing(f"{paths['eco']}: {label} has no slew, capacitance and fanout counts")
        name = "routed, before the ECO" if label.startswith("routed") else label.replace("after round", "ECO round")
        rows.append((name, figures, "eco/eco.log, extracted",
                     "slew {} cap {} fanout {}".format(*electrical.groups())))
    return rows


def level_table(build, level, threads, scratch):
    paths = level_paths(build, level)
    for folder in ("logs", "reports", "results"):
        if not os.path.isdir(paths[folder]):
            raise Missing(f"{level}: folder {paths[folder]} not found")
    rounds = eco_rounds(paths)
    tree = clock_tree(paths)
    placed_metric = stage_metric(paths, "3_5_place_dp.json", "detailedplace")
    global_route_metric = stage_metric(paths, "5_1_grt.json", "globalroute")
    (setup, setup_corner), (hold, hold_corner) = clock_tree_report(paths)
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        placed_job = pool.submit(time_database, build, paths, "3_5_place_dp.log", "3_place", "-placement",
                                 threads, scratch)
        routed_job = pool.submit(time_database, build, paths, "5_1_grt.log", "5_1_grt", "-global_routing",
                                 threads, scratch)
        placed = placed_job.result()
        global_route = routed_job.result()
    rows = [
        ("placed", placed, "3_place.odb, placement estimate, ideal clocks", placed_metric),
        ("clock tree, before repair", None, "4_cts_final.rpt, 2 decimals",
         f"setup {setup:.2f} ({setup_corner}), hold {hold:.2f} ({hold_corner})"),
        ("clock tree", tree, "4_1_cts.log after post_cts.tcl", ""),
        ("global route", global_route, "5_1_grt.odb, global-route estimate", global_route_metric),
    ]
    return rows + rounds


def print_table(tables):
    print(f"{'level':14s} {'stage':26s} {'setup slow':>10s} {'hold fast':>10s} {'hold slow':>10s}  source")
    for level, rows in tables:
        for stage, figures, source, note in rows:
            if figures:
                numbers = f"{figures['setup_slow']:10.3f} {figures['hold_fast']:10.3f} {figures['hold_slow']:10.3f}"
            else:
                numbers = f"{'':10s} {'':10s} {'':10s}"
            print(f"{level:14s} {stage:26s} {numbers}  {source}{'; ' + note if note else ''}")


def table(build, threads):
    if not os.path.isdir(build):
        raise Missing(f"build folder {build} not found")
    if shutil.which("openroad") is None:
        raise Missing("openroad not found")
    with tempfile.TemporaryDirectory(prefix="stage_table_") as scratch:
        return [(level, level_table(build, level, threads, scratch)) for level in LEVELS]


# BAD INPUT
# A copy of the build folder made of links, with the partition's ECO log left out. The table
# must fail on it.
def bad_input(build, threads):
    with tempfile.TemporaryDirectory(prefix="stage_table_bad_") as copy:
        for root, folders, files in os.walk(build):
            target = os.path.join(copy, os.path.relpath(root, build))
            os.makedirs(target, exist_ok=True)
            for name in files:
                os.symlink(os.path.join(root, name), os.path.join(target, name))
        os.remove(os.path.join(copy, "mlc_bank_lane", "eco", "eco.log"))
        try:
            table(copy, threads)
        except Missing as error:
            print(f"stage table failed on the build without mlc_bank_lane/eco/eco.log, as it must: {error}")
            return 0
        print("stage table passed on a build without mlc_bank_lane/eco/eco.log")
        return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", nargs="?", default="build")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--bad-input", action="store_true",
                        help="run on a copy of the build without the partition's ECO log, which must fail")
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)
    if arguments.bad_input:
        return bad_input(build, arguments.threads)
    try:
        print_table(table(build, arguments.threads))
    except Missing as error:
        print(f"stage table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
