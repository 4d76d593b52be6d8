#!/usr/bin/env python3
"""Copy the RTL of design.json into a build folder in a form that Icarus Verilog accepts."""

import argparse
import json
import pathlib
import re
import sys

# Icarus cannot parse concurrent assertions with implication, so they are left
# out of the copy. They take no part in this check.
ASSERTION = re.compile(r"^[ \t]*(\w+[ \t]*:[ \t]*)?assert[ \t]+property\b", re.M)

# Icarus rejects a nonblocking copy of a whole unpacked array, so such a copy
# becomes a loop over its elements.
UNPACKED = re.compile(r"^\s*logic\b[^;]*?\b(\w+)\s*\[([^\]:]+)\]\s*;", re.M)
ARRAY_COPY = re.compile(r"^(\s*)(\w+)\s*<=\s*(\w+)\s*;\s*$")

# An event-driven simulator evaluates a continuous assignment again only when
# one of its operands changes, never when a signal that a called function reads
# from the module changes. Such assignments become always_comb, which follows
# the function body as well.
FUNCTION = re.compile(r"\bfunction\s+automatic\b[^;(]*?\b(\w+)\s*\((.*?)\)\s*;(.*?)\bendfunction\b", re.S)
DECLARED = re.compile(r"\b(?:logic|int|bit)\b(?:\s*\[[^\]]*\])*\s+(\w+)")
PARAMETER = re.compile(r"\b(?:localparam|parameter)\b[^;=]*?\b(\w+)\s*=")
IDENTIFIER = re.compile(r"(?<![\w'$])[A-Za-z_]\w*")
ASSIGN = re.compile(r"\bassign\b([^;]*);")


def strip_assertions(text):
    pieces = []
    position = 0
    for match in ASSERTION.finditer(text):
        if match.start() < position:
            continue
        pieces.append(text[position:match.start()])
        index = match.end()
        depth = 0
        while text[index] != ";" or depth:
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        position = index + 1
    pieces.append(text[position:])
    return "".join(pieces)


def expand_array_copies(text):
    sizes = {match.group(1): match.group(2).strip() for match in UNPACKED.finditer(text)}
    lines = []
    for line in text.split("\n"):
        match = ARRAY_COPY.match(line)
        if match and match.group(2) in sizes and match.group(3) in sizes:
            indent, target, source = match.groups()
            line = (f"{indent}for (int element = 0; element < {sizes[target]}; element++) "
                    f"{target}[element] <= {source}[element];")
        lines.append(line)
    return "\n".join(lines)


def uncomment(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def follow_function_reads(text, name):
    plain = uncomment(text)
    signals = set(DECLARED.findall(plain)) - set(PARAMETER.findall(plain))
    readers = []
    for match in FUNCTION.finditer(plain):
        function, arguments, body = match.groups()
        own = set(DECLARED.findall(arguments)) | set(DECLARED.findall(body)) | {function}
        outside = (set(IDENTIFIER.findall(body)) & signals) - own
        if outside:
            readers.append(function)
            print(f"prepare_rtl: {name}: {function} reads {', '.join(sorted(outside))}")
    if not readers:
        return text
    calls = re.compile(r"\b(?:" + "|".join(readers) + r")\s*\(")
    return ASSIGN.sub(lambda match: ("always_comb" + match.group(1) + ";")
                      if calls.search(match.group(1)) else match.group(0), text)


def drop_reset(text, signal):
    # The reset assignment of the register is deleted, so the register keeps its
    # power-up X through reset.
    pattern = re.compile(rf"^\s*{re.escape(signal)}\s*<=\s*1'b0\s*;\s*\n", re.M)
    matches = pattern.findall(text)
    if len(matches) != 1:
        sys.exit(f"prepare_rtl: expected one reset assignment of {signal}, found {len(matches)}")
    return pattern.sub("", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the copy and its file list")
    parser.add_argument("--drop-reset", metavar="FILE:SIGNAL",
                        help="remove the reset of one register, for example rtl/context_store.sv:valid_a")
    arguments = parser.parse_args()

    files = json.load(open("design.json"))["files"]
    fault_file, fault_signal = None, None
    if arguments.drop_reset:
        fault_file, fault_signal = arguments.drop_reset.split(":")
        if fault_file not in files:
            sys.exit(f"prepare_rtl: {fault_file} is not in the file list of design.json")

    out = pathlib.Path(arguments.out)
    copies = []
    for name in files:
        text = pathlib.Path(name).read_text()
        text = follow_function_reads(expand_array_copies(strip_assertions(text)), name)
        if name == fault_file:
            text = drop_reset(text, fault_signal)
        copy = out / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        copies.append(str(copy))

    (out / "files.txt").write_text("\n".join(copies) + "\n")


if __name__ == "__main__":
    main()
