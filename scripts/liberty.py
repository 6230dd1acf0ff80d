"""Small Liberty reader: groups, attributes and boolean pin functions."""

import gzip
import itertools
import re


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    @property
    def name(self):
        return self.args[0] if self.args else ""

    def get(self, attribute, default=None):
        return self.attributes.get(attribute, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith('"'):
            yield ("string", token[1:-1])
        elif token in "{}();:,":
            yield ("punct", token)
        else:
            yield ("word", token)


def parse(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    tokens = list(_tokens(text))
    if not tokens:
        raise ValueError(f"{path}: empty file")
    root = Group("root", [])
    stack = [root]
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position][1] != value:
            found = tokens[position][1] if position < len(tokens) else "end of file"
            raise ValueError(f"{path}: expected '{value}', found '{found}'")
        position += 1

    while position < len(tokens):
        kind, value = tokens[position]
        if value == "}" and kind == "punct":
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced '}}'")
            stack.pop()
            position += 1
            continue
        if value == ";" and kind == "punct":
            position += 1
            continue
        if kind == "punct":
            raise ValueError(f"{path}: unexpected '{value}'")
        position += 1
        nxt = tokens[position][1] if position < len(tokens) else ""
        if nxt == ":":
            position += 1
            if position >= len(tokens) or tokens[position][0] == "punct":
                raise ValueError(f"{path}: attribute '{value}' has no value")
            stack[-1].attributes[value] = tokens[position][1]
            position += 1
        elif nxt == "(":
            position += 1
            args = []
            while position < len(tokens) and tokens[position][1] != ")":
                if tokens[position][1] != ",":
                    args.append(tokens[position][1])
                position += 1
            expect(")")
            if position < len(tokens) and tokens[position][1] == "{":
                position += 1
                group = Group(value, args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].attributes.setdefault(value, args)
        else:
            raise ValueError(f"{path}: cannot read statement at '{value}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} group(s) not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


# boolean functions

def _function_tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()]", text)


class Function:
    """A Liberty pin function, evaluated over a dict of input values."""

    def __init__(self, text):
        self.text = text
        self._tokens = _function_tokens(text)
        self._position = 0
        self._tree = self._or()
        if self._position != len(self._tokens):
            raise ValueError(f"cannot read function '{text}'")

    def _peek(self):
        return self._tokens[self._position] if self._position < len(self._tokens) else None

    def _take(self):
        token = self._peek()
        self._position += 1
        return token

    def _or(self):
        terms = [self._and()]
        while self._peek() in ("+", "|"):
            self._take()
            terms.append(self._and())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def _and(self):
        terms = [self._xor()]
        while True:
            token = self._peek()
            if token in ("*", "&"):
                self._take()
                terms.append(self._xor())
            elif token is not None and token not in ("+", "|", ")", "^", "'"):
                terms.append(self._xor())
            else:
                break
        return ("and", terms) if len(terms) > 1 else terms[0]

    def _xor(self):
        terms = [self._unary()]
        while self._peek() == "^":
            self._take()
            terms.append(self._unary())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def _unary(self):
        if self._peek() == "!":
            self._take()
            node = ("not", self._unary())
        elif self._peek() == "(":
            self._take()
            node = self._or()
            if self._take() != ")":
                raise ValueError(f"unbalanced parentheses in '{self.text}'")
        else:
            token = self._take()
            if token is None or token in "!'*&+|^()":
                raise ValueError(f"cannot read function '{self.text}'")
            node = ("const", int(token)) if token in ("0", "1") else ("var", token)
        while self._peek() == "'":
            self._take()
            node = ("not", node)
        return node

    def variables(self):
        found = []

        def walk(node):
            if node[0] == "var":
                if node[1] not in found:
                    found.append(node[1])
            elif node[0] == "not":
                walk(node[1])
            elif node[0] in ("and", "or", "xor"):
                for term in node[1]:
                    walk(term)

        walk(self._tree)
        return found

    def evaluate(self, values):
        def walk(node):
            kind = node[0]
            if kind == "const":
                return node[1]
            if kind == "var":
                return values[node[1]]
            if kind == "not":
                return 1 - walk(node[1])
            results = [walk(term) for term in node[1]]
            if kind == "and":
                return int(all(results))
            if kind == "or":
                return int(any(results))
            return sum(results) % 2

        return walk(self._tree)

    def truth_table(self, inputs):
        return tuple(self.evaluate(dict(zip(inputs, row)))
                     for row in itertools.product((0, 1), repeat=len(inputs)))
