#!/usr/bin/env python3
# Abstract with two pins' names swapped
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of an abstract in which two pins trade places.")
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--pins", nargs=2, required=True)
    args = parser.parse_args()

    first, second = args.pins
    text = open(args.lef).read()
    for name in args.pins:
        if not re.search(rf"^\s*PIN {re.escape(name)}\s*$", text, re.M):
            print(f"swap_pins: no pin {name} in {args.lef}")
            return 1
    swapped = re.sub(rf"^(\s*(?:PIN|END) )({re.escape(first)}|{re.escape(second)})\s*$",
                     lambda match: match.group(1) + (second if match.group(2) == first else first), text, flags=re.M)
    open(args.out, "w").write(swapped)
    print(f"swap_pins: {first} and {second} trade places in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
