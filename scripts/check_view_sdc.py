#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PORT = "scan_en"
FLAGS = {"-setup", "-hold", "-rise", "-fall"}


def words(text):
    found, current, depth = [], "", 0
    for char in text:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
            if depth < 0:
                raise ValueError("unbalanced brackets")
        if char.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += char
    if depth:
        raise ValueError("unbalanced brackets")
    if current:
        found.append(current)
    return found


def commands(path):
    number, pending, start = 0, "", 0
    for line in Path(path).read_text().splitlines():
        number += 1
        if not pending:
            start = number
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        text = (pending + line).strip()
        pending = ""
        if text and not text.startswith("#"):
            try:
                yield start, words(text)
            except ValueError as error:
                raise ValueError(f"line {start}: {error}") from None
    if pending:
        raise ValueError(f"line {start}: continuation at the end of the file")


# Names of the ports an object word stands for: [get_ports ...], a braced list or a bare name.
def ports(word):
    if word.startswith("{") and word.endswith("}"):
        return [name for inner in words(word[1:-1]) for name in ports(inner)]
    if word.startswith("[") and word.endswith("]"):
        inner = words(word[1:-1])
        if not inner or inner[0] != "get_ports":
            return []
        names = []
        for argument in inner[1:]:
            if not argument.startswith("-"):
                names += argument.strip("{}").split()
        return names
    return [word]


# SDC patterns take * and ?, and brackets stand for bus indices.
def matches(pattern, name):
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


def names_port(objects):
    return any(matches(name, PORT) for word in objects for name in ports(word))


def case_values(parsed):
    found = []
    for line, command in parsed:
        if command[0] == "set_case_analysis" and len(command) >= 3 and names_port(command[2:]):
            found.append((line, command[1]))
    return found


def false_paths_from(parsed):
    found = []
    for line, command in parsed:
        if command[0] != "set_false_path":
            continue
        arguments = iter(command[1:])
        for option in arguments:
            if option in FLAGS:
                continue
            value = next(arguments, "")
            if option in ("-from", "-rise_from", "-fall_from") and names_port([value]):
                found.append((line, " ".join(command)))
    return found


def read(path):
    try:
        parsed = list(commands(path))
    except OSError as error:
        return None, f"cannot be read ({error.strerror})"
    except ValueError as error:
        return None, f"not parsed, {error}"
    if not any(command[0] == "create_clock" for _, command in parsed):
        return None, f"has no create_clock among its {len(parsed)} commands"
    return parsed, None


def check(folder):
    failures = 0
    func = folder / "belperite_tlb_func.sdc"
    shift = folder / "belperite_tlb_shift.sdc"

    # MODE FUNC
    parsed, problem = read(func)
    if problem:
        print(f"FAIL  func scan_en: {func} {problem}")
        failures += 1
    else:
        values = case_values(parsed)
        held = [line for line, value in values if value in ("0", "zero")]
        other = [(line, value) for line, value in values if value not in ("0", "zero")]
        if held and not other:
            print(f"PASS  func scan_en held at 0: {func} line {held[0]}")
        else:
            also = "".join(f", and {value} on line {line}" for line, value in other)
            state = f"sets set_case_analysis 0 on line {held[0]}" if held else "has no set_case_analysis 0"
            print(f"FAIL  func scan_en not held at 0: {func} {state} on the port {PORT}{also}")
            failures += 1
        paths = false_paths_from(parsed)
        for line, text in paths:
            print(f"FAIL  func scan_en false path: {func} line {line}: {text}")
        failures += len(paths)
        if not paths:
            print(f"PASS  func scan_en timed: no false path from {PORT}")

    # MODE SHIFT
    parsed, problem = read(shift)
    if problem:
        print(f"FAIL  shift scan_en: {shift} {problem}")
        failures += 1
    else:
        values = case_values(parsed)
        for line, value in values:
            print(f"FAIL  shift scan_en held: {shift} line {line}: set_case_analysis {value}")
        failures += len(values)
        if not values:
            print(f"PASS  shift scan_en free: {shift} has no case analysis on {PORT}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Checks scan_en in the func and shift constraints of the hand-off views.")
    parser.add_argument("--views", nargs="+", required=True, type=Path, help="view folder of each revision")
    args = parser.parse_args()

    failures = sum(check(folder) for folder in args.views)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
