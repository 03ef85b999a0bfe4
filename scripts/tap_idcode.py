#!/usr/bin/env python3
import re
import sys

DECLARATION = re.compile(r"\bIDCODE_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;")


# The value must be declared once, as a 32-bit hexadecimal constant, or nothing is read.
def read_idcode(path):
    with open(path) as file:
        text = re.sub(r"//[^\n]*", "", file.read())
    values = DECLARATION.findall(text)
    if len(values) != 1:
        raise ValueError(f"{path} declares IDCODE_VALUE as a 32-bit hexadecimal constant {len(values)} times")
    digits = values[0].replace("_", "")
    if len(digits) != 8:
        raise ValueError(f"{path} gives IDCODE_VALUE {len(digits)} hexadecimal digits")
    return int(digits, 16)


def main():
    if len(sys.argv) != 2:
        print("tap_idcode: usage: tap_idcode.py TAP_RTL", file=sys.stderr)
        sys.exit(1)
    try:
        value = read_idcode(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"tap_idcode: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"{value:08X}")


if __name__ == "__main__":
    main()
