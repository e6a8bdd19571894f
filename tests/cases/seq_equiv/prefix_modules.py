#!/usr/bin/env python3
"""Writes RTL files into one file with a prefix on every module that they declare."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("prefix")
    parser.add_argument("output")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    # Kit cells and macros are instantiated but not declared here, so they keep their names.
    texts = [open(source).read() for source in arguments.sources]
    declared = set()
    for text in texts:
        declared.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    if not declared:
        sys.exit("FAIL: no module declared in the sources")
    pattern = re.compile(r"\b(" + "|".join(sorted(declared, key=len, reverse=True)) + r")\b")
    with open(arguments.output, "w") as output:
        for source, text in zip(arguments.sources, texts):
            output.write(f"// {source}\n")
            output.write(pattern.sub(lambda match: arguments.prefix + match.group(1), text))
            output.write("\n")
    print(f"{len(declared)} modules renamed with the prefix {arguments.prefix}")


if __name__ == "__main__":
    main()
