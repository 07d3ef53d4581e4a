#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

EXCEPT_LINE = re.compile(r'^except = \["([^"]+)"\]$', re.M)


def main():
    parser = argparse.ArgumentParser(description="hold the metal-only frozen exception to the flop of step2_en")
    parser.add_argument("--config", required=True)
    parser.add_argument("--report", required=True, help="the metal-only stage's eco_metal.rpt")
    parser.add_argument("--update", action="store_true", help="rewrite the exception to name that flop")
    arguments = parser.parse_args()
    say = lambda text: print(f"eco-metal-frozen: {text}")

    with open(arguments.report) as handle:
        taken = re.search(r"^  (\S*step2_en\S*) is (spare_\S+)$", handle.read(), re.M)
    if not taken:
        say(f"FAIL: {arguments.report} names no spare flop for step2_en")
        return 2
    register, flop = taken.groups()

    with open(arguments.config) as handle:
        text = handle.read()
    excepted = tomllib.loads(text).get("frozen", {}).get("except", [])
    lines = EXCEPT_LINE.findall(text)
    if len(excepted) != 1 or len(lines) != 1 or lines[0] != excepted[0]:
        say(f"FAIL: {arguments.config} must except exactly one flop on one line, not {excepted}")
        return 2
    named = excepted[0]

    if named == flop:
        say(f"{register} is {flop}, which the frozen exception names")
        return 0
    if arguments.update:
        with open(arguments.config, "w") as handle:
            handle.write(EXCEPT_LINE.sub(f'except = ["{flop}"]', text))
        say(f"{register} moved from {named} to {flop}, and the frozen exception now names {flop}")
        return 0
    say(f"FAIL: {register} is {flop}, but the frozen exception names {named} "
        f"(make eco-metal-frozen-follow rewrites it)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
