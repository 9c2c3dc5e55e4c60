#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import settings

parser = argparse.ArgumentParser(description="Run one flow stage when the content of its inputs has changed.")
parser.add_argument("name")
parser.add_argument("--inputs", nargs="*", default=[])
parser.add_argument("--after", nargs="*", default=[], help="stages whose stamps feed this one")
parser.add_argument("--settings", nargs="*", default=[], help="sections of flow/settings.toml that this stage reads")
parser.add_argument("--design", nargs="*", default=[], help="keys of the design file that this stage reads")
parser.add_argument("--outputs", nargs="*", default=[])
parser.add_argument("--timeout", type=float, default=3600)
split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
arguments = parser.parse_args(sys.argv[1:split])
command = sys.argv[split + 1:]
if not command:
    sys.exit(f"{arguments.name}: no command after --")

build = Path(os.environ.get("BUILD", "build/bbe"))
stamps = build / "stamps"
logs = build / "logs"
stamps.mkdir(parents=True, exist_ok=True)
logs.mkdir(parents=True, exist_ok=True)

# CONTENT HASH
digest = hashlib.sha256()
digest.update(json.dumps(command).encode())
for name in arguments.inputs:
    path = Path(name)
    if not path.is_file():
        sys.exit(f"{arguments.name}: input {name} is missing")
    digest.update(name.encode())
    digest.update(hashlib.sha256(path.read_bytes()).digest())
for stage in arguments.after:
    stamp = stamps / f"{stage}.json"
    if not stamp.is_file():
        sys.exit(f"{arguments.name}: stage {stage} has not run")
    digest.update(json.loads(stamp.read_text())["hash"].encode())
if arguments.design:
    design = json.loads(Path(os.environ["DESIGN"]).read_text())
    digest.update(json.dumps({key: design.get(key) for key in arguments.design}, sort_keys=True).encode())
config = settings.load()
for section in arguments.settings:
    digest.update(json.dumps(config[section], sort_keys=True).encode())
digest.update(os.environ.get("THREADS", "4").encode())
# an ECO revision's mode (metal-only or all layers); empty for the base, which leaves its hash as it was
digest.update(os.environ.get("ECO_MODE", "").encode())
key = digest.hexdigest()

stamp = stamps / f"{arguments.name}.json"
outputs_present = all(Path(name).exists() for name in arguments.outputs)
if stamp.is_file() and json.loads(stamp.read_text())["hash"] == key and outputs_present:
    print(f"{arguments.name}: up to date")
    sys.exit(0)

# RUN
stamp.unlink(missing_ok=True)
log = logs / f"{arguments.name}.log"
print(f"{arguments.name}: running, log in {log}", flush=True)
start = time.time()
with open(log, "w") as output:
    try:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        output.write(f"\nstage {arguments.name} timed out after {arguments.timeout:.0f} s\n")
        code = 124
seconds = time.time() - start

missing = [name for name in arguments.outputs if not Path(name).exists()]
if code or missing:
    tail = log.read_text(errors="replace").splitlines()[-25:]
    print("\n".join(tail))
    reason = f"exit code {code}" if code else f"no {', '.join(missing)}"
    sys.exit(f"{arguments.name}: failed ({reason}) after {seconds:.0f} s, see {log}")

stamp.write_text(json.dumps({"hash": key, "seconds": round(seconds, 1)}) + "\n")
print(f"{arguments.name}: done in {seconds:.0f} s")
