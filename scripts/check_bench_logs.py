#!/usr/bin/env python3
"""Usage: check_bench_logs.py pass|every-stop-fails LOG...

pass: every run ends BENCH PASS with exit status 0, and misses no CORE_LOST check.
every-stop-fails: every run ends BENCH FAIL, and each checkpoint that judged CORE_LOST after a
core stop found it outside the expected range.
"""
import re
import sys

SUMMARY = re.compile(r"^core stop checks: (\d+) judged, (\d+) missed(?:, \d+ with a range)?$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b")
STATUS = re.compile(r"^exit (\d+)$")


def read(path):
    verdict, status, summary = None, None, None
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            match = VERDICT.match(line)
            if match:
                verdict = match.group(1)
            match = STATUS.match(line)
            if match:
                status = int(match.group(1))
            match = SUMMARY.match(line)
            if match:
                summary = (int(match.group(1)), int(match.group(2)))
    return verdict, status, summary


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("pass", "every-stop-fails"):
        sys.exit(__doc__)
    mode = sys.argv[1]
    failures = 0
    for path in sys.argv[2:]:
        verdict, status, summary = read(path)
        if summary is None or status is None or verdict is None:
            problem = "no verdict, exit status or core stop summary"
        elif mode == "pass":
            judged, missed = summary
            problem = None if verdict == "PASS" and status == 0 and missed == 0 else \
                f"BENCH {verdict}, exit {status}, {missed} of {judged} core stop checks missed"
        else:
            judged, missed = summary
            problem = None if verdict == "FAIL" and judged > 0 and missed == judged else \
                f"BENCH {verdict}, {missed} of {judged} core stop checks missed"
        if problem:
            failures += 1
            print(f"FAIL  {path}: {problem}")
        else:
            print(f"ok    {path}: BENCH {verdict}, {summary[1]} of {summary[0]} core stop checks missed")
    if failures:
        print(f"bench logs: FAIL, {failures} of {len(sys.argv) - 2} runs ({mode})")
        sys.exit(1)
    print(f"bench logs: PASS, {len(sys.argv) - 2} runs ({mode})")


if __name__ == "__main__":
    main()
