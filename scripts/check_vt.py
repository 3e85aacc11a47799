#!/usr/bin/env python3
import re
import sys

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
BLOCKS = re.compile(r"^(fakeregfile\w*|fakeram\w*|qcu_slice|qcu_hub)$")

# tie cells go with the physical cells, because their number follows how the
# flow splits constant nets rather than the logic
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAPx\w+|TIEHIx1|TIELOx1)_ASAP7_75t_")
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
    "assign", "parameter", "localparam",
}

# an escaped name runs to the next white space and can hold "//", so it is
# taken whole before comments are looked for
TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\"[^\"]*\"|\S", re.S)


def fail(text):
    print(f"check_vt: FAIL {text}")
    sys.exit(1)


def statements(text):
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token == "endmodule" and not statement:
            yield ["endmodule"]
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield ["unterminated"] + statement


def count(path):
    try:
        with open(path, encoding="ascii") as netlist:
            text = netlist.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")

    modules = []
    masters = {}
    inside = False
    for statement in statements(text):
        if not statement:
            continue
        first = statement[0]
        if first == "module":
            if len(statement) < 2:
                fail(f"module without a name in {path}")
            modules.append(statement[1])
            inside = True
        elif first == "endmodule":
            inside = False
        elif not inside:
            fail(f"'{' '.join(statement[:6])}' outside a module in {path}")
        elif first in DECLARATIONS:
            continue
        elif len(statement) >= 3 and statement[2] == "(":
            masters[first] = masters.get(first, 0) + 1
        else:
            fail(f"cannot parse the statement '{' '.join(statement[:6])}' in {path}")

    if not modules:
        fail(f"no module in {path}")
    if inside:
        fail(f"{path} ends before endmodule")
    if len(modules) > 1:
        fail(f"{path} holds {len(modules)} modules, a flat netlist is needed")
    return modules[0], masters


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: check_vt.py NETLIST [LIMIT_PERCENT]", file=sys.stderr)
        sys.exit(2)
    path = sys.argv[1]
    try:
        limit = float(sys.argv[2]) if len(sys.argv) == 3 else 28.0
    except ValueError:
        fail(f"limit '{sys.argv[2]}' is not a number")

    design, masters = count(path)

    cells = {"SLVT": 0, "LVT": 0, "RVT": 0}
    blocks = 0
    physical = 0
    unknown = []
    for master, number in sorted(masters.items()):
        if BLOCKS.match(master):
            blocks += number
        elif PHYSICAL.match(master):
            physical += number
        elif VT_SUFFIX.search(master):
            cells[VT_NAMES[VT_SUFFIX.search(master).group(1)]] += number
        else:
            unknown.append(master)
    if unknown:
        fail(f"{len(unknown)} masters in {path} have no known threshold voltage: {' '.join(unknown[:8])}")

    total = sum(cells.values())
    if total == 0:
        fail(f"no standard cell in {path}")
    share = 100.0 * cells["SLVT"] / total

    print(f"check_vt: {design} from {path}")
    for name in ("SLVT", "LVT", "RVT"):
        print(f"check_vt:   {name:4} {cells[name]:8d} {100.0 * cells[name] / total:6.2f}%")
    print(f"check_vt:   logic cells {total}, left out {blocks} macros and partitions, {physical} fill, tap and tie cells")
    if share > limit:
        fail(f"{design} SLVT share {share:.2f}% over {limit:g}%")
    print(f"check_vt: PASS {design} SLVT share {share:.2f}% within {limit:g}%")


if __name__ == "__main__":
    main()
