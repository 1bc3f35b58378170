#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Yosys writes an indexed part-select on the left with a variable base as a
# select with a negative offset, and Verilator applies it without the offset.
# Only literals, parameters, localparams, genvars and enum labels count as
# constant, so a procedural loop variable in the base is rejected too.

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
KEYWORDS = {"assign", "begin", "end", "else", "always", "always_comb", "always_latch", "always_ff",
            "initial", "final", "default"}


def strip(text):
    """Blank comments and strings, keeping every offset and line break."""
    pattern = re.compile(r"//[^\n]*|/\*.*?\*/|\"(?:\\.|[^\"\\])*\"", re.S)
    return pattern.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


def constants(text):
    names = set()
    for match in re.finditer(r"\b(?:parameter|localparam)\b", text):
        for part in split_top(declaration(text, match.end())):
            left = part.split("=")[0]
            words = IDENTIFIER.findall(left)
            if words:
                names.add(words[-1])
    for match in re.finditer(r"\bgenvar\s+([^;)]*)", text):
        names.update(IDENTIFIER.findall(match.group(1).split("=")[0]))
    for match in re.finditer(r"\benum\b[^{]*\{([^}]*)\}", text):
        for part in match.group(1).split(","):
            words = IDENTIFIER.findall(part.split("=")[0])
            if words:
                names.add(words[0])
    return names


def declaration(text, offset):
    """Text of a declaration, up to its semicolon or the parenthesis that closes it."""
    depth = 0
    for position in range(offset, len(text)):
        char = text[position]
        if char in "([{":
            depth += 1
        elif char in ")]}":
            if depth == 0:
                return text[offset:position]
            depth -= 1
        elif char == ";" and depth == 0:
            return text[offset:position]
    return text[offset:]


def split_top(text):
    parts, depth, start = [], 0, 0
    for offset, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:offset])
            start = offset + 1
    parts.append(text[start:])
    return parts


def closing(text, offset, opening, close):
    depth = 0
    for position in range(offset, len(text)):
        if text[position] == opening:
            depth += 1
        elif text[position] == close:
            depth -= 1
            if depth == 0:
                return position
    return -1


def assignment_follows(text, offset):
    match = re.compile(r"\s*(<=|=)(?!=)").match(text, offset)
    return match is not None


def statement_start(text, offset):
    """True when only a statement header lies between the last boundary and offset."""
    depth = 0
    position = offset - 1
    while position >= 0:
        char = text[position]
        if char == ")":
            depth += 1
        elif char == "(":
            if depth == 0:
                return False
            depth -= 1
        elif depth == 0:
            if char == ";":
                return True
            if char == ":" and text[position - 1:position + 1] not in ("+:", "-:"):
                return True
            if char == "=":
                if text[position - 1] not in "=!>":
                    return False
                position -= 1
            if char == "{":
                return False
            if char.isalnum() or char == "_":
                start = position
                while start > 0 and (text[start - 1].isalnum() or text[start - 1] in "_$"):
                    start -= 1
                if text[start:position + 1] in KEYWORDS:
                    return True
                position = start
        position -= 1
    return True


def target_end(text, offset):
    """Offset after a target's selects, or -1 when it is not followed by an assignment."""
    position = offset
    while True:
        match = re.compile(r"\s*(\[|\.[A-Za-z_])").match(text, position)
        if not match:
            break
        if match.group(1) == "[":
            position = closing(text, match.start(1), "[", "]") + 1
            if position == 0:
                return -1
        else:
            position = IDENTIFIER.match(text, match.start(1) + 1).end()
    return position


def lhs_context(text, name_start, select_end):
    """True when the select is written to, alone or inside a concatenation."""
    end = target_end(text, select_end)
    if end < 0:
        return False
    if assignment_follows(text, end) and statement_start(text, name_start):
        return True
    depth = 0
    for position in range(name_start - 1, -1, -1):
        char = text[position]
        if char in ")]}":
            depth += 1
        elif char in "([":
            if depth == 0:
                return False
            depth -= 1
        elif char == "{":
            if depth == 0:
                brace_end = closing(text, position, "{", "}")
                return (brace_end > 0 and assignment_follows(text, brace_end + 1)
                        and statement_start(text, position))
            depth -= 1
        elif char == ";":
            return False
    return False


def check(path):
    raw = path.read_text()
    text = strip(raw)
    fixed = constants(text)
    findings = []
    for match in re.finditer(r"\b([A-Za-z_][A-Za-z0-9_$]*)\s*\[", text):
        bracket = match.end() - 1
        close = closing(text, bracket, "[", "]")
        if close < 0:
            continue
        inside = text[bracket + 1:close]
        select = re.search(r"(\+:|-:)", inside)
        if not select:
            continue
        base = inside[:select.start()]
        variables = sorted({word for word in IDENTIFIER.findall(base)
                            if word not in fixed and not word.startswith("$")})
        if not variables:
            continue
        if not lhs_context(text, match.start(1), close + 1):
            continue
        line = raw.count("\n", 0, match.start()) + 1
        source = raw.splitlines()[line - 1].strip()
        findings.append(f"{path}:{line}: part-select written with variable base "
                        f"({', '.join(variables)}): {source}")
    return findings


def main():
    parser = argparse.ArgumentParser(
        description="Reject indexed part-selects with a variable base on the left of an assignment.")
    parser.add_argument("files", nargs="*", help="SystemVerilog files (default: rtl/*.sv)")
    arguments = parser.parse_args()
    root = Path(__file__).resolve().parents[1]
    files = [Path(name) for name in arguments.files] or sorted((root / "rtl").glob("*.sv"))
    if not files:
        print("FAIL lint_rtl: no RTL files found")
        return 2
    findings = []
    for path in files:
        if not path.is_file():
            print(f"FAIL lint_rtl: {path} does not exist")
            return 2
        findings += check(path)
    for finding in findings:
        print(finding)
    if findings:
        print(f"FAIL lint_rtl: {len(findings)} variable part-selects written in {len(files)} files")
        return 1
    print(f"PASS lint_rtl: {len(files)} files, no variable part-select is written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
