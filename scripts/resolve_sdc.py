#!/usr/bin/env python3
"""Write a mode's constraints without the sign-off helper, for one corner: every port delay becomes a number that
counts from the clock's edge at the pin. The helper counts the delays from the clock arrival at the register
nearest the registers' mean, which the timer takes late for -max and early for -min, so those are added."""

import argparse
import re
import sys

HELPER = re.compile(r"^\s*source\s+/opt/signoff/sdc\.tcl\s*$")
REFERENCE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
SETTING = re.compile(r"^\s*set\s+(\w+)\s+(.+?)\s*$")
PORT_DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$")
TREE_BUILT = re.compile(r"^\s*if\s+\{\[info exists ::clock_tree_built\]")
DRIVING_CELL = re.compile(r"^\s*set_driving_cell\b")
ARITHMETIC = re.compile(r"^[-+*/(). 0-9eE]+$")


def fail(message):
    sys.exit(f"resolve_sdc: {message}")


def evaluate(word, variables):
    """A number, $name or [expr {...}] of numbers and known names; None for anything else."""
    text = word.strip()
    match = re.fullmatch(r"\[expr\s+\{(.*)\}\]", text)
    if match:
        text = match[1]
    names = re.findall(r"\$(\w+)", text)
    if any(name not in variables for name in names):
        return None
    text = re.sub(r"\$(\w+)", lambda name: repr(variables[name[1]]), text)
    if not ARITHMETIC.match(text):
        return None
    return float(eval(text, {"__builtins__": {}}))


def split_words(text):
    """Tcl words at the top level, with braces and brackets kept whole."""
    words, depth, current = [], 0, ""
    for char in text:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if current:
        words.append(current)
    return words


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def resolve(lines, arrivals, driving_cell, note):
    variables, references, out = {}, {}, []
    in_tree_block = False
    for line in lines:
        if in_tree_block:
            in_tree_block = line.strip() != "}"
            continue
        if TREE_BUILT.match(line):
            if out and out[-1].startswith("#"):
                out[-1] = "# propagated through the built tree"
            out.append("set_propagated_clock [all_clocks]")
            in_tree_block = True
            continue
        if HELPER.match(line):
            # the note takes the place of the helper and its comment
            if out and out[-1].startswith("#"):
                out.pop()
            out.extend(note)
            continue
        if DRIVING_CELL.match(line) and not driving_cell:
            continue
        match = REFERENCE.match(line)
        if match:
            name, clock = match.groups()
            if clock not in arrivals:
                fail(f"no arrival given for {clock}")
            references[name] = clock
            continue
        if "at_mean_arrival" in line or "mean_clock_arrival" in line:
            fail(f"a use of the helper that this script does not know: {line.strip()}")
        match = SETTING.match(line)
        if match:
            value = evaluate(match[2], variables)
            if value is not None:
                variables[match[1]] = value
        match = PORT_DELAY.match(line)
        if match:
            indent, command, name, rest = match.groups()
            if name not in references:
                fail(f"${name} is not a clock reference: {line.strip()}")
            clock = references[name]
            sign = 1 if command == "set_input_delay" else -1
            words = split_words(rest)
            sides = [word for word in words[:-1] if word in ("-min", "-max")]
            if len(sides) != 1:
                fail(f"give -min or -max on each port delay: {line.strip()}")
            for index, word in enumerate(words[:-1]):
                if word in ("-min", "-max"):
                    budget = evaluate(words[index + 1], variables)
                    if budget is None:
                        fail(f"cannot resolve {words[index + 1]}: {line.strip()}")
                    arrival = arrivals[clock]["late" if word == "-max" else "early"]
                    words[index + 1] = number(budget + sign * arrival)
            line = f"{indent}{command} -clock {clock} {' '.join(words)}"
        out.append(line)
    if in_tree_block:
        fail("the block on ::clock_tree_built has no end")
    return out, references


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("arrivals", help="lines of a clock, its mean register clock arrival, the early and late arrival at the register nearest it (ps), and that register")
    parser.add_argument("output")
    parser.add_argument("--generator", required=True, help="the first line, a comment")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--no-driving-cell", action="store_true")
    args = parser.parse_args()

    arrivals = {}
    for line in open(args.arrivals):
        words = line.split()
        if len(words) == 5 and not line.startswith("#"):
            arrivals[words[0]] = {"mean": float(words[1]), "early": float(words[2]), "late": float(words[3]), "pin": words[4]}
    note = ["# port budgets count from the clock's arrival at the register nearest the registers' mean clock arrival,",
            f"# at the {args.corner} corner of the final layout"]
    for clock, arrival in arrivals.items():
        note.append(f"# {clock}: mean {arrival['mean']:.3f} ps, {arrival['pin']} early {arrival['early']:.3f} ps and late {arrival['late']:.3f} ps")
    note.append("# an input delay is its budget plus the register's late arrival (-max) or early arrival (-min),")
    note.append("# an output delay its budget less it")
    lines, references = resolve(open(args.sdc).read().splitlines(), arrivals, not args.no_driving_cell, note)
    if not references:
        fail(f"{args.sdc} counts no port delay from a clock arrival")
    with open(args.output, "w") as output:
        output.write("\n".join([f"# {args.generator}"] + lines) + "\n")


if __name__ == "__main__":
    main()
