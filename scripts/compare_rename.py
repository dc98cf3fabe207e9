#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design file whose files are copied")
    parser.add_argument("prefix", help="prefix of every module name in the copy, such as r14_")
    parser.add_argument("out", help="folder of the copy")
    parser.add_argument("--source", help="folder that replaces the design's source folder")
    args = parser.parse_args()

    design = json.load(open(args.design))
    files = design["files"]
    if args.source:
        common = os.path.commonpath(files)
        files = [os.path.join(args.source, os.path.relpath(path, common)) for path in files]

    # MODULES OF THE DESIGN
    texts = {}
    modules = []
    for path in files:
        texts[path] = open(path).read()
        modules += re.findall(r"\bmodule\s+([A-Za-z_]\w*)", strip_comments(texts[path]))
    if len(set(modules)) != len(modules) or not modules:
        print(f"RENAME FAIL modules of {args.design} not unique or none: {' '.join(modules)}")
        return 1

    # DECLARATIONS AND INSTANCES
    # A name is renamed where it is declared, where it labels endmodule, and where it
    # heads an instance (name, optional parameters, instance name, port list). Every
    # module is renamed in both copies, so a missed instance fails to elaborate.
    names = "|".join(sorted(modules, key=len, reverse=True))
    declaration = re.compile(rf"\bmodule(\s+)({names})\b")
    label = re.compile(rf"\bendmodule(\s*:\s*)({names})\b")
    instance = re.compile(rf"(?<![\w$.])({names})(?=\s*(#\s*\(|[A-Za-z_]\w*\s*(\[[^\]]*\]\s*)?\())")
    os.makedirs(args.out, exist_ok=True)
    listed = []
    counts = {"declarations": 0, "instances": 0}
    for path in files:
        text = texts[path]
        text, count = declaration.subn(lambda match: f"module{match.group(1)}{args.prefix}{match.group(2)}", text)
        counts["declarations"] += count
        text = label.sub(lambda match: f"endmodule{match.group(1)}{args.prefix}{match.group(2)}", text)
        text, count = instance.subn(lambda match: f"{args.prefix}{match.group(1)}", text)
        counts["instances"] += count
        if args.prefix in texts[path] or text.replace(args.prefix, "") != texts[path]:
            print(f"RENAME FAIL {path}: the copy differs from its source by more than the prefix")
            return 1
        target = os.path.join(args.out, os.path.basename(path))
        if target in listed:
            print(f"RENAME FAIL two files named {os.path.basename(path)}")
            return 1
        with open(target, "w") as handle:
            handle.write(text)
        listed.append(target)

    if counts["declarations"] != len(modules):
        print(f"RENAME FAIL {counts['declarations']} declarations renamed of {len(modules)}")
        return 1
    with open(os.path.join(args.out, "files.txt"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in listed) + "\n")
    print(f"RENAME {len(modules)} modules and {counts['instances']} instances with prefix {args.prefix} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
