#!/usr/bin/env python3
"""Port-only modules of the kit's cell and macro models, for reading the RTL without their behaviour."""
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)


def ports_only(text):
    for name, header, body in MODULE.findall(text):
        ports = re.findall(r"\w+", header)
        lines = []
        for direction, rest in DECLARATION.findall(body):
            names = [word for word in re.findall(r"\w+", re.sub(r"\[[^\]]*\]", "", rest)) if word not in ("wire", "reg", "logic")]
            if names and all(word in ports for word in names):
                lines.append(f"  {direction}{rest};")
        yield f"module {name} ({', '.join(ports)});\n" + "\n".join(lines) + "\nendmodule\n"


def main():
    output, *models = sys.argv[1:]
    modules = [module for path in models for module in ports_only(open(path, errors="replace").read())]
    if not modules:
        sys.exit("no module found in " + " ".join(models))
    with open(output, "w") as handle:
        handle.write("// Port-only cell and macro modules, written by tools/cell_ports.py\n")
        handle.write("\n".join(modules))
    print(f"{len(modules)} port-only modules in {output}")


if __name__ == "__main__":
    main()
