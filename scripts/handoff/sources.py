import hashlib
import json
import os
import sys

if len(sys.argv) != 3:
    sys.exit("usage: sources.py BUILD PROJECT")
build, project = sys.argv[1:]
final = os.path.join(build, "flow/results/ihp-sg13g2/vpc_slice/base")
signoff = os.path.join(build, "signoff/vpc_slice")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def fail(message):
    sys.exit(f"FAIL {message}")


# INPUTS
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
needed = [os.path.join(final, name) for name in ("6_final.odb", "6_final.gds", "6_final.v", "scan_chains.txt")]
needed += [os.path.join(signoff, "report.json")]
needed += [os.path.join(signoff, "parasitics", f"{corner}.spef") for corner in corners]
for path in needed:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty, so make signoff has not run in {build}")

# SIGN-OFF'S INPUTS
# Sign-off records a hash of every file it read, under its path from the
# project's root.
with open(os.path.join(signoff, "report.json")) as stream:
    report = json.load(stream)
inputs = report.get("inputs", {})
checked = {
    "build/flow/results/ihp-sg13g2/vpc_slice/base/6_final.odb": os.path.join(final, "6_final.odb"),
    "build/flow/results/ihp-sg13g2/vpc_slice/base/6_final.gds": os.path.join(final, "6_final.gds"),
    "constraints/func.sdc": os.path.join(project, "constraints/func.sdc"),
    "constraints/shift.sdc": os.path.join(project, "constraints/shift.sdc"),
}
lines = [f"run {os.path.abspath(build)}", f"verdict {report.get('verdict', '?')}"]
for key, path in checked.items():
    if key not in inputs:
        fail(f"sign-off's report.json in {signoff} does not list {key}")
    found = digest(path)
    if found != inputs[key]:
        fail(f"{path} is not the {key} that sign-off judged (sha256 {found[:12]}, sign-off {inputs[key][:12]})")
    lines.append(f"{key} {found}")
for corner in corners:
    path = os.path.join(signoff, "parasitics", f"{corner}.spef")
    lines.append(f"{path} {os.path.getsize(path)} bytes")
print("\n".join(lines))
