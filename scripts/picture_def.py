#!/usr/bin/env python3
"""Copy of a routed DEF for the layout picture: every component, no supply pins or wiring, and only the named nets."""

import argparse
import fnmatch
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--nets", nargs="+", required=True, help="patterns of the nets to keep")
    args = parser.parse_args()

    kept = 0
    section = None
    keep_net = False
    net_lines = []
    with open(args.def_file) as source, open(args.output, "w") as target:
        for line in source:
            words = line.split()
            if section is None and words and words[0] in ("PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                net_lines = []
                continue
            if section is not None:
                if words[:2] == ["END", section]:
                    count = sum(1 for text in net_lines if text.lstrip().startswith("- "))
                    target.write(f"{section} {count} ;\n")
                    target.writelines(net_lines)
                    target.write(line)
                    section = None
                    continue
                if section == "PINS":
                    if words and words[0] == "-":
                        pin_lines = []
                    pin_lines.append(line)
                    if line.rstrip().endswith(";"):
                        text = "".join(pin_lines)
                        if "USE POWER" not in text and "USE GROUND" not in text:
                            net_lines.extend(pin_lines)
                    continue
                if words and words[0] == "-":
                    keep_net = section == "NETS" and any(fnmatch.fnmatchcase(words[1], pattern) for pattern in args.nets)
                    kept += keep_net
                if keep_net:
                    net_lines.append(line)
                continue
            target.write(line)
    if section is not None:
        print(f"picture_def: ERROR {args.def_file} ends inside {section}", file=sys.stderr)
        sys.exit(1)
    if kept == 0:
        print("picture_def: ERROR no net matches", file=sys.stderr)
        sys.exit(1)
    print(f"picture_def: kept {kept} nets")


if __name__ == "__main__":
    main()
