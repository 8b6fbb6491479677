"""The [frozen] table of the ECO's sign-off configuration, from the ECO stage's report."""

import sys


def main():
    report_path, start = sys.argv[1], sys.argv[2]
    removed = []
    with open(report_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "removed":
                removed.append(words[1])
    print("# Written by flow/eco/frozen_table.py from the ECO stage's report.")
    print("[frozen]")
    print(f'start = "{start}"')
    print('keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]')
    print("except = [")
    for name in removed:
        print(f'  "{name}",')
    print("]")
    print(f'reason = "the {len(removed)} gates are the old next-state logic of the changed registers, which nothing '
          f'reads after the ECO"')


if __name__ == "__main__":
    main()
