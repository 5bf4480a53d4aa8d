#!/usr/bin/env python3
"""Draw planted faults into the mutation table."""

import argparse
import collections
import csv
import json
import os
import random
import re
import subprocess
import sys

from tree import export_tree, replace_line, run_make

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
COLUMNS = ["id", "file", "line_hint", "original", "operator", "mutated", "check", "status", "reason"]
SEED = 1

# Narrowest check of each source, first match wins. The top-level files other than video_timing
# are left out of the draw because only the top-level testbench covers them, and one of its cases
# takes about half an hour. camera_channel is drawn only when --files names it, and its rows run
# outside CI. io_check_top is the pin plan's check design, not part of the image.
CHECKS = [
    ("rtl/align/", "unit-align"),
    ("rtl/common/async_fifo.v", "unit-rx"),
    ("rtl/common/delay_line.v", "unit-merge unit-recon"),
    ("rtl/common/sync_bit.v", "unit-rx"),
    ("rtl/common/sync_pulse.v", "unit-rx"),
    ("rtl/common/recip.v", "unit-recip"),
    ("rtl/common/scale.v", "unit-recip"),
    ("rtl/common/reset_sync.v", "io-sim"),
    ("rtl/ctrl/", "unit-ctrl"),
    ("rtl/io/", "io-sim"),
    ("rtl/merge/flicker_tiles.v", "unit-flicker"),
    ("rtl/merge/hdr_merge.v", "unit-merge unit-flicker"),
    ("rtl/merge/", "unit-merge"),
    ("rtl/recon/", "unit-recon"),
    ("rtl/rx/", "unit-rx"),
    ("rtl/stats/", "unit-stats"),
    ("rtl/tone/", "unit-tone"),
    ("rtl/tx/", "unit-tx"),
    ("rtl/top/video_timing.v", "unit-timing"),
    ("rtl/top/camera_channel.v", "tb-smoke"),
    ("constraints/panay_isp.lpf", "io-pinout"),
    ("flow/synth.tcl", "pack"),
    ("flow/top.mk", "pack"),
]
NOT_DRAWN = {"rtl/top/panay_isp_top.v", "rtl/top/camera_channel.v", "rtl/top/link_monitor.v",
             "rtl/top/io_check_top.v"}

# Fixed replacement lists of the constraint and flow operators
IO_TYPES = ["LVDS", "LVCMOS33", "LVCMOS25", "LVCMOS18"]
FREQUENCY_FACTORS = [0.9, 1.1]
OPTION_CHOICES = {
    "--speed": ["6", "7", "8"],
    "--package": ["CABGA381", "CABGA554", "CABGA756"],
    "--85k": ["--45k", "--um5g-85k"],
}
VALUE_OPTIONS = {"-top", "-json", "--package", "--speed", "--json", "--lpf", "-l", "-o", "--log", "--report"}

# Options that only set reporting or the stage to stop at are not drawn
REPORT_OPTIONS = {"-q", "-l", "-o", "--log", "--report", "--detailed-timing-report"}
STAGE_OPTIONS = {"--pack-only"}
TRELLIS_DB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<number>(?:\d[\d_]*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+ | \d[\d_]*)
  | (?P<name>\$?[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<op><<<|>>>|===|!==|<<|>>|<=|>=|==|!=|&&|\|\||\+:|-:|\*\*|~&|~\||~\^|\^~|[-+*/%<>=!~&|^?:;,.(){}\[\]@#'`])
""", re.VERBOSE)
SYSTEM_TASK = re.compile(r"\$(display|write|finish|stop|error|fatal|warning|info|readmem|fopen|fwrite|"
                         r"fclose|monitor|time|random|urandom|dumpfile|dumpvars)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "integer", "genvar", "logic", "localparam",
                "parameter", "real", "time"}
KEYWORDS = {"if", "else", "begin", "end", "case", "casez", "endcase", "for", "always", "initial", "assign",
            "posedge", "negedge", "or", "default", "generate", "endgenerate", "module", "endmodule",
            "function", "endfunction", "while"}
HEADER_START = {"if", "else", "always", "for", "case", "casez", "while", "initial", "end"}
OPEN = {"(": ")", "[": "]", "{": "}"}
RELATIONAL = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}
LOGIC = {"&&": "||", "||": "&&", "&": "|", "|": "&"}


class Token:
    def __init__(self, kind, text, start, end):
        self.kind, self.text, self.start, self.end = kind, text, start, end
        self.depth = 0
        self.region = True
        self.group = None
        self.opener = None
        self.structural = False


def tokenize(code):
    tokens = []
    position = 0
    while position < len(code):
        match = TOKEN.match(code, position)
        if not match:
            raise ValueError(f"cannot tokenize at '{code[position:position + 20]}'")
        if match.lastgroup != "space":
            tokens.append(Token(match.lastgroup, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


def strip_comment(line):
    index = line.find("//")
    return line if index < 0 else line[:index]


def operand_before(tokens, index):
    if index == 0:
        return False
    previous = tokens[index - 1]
    return previous.kind in ("name", "number") and previous.text not in KEYWORDS or previous.text in ")]}"


def mark_structure(tokens, statement_start):
    """Set each token's nesting depth, its group and whether it lies in an expression."""
    stack = []
    for token in tokens:
        if token.text in (")", "]", "}") and stack:
            token.opener = stack.pop()
        token.depth = len(stack)
        token.group = stack[-1] if stack else None
        if token.text in OPEN:
            stack.append(token)

    # Leave out selects, replication counts and parameter overrides, which set widths and structure
    for index, token in enumerate(tokens):
        if token.text == "(" and index > 0 and tokens[index - 1].text == "#":
            token.structural = True
        if token.text == "[":
            token.structural = True
        if token.opener is not None and token.opener.text == "(" and index + 1 < len(tokens) \
                and tokens[index + 1].text == "{":
            token.opener.structural = True
    for token in tokens:
        group = token.group
        while group is not None:
            if group.structural:
                token.region = False
                break
            group = group.group

    first = tokens[0].text
    if first in DECLARATIONS or first in ("module", "endmodule"):
        equal = next((i for i, t in enumerate(tokens) if t.text == "=" and t.depth == 0), None)
        for index, token in enumerate(tokens):
            token.region = token.region and equal is not None and index > equal
        return
    if not statement_start:
        for token in tokens:
            if token.text == "<=" and token.depth == 0:
                token.region = False
        return
    assign = next((i for i, t in enumerate(tokens) if t.text in ("=", "<=") and t.depth == 0), None)
    if assign is None:
        return
    tokens[assign].region = False
    index = assign - 1
    while index >= 0:
        token = tokens[index]
        if token.depth > 0 or token.text in ("]", "}", ".") or (token.kind == "name" and token.text not in KEYWORDS):
            token.region = False
            index -= 1
        else:
            break


def is_statement_start(previous_code):
    text = previous_code.strip()
    if not text:
        return True
    if text.endswith((";", ":")):
        return True
    last_word = re.findall(r"[A-Za-z_]\w*$", text)
    if last_word and last_word[0] in ("begin", "end", "else", "endcase", "endgenerate", "endfunction",
                                      "generate"):
        return True
    if re.search(r"begin\s*:\s*\w+$", text):
        return True
    if text.endswith(")"):
        words = re.findall(r"[A-Za-z_]\w*", text)
        return bool(words) and words[0] in HEADER_START
    return False


def parse_number(text):
    match = re.fullmatch(r"(\d[\d_]*)?'([sS]?)([bBoOdDhH])\s*([0-9a-fA-F_]+)", text)
    if match:
        width = int(match.group(1).replace("_", "")) if match.group(1) else None
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(3).lower()]
        digits = match.group(4).replace("_", "")
        return width, base, int(digits, base), len(digits), match
    if re.fullmatch(r"\d[\d_]*", text):
        digits = text.replace("_", "")
        return None, 10, int(digits), len(digits), None
    return None


def format_number(text, value):
    width, base, _, digit_count, match = parse_number(text)
    symbol = {2: "b", 8: "o", 10: "d", 16: "x"}[base]
    digits = format(value, symbol)
    if base != 10:
        digits = digits.rjust(digit_count, "0")
    if match is None:
        return str(value)
    return f"{match.group(1) or ''}'{match.group(2)}{match.group(3)}{digits}"


def sum_groups(tokens):
    """Token index lists of the terms of every pure sum on the line."""
    groups = {}
    for index, token in enumerate(tokens):
        groups.setdefault((token.group, token.depth), []).append(index)
    result = []
    for (_, depth), members in groups.items():
        members = [i for i in members if tokens[i].depth == depth and tokens[i].text not in (")", "]", "}")]
        terms, current, pure, operators = [], [], True, []
        for index in members:
            token = tokens[index]
            if token.text in ("+", "-") and operand_before(tokens, index) and current:
                terms.append(current)
                operators.append(index)
                current = []
            elif token.kind in ("name", "number") or token.text in ("(", "[", "{", "~", "!"):
                current.append(index)
            elif token.text in ("<=", "=") and not token.region:
                terms, current, operators = [], [], []
            elif token.text == ";":
                break
            else:
                pure = False
                break
        if current:
            terms.append(current)
        if pure and len(terms) >= 2 and all(tokens[t[0]].region for t in terms):
            result.append((terms, operators))
    return result


def group_end(tokens, opener_index):
    opener = tokens[opener_index]
    for index in range(opener_index + 1, len(tokens)):
        if tokens[index].opener is opener:
            return index
    return None


def rtl_mutations(line, statement_start):
    """Every (operator, mutated line) that applies to a line of Verilog."""
    code = strip_comment(line)
    if not code.strip() or "`" in code or SYSTEM_TASK.search(code) or "/*" in code:
        return {}

    # Loop bounds and steps are left alone, because their faults mostly stop elaboration
    if re.match(r"\s*for\s*\(", code):
        return {}
    try:
        tokens = tokenize(code)
    except ValueError:
        return {}
    mark_structure(tokens, statement_start)
    found = {}

    def add(operator, start, end, text):
        found.setdefault(operator, []).append(line[:start] + text + line[end:])

    for index, token in enumerate(tokens):
        if not token.region:
            continue
        binary = operand_before(tokens, index)
        if token.text in RELATIONAL and binary:
            add("relational", token.start, token.end, RELATIONAL[token.text])
        elif token.text in ("==", "!="):
            add("equality", token.start, token.end, "!=" if token.text == "==" else "==")
        elif token.text in ("+", "-") and binary:
            add("arithmetic", token.start, token.end, "-" if token.text == "+" else "+")
        elif token.text in LOGIC and binary:
            add("logic-swap", token.start, token.end, LOGIC[token.text])
        elif token.kind == "number" and token.group is None or token.kind == "number" and token.group.text == "(":
            parsed = parse_number(token.text)
            if parsed is None:
                continue
            width, _, value, _, _ = parsed
            if index + 1 < len(tokens) and tokens[index + 1].text == "{":
                continue
            if width is None or value + 1 < 2 ** width:
                add("constant", token.start, token.end, format_number(token.text, value + 1))
            if value > 0:
                add("constant", token.start, token.end, format_number(token.text, value - 1))

    # Invert an if condition
    for index, token in enumerate(tokens):
        if token.text == "if" and index + 1 < len(tokens) and tokens[index + 1].text == "(":
            close = group_end(tokens, index + 1)
            if close is not None:
                inner = line[tokens[index + 1].end:tokens[close].start]
                add("invert-condition", tokens[index + 1].end, tokens[close].start, f"!({inner})")

    # Drop a term of a sum
    def term_end(term):
        last = term[-1]
        if tokens[last].text in OPEN:
            last = group_end(tokens, last)
        return tokens[last].end

    for terms, operators in sum_groups(tokens):
        for number, term in enumerate(terms):
            if number == 0:
                if tokens[operators[0]].text == "+":
                    add("drop-term", tokens[term[0]].start, tokens[terms[1][0]].start, "")
            else:
                add("drop-term", term_end(terms[number - 1]), term_end(term), "")

    # Swap two neighbouring operands of a concatenation
    for index, token in enumerate(tokens):
        if token.text != "{" or not token.region:
            continue
        close = group_end(tokens, index)
        if close is None or tokens[index + 1].text == "{" or tokens[index + 1].kind == "number" \
                and index + 2 < len(tokens) and tokens[index + 2].text == "{":
            continue
        commas = [i for i in range(index + 1, close) if tokens[i].text == "," and tokens[i].group is token]
        bounds = [index] + commas + [close]
        pieces = [(tokens[bounds[k]].end, tokens[bounds[k + 1]].start) for k in range(len(bounds) - 1)]
        for k in range(len(pieces) - 1):
            first = line[pieces[k][0]:pieces[k][1]]
            second = line[pieces[k + 1][0]:pieces[k + 1][1]]
            if first.strip() == second.strip():
                continue
            swapped = (second.strip().join(first.split(first.strip(), 1)) + ","
                       + first.strip().join(second.split(second.strip(), 1)))
            add("concat-swap", pieces[k][0], pieces[k + 1][1], swapped)

    return {operator: [m for m in mutants if m != line] for operator, mutants in found.items()
            if any(m != line for m in mutants)}


def rtl_candidates(path, lines):
    """Lines of one Verilog file with their mutations, outside comments and simulation-only blocks."""
    candidates = []
    in_comment = False
    skip_depth = 0
    previous_code = ""
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if in_comment:
            if "*/" in stripped:
                in_comment = False
            continue
        if stripped.startswith("/*"):
            in_comment = "*/" not in stripped
            continue
        if re.match(r"`(ifdef|ifndef)\b", stripped):
            skip_depth += 1
            continue
        if re.match(r"`endif\b", stripped) and skip_depth:
            skip_depth -= 1
            continue
        if skip_depth:
            continue
        code = strip_comment(line)
        statement_start = is_statement_start(previous_code)
        if code.strip():
            previous_code = code
        mutations = rtl_mutations(line, statement_start)
        if mutations:
            candidates.append((path, number, line, mutations))
    return candidates


def lpf_candidates(path, lines, database):
    package = database["packages"][PACKAGE]
    bank_of = {(m["row"], m["col"], m["pio"]): m["bank"] for m in database["pio_metadata"]}
    pin_bank = {pin: bank_of.get((site["row"], site["col"], site["pio"])) for pin, site in package.items()}
    used = set(re.findall(r'SITE\s+"([^"]+)"', "\n".join(lines)))
    candidates = []
    for number, line in enumerate(lines, 1):
        mutations = {}
        match = re.match(r'(\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([^"]+)(".*)$', line)
        if match and match.group(2) in pin_bank:
            bank = pin_bank[match.group(2)]
            free = sorted(pin for pin, pin_bank_number in pin_bank.items()
                          if pin_bank_number == bank and pin not in used)
            mutations["locate-move"] = [match.group(1) + pin + match.group(3) for pin in free]
        match = re.match(r"(\s*IOBUF\s+PORT\s+\"[^\"]+\"\s+IO_TYPE=)(\w+)(.*)$", line)
        if match:
            mutations["io-type"] = [match.group(1) + kind + match.group(3) for kind in IO_TYPES
                                    if kind != match.group(2)]
        match = re.match(r"(\s*FREQUENCY\s+PORT\s+\"[^\"]+\"\s+)([0-9.]+)(\s+MHZ.*)$", line)
        if match:
            value = float(match.group(2))
            mutations["frequency"] = [match.group(1) + f"{value * factor:g}" + match.group(3)
                                      for factor in FREQUENCY_FACTORS]
        if mutations:
            candidates.append((path, number, line, mutations))
    return candidates


def option_mutations(line):
    """Drop or change one option of a tool command or option list."""
    spans = [(match.start(), match.end(), match.group()) for match in re.finditer(r"\S+", line)]
    mutations = {}
    for index in range(1, len(spans)):
        start, end, word = spans[index]
        if not word.startswith("-") or word in REPORT_OPTIONS or word in STAGE_OPTIONS:
            continue
        value = spans[index + 1] if word in VALUE_OPTIONS and index + 1 < len(spans) else None
        stop = value[1] if value else end
        mutations.setdefault("drop-option", []).append(line[:spans[index - 1][1]] + line[stop:])
        for choice in OPTION_CHOICES.get(word, []):
            if value and choice != value[2]:
                mutations.setdefault("change-option", []).append(line[:value[0]] + choice + line[value[1]:])
            elif not value and choice != word:
                mutations.setdefault("change-option", []).append(line[:start] + choice + line[end:])
    return mutations


def flow_candidates(path, lines):
    candidates = []
    for number, line in enumerate(lines, 1):
        if path == "flow/synth.tcl" and re.match(r"\s*(read_verilog|synth_ecp5)\b", line) \
                or path == "flow/top.mk" and (re.match(r"DEVICE\s*:=", line)
                                              or re.match(r"\tnextpnr-ecp5\b.*--pack-only", line)):
            mutations = option_mutations(line)
            if mutations:
                candidates.append((path, number, line, mutations))
    return candidates


def passes_lint(tree, path, number, original, mutated):
    """Whether the whole-design lint stays clean with one line changed."""
    replace_line(tree, path, number, original, mutated)
    try:
        log = os.path.join(os.path.dirname(tree), "lint.log")
        return run_make(tree, os.path.join(os.path.dirname(tree), "out"), ["lint"], log, 300) == 0
    finally:
        replace_line(tree, path, number, mutated, original)


def check_for(path):
    for prefix, check in CHECKS:
        if path == prefix or prefix.endswith("/") and path.startswith(prefix):
            return check
    return None


def committed_lines(revision, path):
    text = subprocess.run(["git", "-C", ROOT, "show", f"{revision}:{path}"], check=True,
                          capture_output=True, text=True).stdout
    return text.split("\n")[:-1] if text.endswith("\n") else text.split("\n")


def changed_lines(since, revision, path):
    """Numbers of the lines of a file at a revision that were added or changed after another commit."""
    diff = subprocess.run(["git", "-C", ROOT, "diff", "-U0", since, revision, "--", path], check=True,
                          capture_output=True, text=True).stdout
    numbers = set()
    for match in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", diff, re.MULTILINE):
        start, count = int(match.group(1)), int(match.group(2) or 1)
        numbers.update(range(start, start + count))
    return numbers


def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="", encoding="utf-8") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise SystemExit(f"draw: {path} has columns {reader.fieldnames}, expected {COLUMNS}")
        rows = list(reader)
    for row in rows:
        if not all(row[column] for column in COLUMNS[:8]):
            raise SystemExit(f"draw: row {row['id']} of {path} has an empty field")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=os.path.join(ROOT, "tests", "mutations.csv"))
    parser.add_argument("--rtl", type=int, default=0, help="rows to draw from the RTL")
    parser.add_argument("--flow", type=int, default=0, help="rows to draw from the constraints and flow settings")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--revision", default="HEAD", help="commit whose files are drawn from")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "mutants"), help="scratch folder")
    parser.add_argument("--db", default=TRELLIS_DB, help="Trellis I/O database of the device")
    parser.add_argument("--files", nargs="+", metavar="PATH", help="draw the RTL rows from these files only")
    parser.add_argument("--since", metavar="REV", help="draw only RTL lines added or changed after this commit")
    parser.add_argument("--list", action="store_true", help="print every candidate fault and draw nothing")
    parser.add_argument("--mark-equivalent", metavar="ID", help="mark one row equivalent instead of drawing")
    parser.add_argument("--mark-outside-ci", metavar="ID", help="mark one row as not caught by CI instead of drawing")
    parser.add_argument("--mark-full", metavar="ID", help="mark one row as run by make full instead of drawing")
    parser.add_argument("--reason", help="why the marked row is equivalent, not caught by CI or left to make full")
    args = parser.parse_args()

    rows = read_table(args.table)

    # Mark a row, touching only its status and reason
    marked = [(args.mark_equivalent, "equivalent"), (args.mark_outside_ci, "outside-ci"), (args.mark_full, "full")]
    marked = [(identifier, status) for identifier, status in marked if identifier]
    if len(marked) > 1:
        raise SystemExit("draw: mark one row at a time")
    if marked:
        identifier, status = marked[0]
        if not args.reason:
            raise SystemExit("draw: a marked row needs --reason")
        matches = [row for row in rows if row["id"] == identifier]
        if len(matches) != 1:
            raise SystemExit(f"draw: no single row {identifier} in {args.table}")
        matches[0]["status"] = status
        matches[0]["reason"] = args.reason
        with open(args.table, "w", newline="", encoding="utf-8") as handle:
            writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
        print(f"draw: {identifier} marked {status}")
        return 0

    if args.rtl + args.flow == 0 and not args.list:
        raise SystemExit("draw: nothing to draw, give --rtl or --flow")

    # Collect the candidate lines of the committed files
    files = subprocess.run(["git", "-C", ROOT, "ls-tree", "-r", "--name-only", args.revision],
                           check=True, capture_output=True, text=True).stdout.split()
    rtl_pool, flow_pool = [], []
    if args.files:
        unknown = [path for path in args.files if path not in files or not path.endswith(".v")]
        if unknown:
            raise SystemExit(f"draw: {', '.join(unknown)} is not a Verilog file of {args.revision}")
    for path in sorted(files):
        if path.startswith("rtl/") and path.endswith(".v") and not path.startswith("rtl/tables/"):
            if args.files and path not in args.files or path in NOT_DRAWN and not args.files:
                continue
            if check_for(path) is None:
                raise SystemExit(f"draw: no check is named for {path}")
            candidates = rtl_candidates(path, committed_lines(args.revision, path))
            if args.since:
                changed = changed_lines(args.since, args.revision, path)
                candidates = [c for c in candidates if c[1] in changed]
            rtl_pool += candidates
    database = json.load(open(args.db, encoding="utf-8"))
    flow_pool += lpf_candidates("constraints/panay_isp.lpf",
                                committed_lines(args.revision, "constraints/panay_isp.lpf"), database)
    for path in ("flow/synth.tcl", "flow/top.mk"):
        flow_pool += flow_candidates(path, committed_lines(args.revision, path))
    # Keep only lines whose text is unique in their file, because a row finds its line by text
    counts = collections.Counter()
    for path in {candidate[0] for candidate in rtl_pool + flow_pool}:
        counts.update((path, line) for line in committed_lines(args.revision, path))
    rtl_pool = [c for c in rtl_pool if counts[(c[0], c[2])] == 1]
    flow_pool = [c for c in flow_pool if counts[(c[0], c[2])] == 1]
    print(f"draw: {len(rtl_pool)} RTL lines and {len(flow_pool)} constraint and flow lines can take a fault")
    if args.list:
        for path, number, line, mutations in rtl_pool + flow_pool:
            print(f"{path}:{number}: {line.strip()}")
            for operator, mutants in sorted(mutations.items()):
                for mutated in mutants[:4]:
                    print(f"    {operator:16s} {mutated.strip()}")
        return 0

    # Draw from a stream that depends only on the seed and the rows already drawn. An RTL fault
    # that fails lint is skipped, because CI's lint would stop it before any check ran.
    taken = {(row["file"], row["original"]) for row in rows}
    generator = random.Random(f"{args.seed}:{len(rows)}")
    next_id = max([int(row["id"][1:]) for row in rows] + [0]) + 1
    lint_tree = os.path.join(os.path.abspath(args.build), "draw", "tree")
    if args.rtl:
        print(f"draw: exporting {args.revision} to {lint_tree} for the lint of each RTL fault")
        export_tree(lint_tree, args.revision)
    new_rows = []
    for pool, count in ((rtl_pool, args.rtl), (flow_pool, args.flow)):
        available = [c for c in pool if (c[0], c[2]) not in taken]
        drawn = 0
        while drawn < count:
            if not available:
                raise SystemExit("draw: no lines left to draw from")
            path, number, line, mutations = available.pop(generator.randrange(len(available)))
            operator = generator.choice(sorted(mutations))
            mutated = generator.choice(mutations[operator])
            if pool is rtl_pool and not passes_lint(lint_tree, path, number, line, mutated):
                print(f"draw: skipped {path}:{number} {operator}, the fault fails lint")
                continue
            row = {"id": f"M{next_id}", "file": path, "line_hint": str(number), "original": line,
                   "operator": operator, "mutated": mutated, "check": check_for(path),
                   "status": "active", "reason": ""}
            next_id += 1
            drawn += 1
            taken.add((path, line))
            new_rows.append(row)
            print(f"draw: {row['id']} {path}:{number} {operator}, checked by {row['check']}")
            print(f"draw:   - {line.strip()}")
            print(f"draw:   + {mutated.strip()}")

    # Append, never rewrite
    header = not os.path.exists(args.table)
    with open(args.table, "a", newline="", encoding="utf-8") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        if header:
            writer.writeheader()
        writer.writerows(new_rows)
    print(f"draw: {len(new_rows)} rows added to {args.table}, {len(rows) + len(new_rows)} in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
