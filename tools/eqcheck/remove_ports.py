import re
import sys


def tie_loads(text, pattern):
    # Every load of the nets whose names match the pattern reads 0 instead;
    # the declaration and the driving output pin keep the net.
    word = re.compile(r"(?<![\w\\$])(" + pattern.replace("*", r"\w*") + r")(?![\w\[])")
    kept = re.compile(r"^\s*(wire|output)\b|\.(Q|Q_N|X|Y)\(")
    lines = text.split("\n")
    tied = 0
    for index, line in enumerate(lines):
        if kept.search(line):
            continue
        lines[index], count = word.subn("1'b0", line)
        tied += count
    if not tied:
        sys.exit(f"no load of {pattern} found")
    return "\n".join(lines)


def main():
    arguments = sys.argv[1:]
    patterns = []
    while arguments and arguments[0] == "--tie":
        patterns.append(arguments[1])
        arguments = arguments[2:]
    source, target, *ports = arguments
    text = open(source).read()
    for pattern in patterns:
        text = tie_loads(text, pattern)
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name.strip("\\ ") not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit(f"{source}: ports {ports} not all in the header")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\\?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
