#!/usr/bin/env python3
"""What each stage recipe runs and reads: the scripts it names and those they source or import, the
files they reach through a path setting, and the variables that the recipe names or its scripts read
from the environment. Prints RECIPE:file:PATH and RECIPE:var:NAME words for make."""

import argparse
import ast
import os
import re
import sys

RECIPE = re.compile(r"^define (\w+)_recipe *\n(.*?)^endef", re.M | re.S)
MAKE_REFERENCE = re.compile(r"(?<!\$)\$[({]([A-Za-z_][A-Za-z0-9_]*)[)}]")
MAKE_CALL = re.compile(r"(?<!\$)\$[({]call\s")
SHELL_REFERENCE = re.compile(r"\$\$\{?([A-Z][A-Z0-9_]*)")
ASSIGNMENT = re.compile(r"(?:^|\s)([A-Z][A-Z0-9_]*)=")
TOKEN_BREAK = re.compile(r"[\s=\"';<>|&]+")

TCL_ENV = re.compile(r"\benv\(([^)]*)\)")
TCL_ENV_PATH = re.compile(r"\$(?:::)?env\((\w+)\)([\w./-]*)")
TCL_WHOLE_ENV = re.compile(r"\barray\s+\w+\s+(?:::)?env\b")
TCL_SOURCE = re.compile(r"(?:^|[;\[{])\s*source\s+(\S+)")
NAME = re.compile(r"^[A-Za-z_]\w*$")

SCRIPT_KINDS = {".tcl": "tcl", ".sdc": "tcl", ".py": "python"}


class Reads:
    def __init__(self, paths):
        self.paths = paths
        self.misses = []
        self.cache = {}
        self.helpers = {}

    def miss(self, kind, where, text):
        file, _, number = where.partition(":")
        self.misses.append(((file, int(number) if number.isdigit() else 0), f"FAIL  {kind}: {where}: {text.strip()}"))

    def shown(self, path):
        relative = os.path.relpath(path)
        return path if relative.startswith("..") else relative

    def scan(self, path):
        """Files, environment reads and environment-rooted sources of one script and what it pulls in."""
        path = os.path.abspath(path)
        if path in self.cache:
            return self.cache[path]
        self.cache[path] = (set(), set(), [])
        kind = SCRIPT_KINDS.get(os.path.splitext(path)[1])
        result = self.scan_tcl(path) if kind == "tcl" else self.scan_python(path) if kind == "python" else (set(), set(), [])
        self.cache[path] = result
        return result

    def follow(self, path, files, reads, pending):
        files.add(path)
        more_files, more_reads, more_pending = self.scan(path)
        files |= more_files
        reads |= more_reads
        pending.extend(more_pending)

    def scan_tcl(self, path):
        files, reads, pending = set(), set(), []
        for number, line in enumerate(open(path, errors="replace"), 1):
            where = f"{self.shown(path)}:{number}"
            if TCL_WHOLE_ENV.search(line):
                self.miss("env read", where, line)
            for match in TCL_ENV.finditer(line):
                if NAME.match(match.group(1)):
                    reads.add(match.group(1))
                else:
                    self.miss("env read", where, line)
            for match in TCL_ENV_PATH.finditer(line):
                name, rest = match.groups()
                if name not in self.paths:
                    continue
                target = self.paths[name] + rest
                if os.path.isfile(target):
                    self.follow(target, files, reads, pending)
                elif not os.path.isdir(target):
                    self.miss("missing", where, self.shown(target))
            for match in TCL_SOURCE.finditer(line):
                argument = match.group(1)
                rooted = TCL_ENV_PATH.match(argument)
                if rooted and rooted.end() == len(argument):
                    if rooted.group(1) not in self.paths:
                        pending.append((rooted.group(1), where, line))
                elif re.search(r"[$\[]", argument):
                    self.miss("source", where, line)
                elif os.path.isfile(argument):
                    self.follow(argument, files, reads, pending)
                else:
                    self.miss("missing", where, argument)
        return files, reads, pending

    def scan_python(self, path):
        files, reads = set(), set()
        text = open(path).read()
        tree = ast.parse(text, path)
        folder = os.path.dirname(path)
        where = lambda node: f"{self.shown(path)}:{node.lineno}"

        # local modules first, for the helpers that they define
        for node in ast.walk(tree):
            modules = []
            if isinstance(node, ast.Import):
                modules = [alias.name for alias in node.names]
                if any(alias.name == "os" and alias.asname for alias in node.names):
                    self.miss("env read", where(node), "os imported under another name")
            elif isinstance(node, ast.ImportFrom) and node.module:
                modules = [node.module]
                if node.module == "os" and any(alias.name in ("environ", "getenv") for alias in node.names):
                    self.miss("env read", where(node), "environ or getenv imported from os")
            for module in modules:
                local = os.path.join(folder, module.replace(".", "/") + ".py")
                if os.path.isfile(local):
                    more_files, more_reads, _ = self.scan(local)
                    files |= {local} | more_files
                    reads |= more_reads
                    for alias in node.names if isinstance(node, ast.ImportFrom) else []:
                        if alias.asname and alias.name in self.helpers:
                            self.helpers[alias.asname] = self.helpers[alias.name]

        def is_environ(node):
            return (isinstance(node, ast.Attribute) and node.attr == "environ"
                    and isinstance(node.value, ast.Name) and node.value.id == "os")

        def key_of(node):
            """The name expression of an environment read, else None."""
            if isinstance(node, ast.Call) and node.args:
                function = node.func
                if isinstance(function, ast.Attribute) and function.attr == "get" and is_environ(function.value):
                    return node.args[0]
                if (isinstance(function, ast.Attribute) and function.attr == "getenv"
                        and isinstance(function.value, ast.Name) and function.value.id == "os"):
                    return node.args[0]
            if isinstance(node, ast.Subscript) and is_environ(node.value):
                return node.slice
            if isinstance(node, ast.Compare) and len(node.comparators) == 1 and is_environ(node.comparators[0]):
                return node.left
            return None

        def called_name(node):
            if isinstance(node, ast.Call):
                if isinstance(node.func, ast.Name):
                    return node.func.id
                if isinstance(node.func, ast.Attribute):
                    return node.func.attr
            return None

        def helper_argument(node):
            index, parameter = self.helpers[called_name(node)]
            if len(node.args) > index:
                return node.args[index]
            return next((keyword.value for keyword in node.keywords if keyword.arg == parameter), None)

        # helpers that read the variable that their caller names, such as setting("BOX_WIDTH"), and
        # helpers of those
        passed_on = set()
        found = True
        while found:
            found = False
            for function in ast.walk(tree):
                if not isinstance(function, ast.FunctionDef):
                    continue
                parameters = [argument.arg for argument in function.args.args]
                for node in ast.walk(function):
                    key = key_of(node)
                    if key is None and called_name(node) in self.helpers:
                        key = helper_argument(node)
                    if isinstance(key, ast.Name) and key.id in parameters:
                        passed_on.add(id(node))
                        if function.name not in self.helpers:
                            self.helpers[function.name] = (parameters.index(key.id), key.id)
                            found = True

        understood = set()
        for node in ast.walk(tree):
            key = key_of(node)
            if key is not None:
                understood.add(id(node.func.value if isinstance(node, ast.Call) else
                                  node.value if isinstance(node, ast.Subscript) else node.comparators[0]))
            elif called_name(node) in self.helpers:
                key = helper_argument(node)
            else:
                continue
            if id(node) in passed_on:
                continue
            if isinstance(key, ast.Constant) and isinstance(key.value, str):
                reads.add(key.value)
            else:
                self.miss("env read", where(node), ast.get_source_segment(text, node) or "")

        # os.environ taken whole, as for a child's environment
        for node in ast.walk(tree):
            if is_environ(node) and id(node) not in understood:
                self.miss("env read", where(node), ast.get_source_segment(text, node) or "os.environ")
        return files, reads, []

    def recipe(self, where, body):
        files, names = set(), set()
        for line in body.replace("\\\n", " ").splitlines():
            line = line.strip().lstrip("@-+").strip()
            if not line:
                continue
            assigned = set(ASSIGNMENT.findall(line))
            names |= set(MAKE_REFERENCE.findall(line))
            if MAKE_CALL.search(line):
                self.miss("call", where, line)
            reads, pending = set(SHELL_REFERENCE.findall(line)), []
            for token in TOKEN_BREAK.split(line):
                path = MAKE_REFERENCE.sub(lambda match: self.paths.get(match.group(1), match.group(0)), token)
                script = os.path.splitext(path)[1] in SCRIPT_KINDS
                if path.startswith(("$(@D)", "$@")):
                    continue
                if "$" in path:
                    if script:
                        self.miss("script", where, line)
                    continue
                if os.path.isfile(path):
                    self.follow(path, files, reads, pending)
                elif script:
                    self.miss("missing", where, path)
            for name, place, text in pending:
                if name not in assigned:
                    self.miss("source", place, text)
            names |= reads - assigned
        return {self.shown(os.path.abspath(path)) for path in files}, names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="*", metavar="NAME=PATH",
                        help="settings that name a file or folder, as the recipes and scripts see them")
    parser.add_argument("--makefiles", nargs="+", required=True, help="files that hold the define NAME_recipe blocks")
    args = parser.parse_args()

    paths = {}
    for pair in args.paths:
        name, _, path = pair.partition("=")
        paths[name] = os.path.abspath(path) if path else ""
    reads = Reads(paths)

    recipes = []
    for makefile in args.makefiles:
        for name, body in RECIPE.findall(open(makefile).read()):
            if name in [known for known, _, _ in recipes]:
                reads.miss("recipe", makefile, f"{name}_recipe is defined twice")
            recipes.append((name, makefile, body))

    words = []
    for name, makefile, body in sorted(recipes):
        files, names = reads.recipe(f"{makefile} {name}_recipe", body)
        words += [f"{name}:file:{path}" for path in sorted(files)]
        words += [f"{name}:var:{variable}" for variable in sorted(names)]

    if reads.misses:
        print("\n".join(line for _, line in sorted(reads.misses)), file=sys.stderr)
        print(f"stage_reads: {len(reads.misses)} reads not understood", file=sys.stderr)
        return 1
    print("\n".join(words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
