#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

IDENTIFIER = r"[A-Za-z_][\w$]*"
MODULE = re.compile(r"\bmodule\s+(" + IDENTIFIER + r")")
END_MODULE = re.compile(r"\bendmodule\b")


def fail(text):
    sys.exit(f"force enables: FAIL, {text}")


# Comments and strings become blanks of the same length, so that offsets found in the
# masked text hold in the source.
def mask(text):
    pattern = re.compile(r"//[^\n]*|/\*.*?\*/|\"(?:\\.|[^\"\\])*\"", re.S)
    return pattern.sub(lambda found: re.sub(r"[^\n]", " ", found.group(0)), text)


# Offset just past the bracket that closes the one at START.
def closing(masked, start):
    pairs = {"(": ")", "[": "]", "{": "}"}
    stack = []
    for position in range(start, len(masked)):
        character = masked[position]
        if character in pairs:
            stack.append(pairs[character])
        elif stack and character == stack[-1]:
            stack.pop()
            if not stack:
                return position + 1
        elif character in ")]}":
            return -1
    return -1


class Source:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.masked = mask(self.text)

    # Name, start and end of every module of the file
    def modules(self):
        found = []
        for header in MODULE.finditer(self.masked):
            end = END_MODULE.search(self.masked, header.end())
            if not end:
                fail(f"{self.path}: module {header.group(1)} has no endmodule")
            found.append((header.group(1), header.start(), end.start()))
        return found


# Instances of MASTER in the text between START and END: name, start of the
# connection list and its end.
def instances(masked, master, start, end):
    pattern = re.compile(r"\b" + re.escape(master) + r"\b\s*")
    found = []
    for match in pattern.finditer(masked, start, end):
        position = match.end()
        if masked.startswith("#", position):
            opening = masked.index("(", position)
            position = closing(masked, opening)
            if position < 0:
                fail(f"unbalanced parameters of {master} at offset {match.start()}")
            position = re.compile(r"\s*").match(masked, position).end()
        name = re.compile(r"(" + IDENTIFIER + r")\s*(\[[^\]]*\]\s*)?\(").match(masked, position)
        if not name:
            continue
        if name.group(2):
            fail(f"instance array {name.group(1)} of {master} is not supported")
        opening = name.end() - 1
        stop = closing(masked, opening)
        if stop < 0 or stop > end:
            fail(f"unbalanced connections of {master} {name.group(1)}")
        found.append((name.group(1), opening, stop))
    return found


def read_tree(folder, wrapper):
    sources = []
    gates = {}
    modules = {}
    for path in sorted(pathlib.Path(folder).glob("*.sv")) + sorted(pathlib.Path(folder).glob("*.v")):
        source = Source(path)
        sources.append(source)
        for module, start, end in source.modules():
            for name, opening, stop in instances(source.masked, wrapper, start, end):
                key = (module, name)
                if key in gates:
                    fail(f"{module} holds two wrapper instances named {name}, so the trees cannot be compared by name")
                gates[key] = (source, opening, stop)
            modules[module] = (source, start, end)
    if not sources:
        fail(f"no SystemVerilog files in {folder}")
    return sources, gates, modules


# Offsets of the expression on port PORT in the connection list at OPENING..STOP.
def connection(source, opening, stop, port):
    pattern = re.compile(r"\.\s*" + re.escape(port) + r"\s*\(")
    found = list(pattern.finditer(source.masked, opening, stop))
    if len(found) != 1:
        return None
    start = found[0].end() - 1
    end = closing(source.masked, start)
    if end < 0 or end > stop:
        return None
    return start + 1, end - 1


# Module that holds the released wrapper: the one with a new wrapper instance of the
# path's last name whose own instances bear the second last name. A wrapper in the top
# needs a path of one name.
def released_module(path, new, sources, top):
    segments = path.split(".")
    if any(not re.fullmatch(IDENTIFIER + r"(\[\d+\])*", segment) for segment in segments):
        fail(f"release path {path} is not a dotted instance path")
    wrapper_name = segments[-1]
    if not re.fullmatch(IDENTIFIER, wrapper_name):
        fail(f"release path {path} must end at a wrapper instance")
    holders = sorted(module for module, name in new if name == wrapper_name)
    if len(segments) == 1:
        matches = [module for module in holders if module == top]
    else:
        parent_name = re.sub(r"\[.*", "", segments[-2])
        matches = []
        for module in holders:
            for source in sources:
                for _, start, end in source.modules():
                    if any(name == parent_name for name, _, _ in instances(source.masked, module, start, end)):
                        matches.append(module)
        matches = sorted(set(matches))
    if len(matches) != 1:
        fail(f"release path {path} fits {len(matches)} modules with a new wrapper instance {wrapper_name}")
    return matches[0], wrapper_name


# Offset and text that declare an overridable parameter NAME in the module at START:
# in its parameter port list if it has one, else first in its body.
def parameter_edit(source, start, name):
    masked = source.masked
    position = MODULE.match(masked, start).end()
    blank = re.compile(r"\s*")
    position = blank.match(masked, position).end()
    while masked.startswith("import", position):
        position = blank.match(masked, masked.index(";", position) + 1).end()
    if masked.startswith("#", position):
        opening = masked.index("(", position)
        stop = closing(masked, opening)
        empty = masked[opening + 1 : stop - 1].strip() == ""
        return opening + 1, f"parameter bit {name} = 1'b0" + ("" if empty else ", ")
    if not masked.startswith("(", position):
        fail(f"cannot read the header of the module at {source.path} offset {start}")
    position = blank.match(masked, closing(masked, position)).end()
    if not masked.startswith(";", position):
        fail(f"cannot read the header of the module at {source.path} offset {start}")
    return position + 1, f"\n  parameter bit {name} = 1'b0;\n"


def main():
    parser = argparse.ArgumentParser(
        description="Copy the later RTL tree and tie the enable of every gate wrapper instance that the earlier tree lacks to 1'b1."
    )
    parser.add_argument("--wrapper", required=True, help="module name of the clock gate wrapper")
    parser.add_argument("--port", default="enable", help="enable port of the wrapper")
    parser.add_argument("--top", required=True)
    parser.add_argument("--before", required=True, help="RTL folder without the new gates")
    parser.add_argument("--after", required=True, help="RTL folder with the new gates")
    parser.add_argument("--out", required=True, help="folder for the rewritten copy of --after")
    parser.add_argument("--release", default="", help="instance path of one new wrapper whose enable stays")
    parser.add_argument("--list", required=True, help="file for the new wrapper instances, one MODULE.INSTANCE a line")
    arguments = parser.parse_args()

    _, before, _ = read_tree(arguments.before, arguments.wrapper)
    sources, after, modules = read_tree(arguments.after, arguments.wrapper)
    new = sorted(key for key in after if key not in before)
    if not new:
        fail(f"no instance of {arguments.wrapper} in {arguments.after} is missing from {arguments.before}")
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {arguments.after}")

    release = None
    if arguments.release:
        release = released_module(arguments.release, new, sources, arguments.top)

    # EDITS
    # Each edit is an offset range and its new text, applied from the end of a file.
    edits = {source.path: [] for source in sources}
    for key in new:
        source, opening, stop = after[key]
        found = connection(source, opening, stop, arguments.port)
        if not found:
            fail(f"cannot find one .{arguments.port}(...) connection on {key[0]}.{key[1]}")
        start, end = found
        expression = source.text[start:end].strip()
        if key == release and key[0] == arguments.top:
            continue
        if key == release:
            parameter = "gating_release_" + key[1]
            module_source, module_start, module_end = modules[key[0]]
            if re.search(r"\b" + parameter + r"\b", module_source.masked[module_start:module_end]):
                fail(f"{key[0]} already uses the name {parameter}")
            edits[source.path].append((start, end, f"{parameter} ? ({expression}) : 1'b1"))
            offset, text = parameter_edit(module_source, module_start, parameter)
            edits[module_source.path].append((offset, offset, text))
            top_source, _, top_end = modules[arguments.top]
            instance_path = arguments.release.rsplit(".", 1)[0]
            edits[top_source.path].append((top_end, top_end, f"  defparam {instance_path}.{parameter} = 1'b1;\n\n"))
        else:
            edits[source.path].append((start, end, "1'b1"))

    # COPY
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for source in sources:
        text = source.text
        for start, end, replacement in sorted(edits[source.path], key=lambda edit: (edit[0], edit[1]), reverse=True):
            text = text[:start] + replacement + text[end:]
        (out / source.path.name).write_text(text)

    pathlib.Path(arguments.list).write_text("".join(f"{module}.{name}\n" for module, name in new))
    names = ", ".join(f"{module}.{name}" for module, name in new)
    print(f"force enables: {len(new)} new {arguments.wrapper} instances ({names}), .{arguments.port} tied to 1'b1")
    if release:
        print(f"force enables: {arguments.release} keeps its enable ({release[0]}.{release[1]} through a parameter)")


if __name__ == "__main__":
    main()
