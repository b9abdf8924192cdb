#!/usr/bin/env python3
# RTL copy with one register's reset removed

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="RTL file")
    parser.add_argument("--register", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # find the reset branch that assigns the register
    text = pathlib.Path(args.source).read_text()
    branch = re.compile(r"(if \(!\w*rst_n\) begin\n)(.*?)(\n\s*end)", re.DOTALL)
    assignment = re.compile(r"^\s*" + re.escape(args.register) + r"\s*<=[^;]*;\n?", re.MULTILINE)
    for found in branch.finditer(text):
        body = found.group(2)
        if assignment.search(body):
            body = assignment.sub("", body, count=1)
            text = text[:found.start(2)] + body + text[found.end(2):]
            break
    else:
        sys.exit(f"drop reset: no reset of {args.register} in {args.source}")

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"drop reset: {args.register} in {args.source} is no longer reset, copy in {out}")


if __name__ == "__main__":
    main()
