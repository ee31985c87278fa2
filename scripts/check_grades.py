import argparse
import json
import re
import sys

# Lines of the functional SDC that may differ between grades: the clock period and the maximum port delays
SCALED = re.compile(r"^(create_clock .* -period )\d+( .*)$|^(set_(input|output)_delay .* -max )\d+( .*)$")


def scaled_form(line):
    match = SCALED.match(line)
    if not match:
        return line
    return re.sub(r"(-period|-max) \d+", r"\1 N", line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-sdc", required=True)
    parser.add_argument("--grade-sdc", required=True)
    parser.add_argument("--base-design", required=True)
    parser.add_argument("--grade-design", required=True)
    args = parser.parse_args()
    failures = []

    base = open(args.base_sdc).read().splitlines()
    grade = open(args.grade_sdc).read().splitlines()
    if len(base) != len(grade):
        failures.append(f"{args.grade_sdc} has {len(grade)} lines, {args.base_sdc} {len(base)}")
    changed = 0
    for number, (left, right) in enumerate(zip(base, grade), 1):
        if left == right:
            continue
        if scaled_form(left) != scaled_form(right) or scaled_form(left) == left:
            failures.append(f"line {number} differs beyond the period or a maximum port delay: {right}")
        else:
            changed += 1

    # The design files differ only in the clock and the flow's SDC
    base_design = json.load(open(args.base_design))
    grade_design = json.load(open(args.grade_design))
    for design in (base_design, grade_design):
        for clock in design["clocks"]:
            clock.pop("period_ns")
            clock.pop("target_ns")
        design["flow"].pop("sdc")
    if base_design != grade_design:
        keys = sorted(key for key in set(base_design) | set(grade_design) if base_design.get(key) != grade_design.get(key))
        failures.append(f"{args.grade_design} differs from {args.base_design} in {keys}")

    for message in failures:
        print(f"FAIL {message}")
    if failures or not changed:
        print(f"check_grades: {len(failures)} failures, {changed} scaled lines")
        sys.exit(1)
    print(f"check_grades: the grades' SDC differ in {changed} scaled lines only, and their design files in the clock only")


if __name__ == "__main__":
    main()
