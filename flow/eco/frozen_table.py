"""The [frozen] table of the ECO's sign-off configuration, from the ECO stage's report."""

import argparse
import sys
import tomllib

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


def check(config_path, table, table_path, report_path, start):
    """Return whether a configuration holds the table after its head line, or includes the written table."""
    text = open(config_path).read()
    at = text.find(HEAD)
    if at >= 0:
        if text[at:] != table:
            print(f"frozen table: FAIL the table in {config_path} differs from the ECO report's; write it again with")
            print(f"  python3 flow/eco/frozen_table.py {report_path} {start}")
            return False
        print(f"frozen table: PASS {config_path} lists the cells that the ECO removed")
        return True
    includes = tomllib.loads(text).get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    if table_path is None or table_path not in includes:
        print(f"frozen table: FAIL {config_path} has no generated table and does not include {table_path}")
        return False
    print(f"frozen table: PASS {config_path} includes {table_path}, written from this run's report")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("start")
    parser.add_argument("--out", help="file to write the table to, instead of the standard output")
    parser.add_argument("--check", help="configuration that must hold the report's table or include the written one")
    arguments = parser.parse_args()
    table = frozen_table(arguments.report, arguments.start)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(table)
    else:
        sys.stdout.write(table)
    if arguments.check and not check(arguments.check, table, arguments.out, arguments.report, arguments.start):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
