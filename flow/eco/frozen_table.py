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


def includes(text, table_path):
    names = tomllib.loads(text).get("include", [])
    if isinstance(names, str):
        names = [names]
    return table_path is not None and table_path in names


def ready(config_path, table_path):
    """Return whether a configuration can take this run's table, before the stage starts."""
    try:
        text = open(config_path).read()
        frozen = HEAD in text or includes(text, table_path)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"frozen table: FAIL cannot read {config_path}: {error}")
        return False
    if not frozen:
        print(f"frozen table: FAIL {config_path} has no [frozen] table written from the ECO's report and does not "
              f"include {table_path}, so its sign-off would not judge what the ECO must leave alone")
        return False
    print(f"frozen table: {config_path} will take this run's [frozen] table")
    return True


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
    if not includes(text, table_path):
        print(f"frozen table: FAIL {config_path} has no generated table and does not include {table_path}")
        return False
    print(f"frozen table: PASS {config_path} includes {table_path}, written from this run's report")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="?")
    parser.add_argument("start", nargs="?")
    parser.add_argument("--out", help="file to write the table to, instead of the standard output")
    parser.add_argument("--check", help="configuration that must hold the report's table or include the written one")
    parser.add_argument("--ready", help="configuration to check before the stage, with --out naming the table")
    arguments = parser.parse_args()
    if arguments.ready:
        return 0 if ready(arguments.ready, arguments.out) else 1
    if arguments.start is None:
        parser.error("the report and the start database are needed")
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
