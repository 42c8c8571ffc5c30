# ============================================================================
# verilog_netlist.py : reader of structural gate-level Verilog
# ============================================================================

import re

# ---------------------------------------------------------------- tokens
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<symbol>[()\[\]{},;.:=#-])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, width)
        self.port_order = []
        self.instances = []    # (master, name, line)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 30].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute"):
            tokens.append((kind, value.strip(), line))
        line += value.count("\n")
        position = match.end()
    return tokens


def statements(tokens, path):
    current = []
    for token in tokens:
        if token[0] == "name" and token[1] == "endmodule" and not current:
            yield [token]
            continue
        if token[1] == ";":
            if not current:
                continue
            yield current
            current = []
        else:
            current.append(token)
    if current:
        raise NetlistError(f"{path}:{current[0][2]}: statement without its ';'")


def width_of(words, path, line):
    if len(words) >= 5 and words[0] == "[" and words[2] == ":" and words[4] == "]":
        try:
            return abs(int(words[1]) - int(words[3])) + 1, words[5:]
        except ValueError:
            raise NetlistError(f"{path}:{line}: range [{words[1]}:{words[3]}] is not numeric")
    return 1, words


def balanced(words, start, path, line):
    """Index just after the bracket that closes words[start]."""
    pairs = {"(": ")", "[": "]", "{": "}"}
    stack = []
    for index in range(start, len(words)):
        word = words[index]
        if word in pairs:
            stack.append(pairs[word])
        elif word in pairs.values():
            if not stack or stack.pop() != word:
                raise NetlistError(f"{path}:{line}: unbalanced '{word}'")
            if not stack:
                return index + 1
    raise NetlistError(f"{path}:{line}: unclosed '{words[start]}'")


def read(path):
    """Modules of a netlist file, by name, in file order."""
    with open(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    for statement in statements(tokenize(text, path), path):
        words = [token[1] for token in statement]
        kinds = [token[0] for token in statement]
        line = statement[0][2]
        head = words[0]

        if head == "module":
            if module is not None or len(words) < 2:
                raise NetlistError(f"{path}:{line}: unexpected module header")
            module = Module(words[1].lstrip("\\"))
            continue
        if module is None:
            raise NetlistError(f"{path}:{line}: '{head}' outside a module")
        if head == "endmodule":
            modules[module.name] = module
            module = None
            continue

        if head in DECLARATIONS:
            width, names = width_of(words[1:], path, line)
            if names and names[0] in ("wire", "reg", "logic"):
                width, names = width_of(names[1:], path, line)
            if not names or any(name != "," and not re.match(r"^\\?[A-Za-z_\\]", name) for name in names):
                raise NetlistError(f"{path}:{line}: cannot read declaration '{' '.join(words)}'")
            if head in ("input", "output", "inout"):
                for name in names:
                    if name != ",":
                        module.ports[name.lstrip("\\")] = (head, width)
                        module.port_order.append(name.lstrip("\\"))
            continue

        if head == "assign":
            if "=" not in words:
                raise NetlistError(f"{path}:{line}: cannot read '{' '.join(words)}'")
            continue

        # Instance: MASTER [#(...)] NAME [range] ( connections )
        if kinds[0] in ("name", "escaped") and len(words) >= 4:
            index = 1
            if words[index] == "#":
                index = balanced(words, index + 1, path, line)
            if index < len(words) and kinds[index] in ("name", "escaped"):
                name = words[index].lstrip("\\")
                index += 1
                if index < len(words) and words[index] == "[":
                    index = balanced(words, index, path, line)
                if index < len(words) and words[index] == "(" and balanced(words, index, path, line) == len(words):
                    module.instances.append((head.lstrip("\\"), name, line))
                    continue
        raise NetlistError(f"{path}:{line}: cannot read '{' '.join(words)[:80]}'")

    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise NetlistError(f"module {name} not found")
        return modules[name]
    used = {master for module in modules.values() for master, _, _ in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise NetlistError("top module is not unique: " + ", ".join(m.name for m in tops))
    return tops[0]


def leaf_masters(modules, top):
    """Count of each leaf master under top, with the hierarchy expanded."""
    counts = {}
    stack = [top]
    while stack:
        module = stack.pop()
        for master, _, _ in module.instances:
            if master in modules:
                stack.append(modules[master])
            else:
                counts[master] = counts.get(master, 0) + 1
    return counts
