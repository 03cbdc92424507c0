"""Netlist with activity sampling"""

import re
import sys


def fail(message):
    print(f"mute-power-check: FAIL, {message}")
    sys.exit(1)


def declared_names(body):
    """Scalar names and vector widths declared in a module body."""
    scalars, vectors = set(), {}
    pattern = re.compile(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
    for match in pattern.finditer(body):
        name = match.group(5)
        if match.group(2):
            vectors[name] = (min(int(match.group(3)), int(match.group(4))), max(int(match.group(3)), int(match.group(4))))
        else:
            scalars.add(name)
    return scalars, vectors


def main():
    netlist_path, nets_path, output_path, top = sys.argv[1:5]
    text = open(netlist_path).read()

    # Find the top module
    start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"{netlist_path} has no module {top}")
    end = text.find("\nendmodule", start.start())
    if end < 0:
        fail(f"module {top} in {netlist_path} has no end")
    scalars, vectors = declared_names(text[start.start():end])

    # Check every listed net against the declarations
    expressions = []
    for number, line in enumerate(open(nets_path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            fail(f"unparsed line {number} of {nets_path}")
        expression = fields[0]
        bit = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+)\]", expression)
        if expression.startswith("\\"):
            known = expression.rstrip() in scalars
        elif bit:
            low_high = vectors.get(bit.group(1))
            known = low_high is not None and low_high[0] <= int(bit.group(2)) <= low_high[1]
        else:
            known = expression in scalars
        if not known:
            fail(f"net {expression!r} from line {number} of {nets_path} is not declared in {netlist_path}")
        expressions.append(expression)
    if not expressions:
        fail(f"{nets_path} lists no nets")

    # Sample 64 nets in each word
    lines = [
        "",
        '  import "DPI-C" function void activity_sample(input int index, input longint unsigned value);',
        '  import "DPI-C" function void activity_finish();',
    ]
    for index in range(0, len(expressions), 64):
        group = expressions[index:index + 64]
        terms = [f"{name} " if name.startswith("\\") else name for name in reversed(group)]
        padding = ["1'b0"] * (64 - len(group))
        lines.append(f"  always_comb activity_sample({index // 64}, {{{', '.join(padding + terms)}}});")
    lines.append("  final activity_finish();")
    instrumented = text[:end] + "\n".join(lines) + text[end:]
    open(output_path, "w").write(instrumented)
    print(f"mute-power-check: sampling {len(expressions)} nets in {(len(expressions) + 63) // 64} words")


main()
