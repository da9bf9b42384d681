#!/usr/bin/env python3
"""Frozen-table exceptions of an ECO, from the stage's report.

Usage: eco_frozen.py REPORT CONFIG [--write]

The exceptions are the registers that the stage adds (new clock sinks), its clock leaf buffers
and every released cell that it removes. The list between the markers of CONFIG must equal
them; --write puts them there.
"""
import re
import sys

BEGIN = "# BEGIN ECO EXCEPTIONS (scripts/eco_frozen.py from the stage's report)"
END = "# END ECO EXCEPTIONS"


def exceptions(report_path):
    registers, removed = [], []
    leaves = False
    with open(report_path) as report:
        for line in report:
            line = line.rstrip("\n")
            match = re.match(r"added register (\S+) after ", line)
            if match:
                registers.append(match.group(1))
                continue
            if re.match(r"clock of \S+: added leaf eco_clkbuf_\d+ ", line):
                leaves = True
                continue
            match = re.match(r"removed (?!register )(\S+) \((sg13g2_\w+)\)$", line)
            if match:
                removed.append(match.group(1))
                continue
            if re.match(r"removed register (\S+)$", line):
                removed.append(line.split()[-1])
    if not registers:
        sys.exit(f"eco_frozen: FAIL, {report_path} names no added register")
    # The database escapes brackets in names, the sign-off prints them plain.
    registers = [name.replace("\\", "") for name in registers]
    removed = [name.replace("\\", "") for name in removed]
    if re.search(r"[\"\s]", "".join(registers + removed)):
        sys.exit("eco_frozen: FAIL, a name in the report is quoted")
    names = sorted(registers) + (["eco_clkbuf_*"] if leaves else []) + sorted(removed)
    return names, len(registers), len(removed)


def main():
    args = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
    if len(args) != 2:
        sys.exit(__doc__)
    report_path, config_path = args
    names, register_count, removed_count = exceptions(report_path)
    block = [BEGIN] + [f'    "{name}",' for name in names] + [END]

    with open(config_path) as config:
        lines = config.read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == BEGIN)
        stop = next(i for i, line in enumerate(lines) if line.strip() == END and i > start)
    except StopIteration:
        sys.exit(f"eco_frozen: FAIL, {config_path} has no exception markers")
    current = [re.sub(r'^"(.*)",$', r"\1", line.strip()) for line in lines[start + 1:stop]]

    if "--write" in sys.argv:
        lines[start:stop + 1] = [block[0]] + block[1:-1] + [block[-1]]
        with open(config_path, "w") as config:
            config.write("\n".join(lines))
        print(f"eco_frozen: wrote {len(names)} exceptions into {config_path}")
        return
    wanted = names
    if current != wanted:
        missing = sorted(set(wanted) - set(current))
        extra = sorted(set(current) - set(wanted))
        print(f"eco_frozen: FAIL, {config_path} lists {len(current)} exceptions, the stage's report {len(wanted)}")
        for name in missing[:10]:
            print(f"  missing {name}")
        for name in extra[:10]:
            print(f"  not in the report {name}")
        sys.exit(1)
    print(f"eco_frozen: PASS, {register_count} added registers, "
          f"{removed_count} removed cells and the leaf buffers are listed")


if __name__ == "__main__":
    main()
