import argparse
import gzip
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--handoff", required=True)
parser.add_argument("--limits", required=True)
args = parser.parse_args()

signoff = os.path.join(args.build, "signoff/vpc_slice")
sta = os.path.join(args.build, "sta")
shift_ir = os.path.join(args.build, "power_checks/shift_ir")
reports = os.path.join(args.handoff, "reports")
logs = os.path.join(args.handoff, "logs")
os.makedirs(reports, exist_ok=True)

MODES = ["func", "shift"]
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
index = []


def fail(message):
    sys.exit(f"FAIL {message}")


def source(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    return path


def collect(path, name, description):
    shutil.copyfile(source(path), os.path.join(reports, name))
    index.append((name, description, path))


def write(name, text, description, origin):
    with open(os.path.join(reports, name), "w") as stream:
        stream.write(text)
    index.append((name, description, origin))


def number(text):
    return "-" if text in ("", "-") else f"{float(text):+.3f}"


# SIGN-OFF TIMING
summary = ["Worst slack and failing endpoints from sign-off's timing, extracted parasitics, propagated clocks", ""]
summary.append(f"{'mode':6} {'corner':6} {'setup':>8} {'failing':>8} {'hold':>8} {'failing':>8}")
for mode in MODES:
    for corner, name in CORNERS.items():
        folder = os.path.join(signoff, "timing", mode, name)
        for check in ("setup", "hold"):
            collect(os.path.join(folder, f"{check}.rpt"), f"timing_{mode}_{corner}_{check}.rpt",
                    f"sign-off's worst {check} paths, {mode} mode, {corner} corner")
        worst = {}
        failing = {"max": 0, "min": 0}
        with open(source(os.path.join(folder, "sta.tsv"))) as stream:
            for row in (line.rstrip("\n").split("\t") for line in stream):
                if row and row[0] == "worst":
                    worst[row[1]] = float(row[2])
                elif row and row[0] == "slack" and float(row[4]) < 0:
                    failing[row[1]] += 1
        if set(worst) != {"max", "min"}:
            fail(f"{folder}/sta.tsv gives no worst setup and hold slack")
        summary.append(f"{mode:6} {corner:6} {worst['max']:+8.3f} {failing['max']:8d} {worst['min']:+8.3f} {failing['min']:8d}")
write("timing_summary.txt", "\n".join(summary) + "\n", "worst setup and hold slack in each mode at both corners",
      os.path.join(signoff, "timing/*/*/sta.tsv"))

# PORT BUDGETS
# The budgets come from the written SDC, the slack from the constraints
# sessions at both corners, one row for each bus and budget.
delay_line = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+-clock \[get_clocks \{([^}]*)\}\](.*?)\[get_ports \{([^}]*)\}\]\s*$")
bound_line = re.compile(r"^set_max_delay\s.*-from \[get_ports \{([^}]*)\}\]\s+(\S+)\s*$")
for mode in MODES:
    budgets = {}
    sdc = source(os.path.join(args.handoff, f"vpc_slice_{mode}.sdc"))
    with open(sdc) as stream:
        for line in stream.read().replace("\\\n", " ").splitlines():
            found = delay_line.match(line)
            if found:
                side = "max" if " -max" in found.group(4) else "min"
                for port in found.group(5).split():
                    entry = budgets.setdefault(port, {"clock": found.group(3)})
                    entry[side] = float(found.group(2))
                continue
            found = bound_line.match(line)
            if found:
                for port in found.group(1).split():
                    budgets.setdefault(port, {"clock": "-"})["bound"] = float(found.group(2))
    slack = {}
    for corner in CORNERS:
        table = source(os.path.join(logs, f"ports_{mode}_{corner}.tsv"))
        with open(table) as stream:
            for row in (line.rstrip("\n").split("\t") for line in stream if not line.startswith("#")):
                if row[0] == "port":
                    continue
                slack.setdefault(row[0], {"direction": row[1]})[corner] = (row[2], row[3])
    if not slack:
        fail(f"no port slack for {mode}")
    groups = {}
    for port, entry in slack.items():
        bus = re.sub(r"\[\d+\]$", "", port)
        budget = budgets.get(port, {})
        if "bound" in budget:
            kind = f"max delay {budget['bound']:g}"
        elif "max" in budget:
            kind = f"{budget['max']:g} / {budget.get('min', 0):g}"
        else:
            kind = "none"
        key = (bus, entry["direction"], budget.get("clock", "-"), kind)
        group = groups.setdefault(key, {"ports": [], "slack": {}})
        group["ports"].append(port)
        for corner in CORNERS:
            for position, check in enumerate(("setup", "hold")):
                value = entry[corner][position]
                if value != "-":
                    previous = group["slack"].get((corner, check))
                    group["slack"][(corner, check)] = min(float(value), previous) if previous is not None else float(value)

    def label(bus, ports):
        indices = sorted(int(re.search(r"\[(\d+)\]$", port).group(1)) for port in ports if port.endswith("]"))
        if not indices:
            return bus
        if indices == list(range(indices[0], indices[-1] + 1)):
            return f"{bus}[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"{bus}[{indices[0]}]"
        return f"{bus}[{','.join(str(index) for index in indices)}]"

    lines = [f"Port budgets and worst slack, {mode} mode, from vpc_slice_{mode}.sdc and the constraints sessions",
             "Budget: the outside delay in ns, max / min, from the mean arrival of the named clock's registers",
             "Slack in ns at the slow and fast corners, '-' where the port is not timed", ""]
    lines.append(f"{'ports':24} {'dir':6} {'clock':12} {'budget':16} {'setup slow':>10} {'setup fast':>10} {'hold slow':>10} {'hold fast':>10}")
    for key in sorted(groups):
        bus, direction, clock, kind = key
        group = groups[key]
        cells = [f"{group['slack'][(corner, check)]:+.3f}" if (corner, check) in group["slack"] else "-"
                 for check in ("setup", "hold") for corner in CORNERS]
        lines.append(f"{label(bus, group['ports']):24} {direction:6} {clock:12} {kind:16} " + " ".join(f"{cell:>10}" for cell in cells))
    write(f"port_budgets_{mode}.txt", "\n".join(lines) + "\n", f"port budgets and worst port slack, {mode} mode",
          f"{sdc}, {logs}/ports_{mode}_*.tsv")

# PROJECT TIMING CHECKS
for corner in CORNERS:
    collect(os.path.join(sta, f"stagger_{corner}.txt"), f"stagger_{corner}.txt",
            f"shift stagger by group, clock insertion of each group from its scan clock port, {corner} corner")
    collect(os.path.join(sta, f"scan_enable_{corner}.txt"), f"scan_enable_{corner}.txt",
            f"scan_en to every scan-enable pin by group, shift mode, {corner} corner")
    collect(os.path.join(sta, f"capture_hold_{corner}.txt"), f"capture_hold_{corner}.txt",
            f"capture hold between groups with aligned scan clocks, {corner} corner")

# IR DROP
# Sign-off's solver logs carry the summary, and the voltage maps go along
# compressed for the chip's own analysis.
ir_lines = ["Functional static IR drop from sign-off, fed at the ten TopMetal1 taps", ""]
for net in ("VDD", "VSS"):
    log = source(os.path.join(signoff, "ir", f"{net}.log"))
    with open(log) as stream:
        text = stream.read()
    block = re.search(r"#+ IR report #+\n(.*?)\n#+\n", text, re.S)
    electromigration = re.search(r"#+ EM analysis #+\n(.*?)\n#+\n", text, re.S)
    if not block:
        fail(f"{log} holds no IR report")
    ir_lines.append(block.group(1))
    if electromigration:
        ir_lines.append(electromigration.group(1))
    ir_lines.append("")
    voltage = source(os.path.join(signoff, "ir", f"{net}.voltage.csv"))
    with open(voltage, "rb") as raw, gzip.open(os.path.join(reports, f"ir_func_{net}.voltage.csv.gz"), "wb") as packed:
        shutil.copyfileobj(raw, packed)
    index.append((f"ir_func_{net}.voltage.csv.gz", f"functional voltage at every {net} node", voltage))
write("ir_func.txt", "\n".join(ir_lines), "functional IR drop and current summary per rail", os.path.join(signoff, "ir"))
collect(os.path.join(shift_ir, "shift_ir.txt"), "ir_shift.txt", "shift-mode IR drop per rail at 1.25 times the shift peak")
for net in ("VDD", "VSS"):
    voltage = source(os.path.join(shift_ir, f"shift_{net}.csv"))
    with open(voltage, "rb") as raw, gzip.open(os.path.join(reports, f"ir_shift_{net}.voltage.csv.gz"), "wb") as packed:
        shutil.copyfileobj(raw, packed)
    index.append((f"ir_shift_{net}.voltage.csv.gz", f"shift-mode voltage at every {net} node", voltage))

# INDEX
with open(source(os.path.join(logs, "sources.txt"))) as stream:
    sources = stream.read()
lines = ["vpc_slice hand-off reports", "",
         f"Run folder: {os.path.abspath(args.build)}",
         f"Commit: {args.commit}",
         "Inputs, with the sha256 that sign-off recorded for each:", ""]
lines += ["  " + line for line in sources.splitlines()]
lines += ["", "Reports:", ""]
width = max(len(name) for name, _, _ in index)
for name, description, origin in index:
    lines.append(f"  {name:{width}}  {description}")
    lines.append(f"  {'':{width}}  from {origin}")
with open(os.path.join(reports, "README.txt"), "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"{os.path.join(reports, 'README.txt')}: {len(index)} reports from {os.path.abspath(args.build)}, commit {args.commit}")
