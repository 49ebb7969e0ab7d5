import argparse
import sys

from . import cases, selftest


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("selftest", help="check the model against hand-worked values")
    generate = commands.add_parser("gen", help="write the bench cases")
    generate.add_argument("--out", default=str(cases.CASES_DIR))
    check = commands.add_parser("check", help="fail if the committed cases differ from the generator")
    check.add_argument("--cases", default=str(cases.CASES_DIR))
    arguments = parser.parse_args()

    if arguments.command == "selftest":
        return selftest.run()
    if arguments.command == "gen":
        return cases.generate_all(arguments.out)
    return cases.check_all(arguments.cases)


sys.exit(main())
