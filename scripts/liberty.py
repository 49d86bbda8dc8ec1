"""Liberty reader for the block's own timing models: groups, simple and complex attributes."""

import re

TOKEN = re.compile(r'/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+|\n|[ \t\r\f\v]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    @property
    def name(self):
        return self.names[0] if self.names else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def child(self, kind, name):
        for group in self.groups:
            if group.kind == kind and name in group.names:
                return group
        return None


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


def tokens(text):
    line = 1
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word == "\n":
            yield word, line
        elif not (word.startswith("/*") or word.startswith("\\") or word.isspace()):
            yield word, line
        line += word.count("\n")


def parse(text, source="liberty"):
    stream = list(tokens(text))
    position = 0

    def peek(skip_newlines=True):
        index = position
        while skip_newlines and index < len(stream) and stream[index][0] == "\n":
            index += 1
        return (stream[index] if index < len(stream) else (None, stream[-1][1] if stream else 0)), index

    def take(expected=None):
        nonlocal position
        (word, line), index = peek()
        if word is None:
            raise LibertyError(f"{source}: unexpected end of file")
        if expected is not None and word != expected:
            raise LibertyError(f"{source}:{line}: expected '{expected}', found '{word}'")
        position = index + 1
        return word, line

    def arguments():
        values = []
        current = []
        take("(")
        while True:
            word, line = take()
            if word == ")":
                break
            if word == ",":
                values.append(" ".join(current))
                current = []
            else:
                current.append(word)
        if current or values:
            values.append(" ".join(current))
        return [unquote(value) for value in values]

    def statement(parent):
        nonlocal position
        name, line = take()
        if not re.match(r"[A-Za-z_]", name):
            raise LibertyError(f"{source}:{line}: unexpected '{name}'")
        (word, _), _ = peek()
        if word == ":":
            take(":")
            value = []
            while True:
                (word, _), index = peek(skip_newlines=False)
                if word in (";", "\n", "}", None):
                    break
                value.append(word)
                position = index + 1
            if word == ";":
                take(";")
            if not value:
                raise LibertyError(f"{source}:{line}: attribute {name} without a value")
            parent.attributes[name] = unquote(" ".join(value))
            return
        if word != "(":
            raise LibertyError(f"{source}:{line}: expected ':' or '(' after {name}")
        values = arguments()
        (word, _), _ = peek()
        if word == "{":
            take("{")
            group = Group(name, values, line)
            while True:
                (word, _), _ = peek()
                if word == "}":
                    take("}")
                    break
                if word is None:
                    raise LibertyError(f"{source}:{line}: group {name}({', '.join(values)}) is not closed")
                statement(group)
            parent.groups.append(group)
        else:
            if word == ";":
                take(";")
            parent.complex.setdefault(name, []).append(values)

    top = Group("file", [], 0)
    while peek()[0][0] is not None:
        statement(top)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{source}: {len(libraries)} library groups, expected one")
    return libraries[0]


def read(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        return parse(handle.read(), str(path))


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]


def time_scale_ps(library):
    """Factor from the library's time unit to picoseconds."""
    unit = library.attributes.get("time_unit", "1ns").replace(" ", "")
    match = re.fullmatch(r"(\d+(?:\.\d+)?)(ps|ns|us)", unit)
    if not match:
        raise LibertyError(f"time_unit '{unit}' is not understood")
    return float(match.group(1)) * {"ps": 1.0, "ns": 1e3, "us": 1e6}[match.group(2)]
