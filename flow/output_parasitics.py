# ============================================================================
# output_parasitics.py : SPEF of the nets that reach an output port
# ============================================================================

# Run as: python3 flow/output_parasitics.py BLOCK.spef OUTPUTS.spef
# Keeps the header, the port list and every net whose connections name an
# output port, with the name map entries that those nets use. A SPEF without
# a name map, such as the placement estimate, gets none. Exit 0 when
# written, 2 otherwise.

import os
import re
import sys

REFERENCE = re.compile(r"\*(\d+)")


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(2)


def main():
    if len(sys.argv) != 3:
        fail("usage: output_parasitics.py BLOCK.spef OUTPUTS.spef")
    source_path, target_path = sys.argv[1:]

    header = []
    names = {}
    ports = []
    nets = []
    section = "header"
    net = []
    output = False
    with open(source_path) as source:
        for line in source:
            if section == "nets":
                if line.startswith("*D_NET"):
                    net, output = [line], False
                elif net:
                    net.append(line)
                    if line.startswith("*P ") and line.split()[2:3] == ["O"]:
                        output = True
                    elif line.startswith("*END"):
                        if output:
                            nets.append(net)
                        net = []
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "nets"
                net, output = [line], False
                continue
            if section == "header":
                header.append(line)
            elif section == "names" and (match := REFERENCE.match(line)):
                names[match.group(1)] = line
            elif section == "ports":
                ports.append(line)

    if not nets:
        fail(f"{source_path} has no net on an output port")
    used = {index for lines in nets for line in lines for index in REFERENCE.findall(line)}
    missing = sorted(used - set(names), key=int)
    if missing:
        fail(f"{source_path} uses *{missing[0]} without a name map entry")

    with open(target_path + ".part", "w") as target:
        target.writelines(header)
        if used:
            target.write("*NAME_MAP\n")
            target.writelines(names[index] for index in sorted(used, key=int))
            target.write("\n")
        target.writelines(ports)
        for lines in nets:
            target.writelines(lines)
            target.write("\n")
    os.replace(target_path + ".part", target_path)
    print(f"handoff: wrote the parasitics of {len(nets)} output nets to {target_path}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except OSError as error:
        print(f"handoff: FAIL {error}")
        status = 2
    sys.exit(status)
