"""Rewrite a stamp only when the hash of its inputs changes: stamp.py STAMP FILE... [-- NAME=VALUE...]"""
import hashlib
import os
import sys

stamp = sys.argv[1]
arguments = sys.argv[2:]
if "--" in arguments:
    split = arguments.index("--")
    files, settings = arguments[:split], arguments[split + 1:]
else:
    files, settings = arguments, []

digest = hashlib.sha256()
for name in files:
    if not os.path.isfile(name):
        sys.exit(f"stamp: input {name} is missing")
    digest.update(name.encode() + b"\0")
    with open(name, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
for setting in settings:
    digest.update(setting.encode() + b"\0")
value = digest.hexdigest() + "\n"

old = None
if os.path.isfile(stamp):
    with open(stamp) as handle:
        old = handle.read()
if old != value:
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(value)
