#!/usr/bin/env python3
# Hardened block power in the top's configuration
#
# Usage: check_block_power.py CONFIG BLOCK=REPORT ...
# Each hardened block must draw the power of its own signoff run: its
# [[macro]] names that run's report, and no macro_mw in the configuration
# or its includes fixes a figure for it.
import sys
import tomllib
from pathlib import Path


def load(path, seen):
    # read a configuration and the files it includes
    path = Path(path)
    if path in seen:
        return []
    seen.add(path)
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    tables = [table]
    include = table.get("include", [])
    if isinstance(include, str):
        include = [include]
    for name in include:
        tables += load(name, seen)
    return tables


def main():
    if len(sys.argv) < 3:
        print("usage: check_block_power.py CONFIG BLOCK=REPORT ...")
        return 1
    config = sys.argv[1]
    wanted = dict(arg.split("=", 1) for arg in sys.argv[2:])
    print(f"block power: reading {config}")
    tables = load(config, set())
    failures = 0

    # gather macros and fixed powers
    macros = {}
    fixed = {}
    for table in tables:
        for macro in table.get("macro", []):
            macros[macro["name"]] = macro
        fixed.update(table.get("power", {}).get("macro_mw", {}))

    # judge each hardened block
    for block, report in wanted.items():
        before = failures
        macro = macros.get(block)
        if macro is None:
            print(f"FAIL {block}: no [[macro]] entry")
            failures += 1
            continue
        if macro.get("report") != report:
            print(f"FAIL {block}: report is {macro.get('report')!r}, its signoff run writes {report!r}")
            failures += 1
        if block in fixed:
            print(f"FAIL {block}: macro_mw fixes {fixed[block]} mW instead of its signoff run's power")
            failures += 1
        if failures == before:
            print(f"pass {block}: power from {report}")

    print(f"block power: {failures} failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
