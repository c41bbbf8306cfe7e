import re
from pathlib import Path


class CheckError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return path.read_text()


# LIBERTY
def read_liberty(path):
    """Cells with their pin directions, flop clock pins and clock-gate flag."""
    cells = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    group_stack = []
    for line in read_text(path).splitlines():
        text = line.strip()
        opened = re.match(r"(\w+)\s*\((.*)\)\s*\{", text)
        if opened:
            kind, name = opened.group(1), opened.group(2).split(",")[0].strip().strip('"')
            depth += 1
            group_stack.append(kind)
            if kind == "cell":
                cell = cells.setdefault(name, {"pins": {}, "clock": None, "latch": False, "gate": False, "area": None})
                cell_depth = depth
            elif kind == "pin" and cell is not None:
                pin = name
                pin_depth = depth
            elif kind == "latch" and cell is not None:
                cell["latch"] = True
            continue
        if text.startswith("}"):
            if group_stack:
                group_stack.pop()
            if cell is not None and depth == pin_depth:
                pin = None
            if cell is not None and depth == cell_depth:
                cell = None
            depth -= 1
            continue
        if cell is None:
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
        if not attribute:
            continue
        key, value = attribute.groups()
        inside = group_stack[-1] if group_stack else ""
        if key == "direction" and pin is not None and inside == "pin":
            cell["pins"][pin] = value.strip()
        elif key == "clocked_on" and inside == "ff":
            cell["clock"] = value.strip()
        elif key == "clock_gating_integrated_cell":
            cell["gate"] = True
        elif key == "area" and inside == "cell":
            cell["area"] = float(value)
    if not cells:
        raise CheckError(f"no cells in {path}")
    return cells


# LEF
def read_lef_sizes(paths):
    """Width, height and class of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                sizes[name] = {"class": None, "size": None}
            elif name and words[0] == "CLASS" and sizes[name]["class"] is None:
                sizes[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                sizes[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes


# VERILOG
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|[()\[\]{};,.=:]|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def read_netlist(path, module):
    """Instances of one module as {name: (cell, {pin: net})}, and its assign aliases."""
    words = list(tokens(read_text(path)))
    instances, aliases = {}, {}
    found = False
    position = 0
    while position < len(words):
        if words[position] == "module" and words[position + 1] == module:
            found = True
            break
        position += 1
    if not found:
        raise CheckError(f"no module {module} in {path}")
    while words[position] != ";":
        position += 1
    position += 1
    while position < len(words) and words[position] != "endmodule":
        word = words[position]
        if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            while words[position] != ";":
                position += 1
            position += 1
            continue
        if word == "assign":
            end = words.index(";", position)
            statement = words[position + 1:end]
            if "=" not in statement:
                raise CheckError(f"unparsed assign in {path}: {' '.join(statement)}")
            split = statement.index("=")
            left = join_name(statement[:split])
            right = join_name(statement[split + 1:])
            aliases[left] = right
            position = end + 1
            continue
        cell, name = word, words[position + 1]
        if words[position + 2] != "(":
            raise CheckError(f"unparsed statement in {path} at {cell} {name}")
        position += 3
        pins = {}
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != ".":
                raise CheckError(f"positional connection on {name} in {path}")
            pin = words[position + 1]
            depth, position = 0, position + 2
            net_words = []
            while True:
                token = words[position]
                if token == "(":
                    depth += 1
                    if depth == 1:
                        position += 1
                        continue
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
                net_words.append(token)
                position += 1
            pins[pin] = join_name(net_words) if net_words else None
        position += 1
        if words[position] != ";":
            raise CheckError(f"missing ';' after instance {name} in {path}")
        position += 1
        instances[name] = (cell, pins)
    return instances, aliases


def join_name(words):
    if words and words[0] == "{" and words[-1] == "}":
        parts, current = [], []
        for word in words[1:-1] + [","]:
            if word == ",":
                parts.append(join_name(current))
                current = []
            else:
                current.append(word)
        return tuple(parts)
    if len(words) == 1:
        return words[0]
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return f"{words[0]}[{words[2]}]"
    raise CheckError(f"unparsed net expression: {' '.join(words)}")
