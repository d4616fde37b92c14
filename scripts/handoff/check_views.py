import os
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: check_views.py HANDOFF_DIR")
folder = sys.argv[1]
failures = []

MODES = ["func", "shift"]
CORNERS = ["slow", "typ", "fast"]
VIEWS = ["vpc_slice.gds", "vpc_slice.lef", "vpc_slice.v", "vpc_slice_scan_chains.txt", "vpc_slice_scan_groups.txt"]
VIEWS += [f"vpc_slice_{mode}.sdc" for mode in MODES]
VIEWS += [f"vpc_slice_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
VIEWS += [f"vpc_slice_{corner}.spef" for corner in CORNERS]
VIEWS += ["reports/README.txt"]
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "I": "input", "O": "output", "B": "inout"}


def path(name):
    return os.path.join(folder, name)


def text(name):
    with open(path(name), errors="replace") as stream:
        return stream.read()


# PRESENCE
for name in VIEWS:
    if not os.path.isfile(path(name)):
        failures.append(f"{name} is missing")
    elif os.path.getsize(path(name)) == 0:
        failures.append(f"{name} is empty")
if failures:
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(f"FAIL {len(failures)} views missing or empty in {folder}")


# PORT LISTS
def lef_ports():
    signals, supplies = {}, set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text("vpc_slice.lef"), re.M | re.S):
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        signals[name] = DIRECTIONS.get(direction.group(1) if direction else "", "?")
    return signals, supplies


def liberty_ports(name):
    signals, supplies = {}, set()
    pending = None
    for line in text(name).splitlines():
        if re.match(r"\s*bus\s*\(", line):
            pending = None
        found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            pending = found.group(1).replace("\\", "")
            signals[pending] = "?"
        found = re.match(r'\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            supplies.add(found.group(1))
        found = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if found and pending:
            signals[pending] = found.group(1)
            pending = None
    return signals, supplies


def netlist_ports():
    source = text("vpc_slice.v")
    module = re.search(r"^\s*module\s+vpc_slice\b(.*?)^\s*endmodule", source, re.M | re.S)
    if not module:
        failures.append("vpc_slice.v holds no module vpc_slice")
        return {}, set()
    signals = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", module.group(1), re.M):
        for name in (part.strip() for part in names.split(",")):
            if width:
                high, low = (int(bound) for bound in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    signals[f"{name}[{bit}]"] = direction
            else:
                signals[name] = direction
    instances = set(re.findall(r"^\s*\S+\s+\\(\S+)\s+\(", module.group(1), re.M))
    instances |= set(re.findall(r"^\s*\w+\s+([A-Za-z_][\w.$]*)\s+\(", module.group(1), re.M))
    return signals, instances


def spef_ports(name):
    signals = {}
    names = {}
    section = None
    design = None
    with open(path(name), errors="replace") as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                break
            found = re.match(r'\*DESIGN\s+"?([^"\s]+)', line)
            if found:
                design = found.group(1)
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            words = line.split()
            if not words:
                continue
            if section == "map" and re.match(r"\*\d+$", words[0]):
                names[words[0]] = words[1]
            elif section == "ports" and len(words) >= 2:
                signals[names.get(words[0], words[0]).replace("\\", "")] = DIRECTIONS.get(words[1], "?")
    if design != "vpc_slice":
        failures.append(f"{name} is the SPEF of '{design}'")
    return signals


reference, instances = netlist_ports()
if not reference:
    failures.append("vpc_slice.v declares no port")


def compare(label, signals):
    missing = sorted(set(reference) - set(signals))
    extra = sorted(set(signals) - set(reference))
    turned = sorted(name for name in set(reference) & set(signals) if reference[name] != signals[name])
    if missing:
        failures.append(f"{label} lacks {len(missing)} netlist ports, among them {', '.join(missing[:5])}")
    if extra:
        failures.append(f"{label} has {len(extra)} ports the netlist lacks, among them {', '.join(extra[:5])}")
    if turned:
        failures.append(f"{label} gives {len(turned)} ports another direction, among them {', '.join(turned[:5])}")


lef_signals, lef_supplies = lef_ports()
compare("vpc_slice.lef", lef_signals)
if lef_supplies != {"VDD", "VSS"}:
    failures.append(f"vpc_slice.lef has the supply pins {sorted(lef_supplies)}, not VDD and VSS")
for mode in MODES:
    for corner in CORNERS:
        name = f"vpc_slice_{mode}_{corner}.lib"
        signals, supplies = liberty_ports(name)
        compare(name, signals)
        if supplies != lef_supplies:
            failures.append(f"{name} has the supply pins {sorted(supplies)}, the LEF {sorted(lef_supplies)}")
for corner in CORNERS:
    name = f"vpc_slice_{corner}.spef"
    compare(name, spef_ports(name))

# CONSTRAINTS
# Each SDC must stand alone: no machine path, no project procedure, and no
# port that the netlist lacks.
forbidden = re.compile(r"/(work|var|opt)/|\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b|^\s*(source|proc)\s", re.M)
for mode in MODES:
    name = f"vpc_slice_{mode}.sdc"
    constraints = text(name)
    found = forbidden.search(constraints)
    if found:
        failures.append(f"{name} holds '{found.group(0).strip()}'")
    for ports in re.findall(r"get_ports \{([^}]*)\}", constraints):
        unknown = [port for port in ports.split() if port not in reference]
        if unknown:
            failures.append(f"{name} names the ports {unknown[:5]}, which the netlist lacks")
            break

# SCAN
chains = {}
current = None
for line in text("vpc_slice_scan_chains.txt").splitlines():
    found = re.match(r"chain (\d+) scan_in (\S+) scan_out (\S+) length (\d+) groups (\S+)$", line)
    if found:
        current = int(found.group(1))
        chains[current] = {"in": found.group(2), "out": found.group(3), "length": int(found.group(4)), "flops": []}
    elif line.strip() and not line.startswith("#"):
        position, group, flop = line.split()
        if current is None or int(position) != len(chains[current]["flops"]):
            failures.append(f"vpc_slice_scan_chains.txt: line '{line.strip()}' is out of order")
            break
        chains[current]["flops"].append((flop, int(group)))
if sorted(chains) != list(range(16)):
    failures.append(f"vpc_slice_scan_chains.txt lists the chains {sorted(chains)}, not 0 to 15")
on_chains = {}
for index, chain in chains.items():
    if reference.get(chain["in"]) != "input" or reference.get(chain["out"]) != "output":
        failures.append(f"chain {index} runs from {chain['in']} to {chain['out']}, not from an input port to an output port")
    if chain["length"] != len(chain["flops"]):
        failures.append(f"chain {index} is said to hold {chain['length']} flops and lists {len(chain['flops'])}")
    for flop, group in chain["flops"]:
        on_chains[flop] = group
grouped = {}
for line in text("vpc_slice_scan_groups.txt").splitlines():
    if line.startswith("#") or not line.strip():
        continue
    flop, group, clock, chain, position = line.split()
    grouped[flop] = int(group)
if grouped != on_chains:
    failures.append(f"the group file lists {len(grouped)} flops and the chain file {len(on_chains)}, or their groups differ")
absent = sorted(flop for flop in grouped if flop not in instances)
if absent:
    failures.append(f"{len(absent)} scan flops are not instances of vpc_slice.v, among them {', '.join(absent[:3])}")

if failures:
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(f"FAIL {len(failures)} faults in the views of {folder}")
print(f"{folder}: {len(VIEWS)} views present, {len(reference)} signal ports alike in the netlist, LEF, "
      f"{len(MODES) * len(CORNERS)} Liberty views and {len(CORNERS)} SPEFs, {len(chains)} chains of {len(grouped)} flops")
