#!/usr/bin/env python3

import argparse
import hashlib
import os
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("name")
parser.add_argument("folder")
parser.add_argument("--inputs", nargs="*", default=[])
parser.add_argument("--outputs", nargs="*", default=[])
parser.add_argument("--env", nargs="*", default=[], help="environment variables that the stage reads")
split = sys.argv.index("--")
args = parser.parse_args(sys.argv[1:split])
command = sys.argv[split + 1:]

digest = hashlib.sha256()
digest.update(repr(command).encode())
for name in sorted(args.env):
    digest.update(f"{name}={os.environ.get(name, '')}".encode())
for path in args.inputs:
    digest.update(path.encode())
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
stamp = os.path.join(args.folder, args.name + ".stamp")
wanted = digest.hexdigest()

# A stage whose stamp matches and whose outputs exist is skipped, so a stage that writes an identical
# database again does not restart the stages after it.
if os.path.exists(stamp) and all(os.path.exists(path) for path in args.outputs):
    with open(stamp) as handle:
        if handle.read().strip() == wanted:
            print(f"{args.name}: inputs unchanged, skipped")
            sys.exit(0)

os.makedirs(os.path.join(args.folder, "logs"), exist_ok=True)
log = os.path.join(args.folder, "logs", args.name + ".log")
if os.path.exists(stamp):
    os.remove(stamp)
print(f"{args.name}: running, log in {log}", flush=True)
start = time.time()
with open(log, "w") as handle:
    result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
minutes = (time.time() - start) / 60
if result.returncode != 0:
    print(f"{args.name}: FAILED after {minutes:.1f} min (exit {result.returncode}), see {log}")
    subprocess.run(["tail", "-n", "20", log])
    sys.exit(1)
missing = [path for path in args.outputs if not os.path.exists(path)]
if missing:
    print(f"{args.name}: FAILED, no {' '.join(missing)}")
    sys.exit(1)
with open(stamp, "w") as handle:
    handle.write(wanted + "\n")
with open(os.path.join(args.folder, "logs", "runtime.txt"), "a") as handle:
    handle.write(f"{args.name} {minutes:.2f} min\n")
print(f"{args.name}: done in {minutes:.1f} min")
