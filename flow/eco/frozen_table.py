"""The [frozen] table of the ECO's sign-off configuration, from the ECO stage's report."""

import argparse
import sys

HEAD = "# Written by flow/eco/frozen_table.py from the ECO stage's report."


def frozen_table(report_path, start):
    removed = []
    with open(report_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "removed":
                removed.append(words[1])
    lines = [HEAD, "[frozen]", f'start = "{start}"',
             'keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]', "except = ["]
    lines += [f'  "{name}",' for name in removed]
    lines += ["]", f'reason = "the {len(removed)} gates are the old next-state logic of the changed registers, '
              f'which nothing reads after the ECO"']
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("start")
    parser.add_argument("--check", help="configuration whose table must equal the report's")
    arguments = parser.parse_args()
    table = frozen_table(arguments.report, arguments.start)
    if not arguments.check:
        sys.stdout.write(table)
        return 0
    text = open(arguments.check).read()
    at = text.find(HEAD)
    if at < 0:
        print(f"frozen table: FAIL {arguments.check} has no generated table")
        return 1
    if text[at:] != table:
        print(f"frozen table: FAIL the table in {arguments.check} differs from the ECO report's; write it again with")
        print(f"  python3 flow/eco/frozen_table.py {arguments.report} {arguments.start}")
        return 1
    print(f"frozen table: PASS {arguments.check} lists the cells that the ECO removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
