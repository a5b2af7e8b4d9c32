import argparse
import re
import sys


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            index, clock, scan_in, scan_out, length = words[1:6]
            chains.append({"index": int(index), "clock": clock, "in": scan_in, "out": scan_out,
                           "length": int(length), "flops": []})
        else:
            chains[-1]["flops"].append(tuple(words[:3]))
    return chains


def plain(name):
    return name.replace("\\", "")


def section_names(lines, section):
    """Names in a DEF section as written, keyed by the name without escapes."""
    names = {}
    inside = False
    for line in lines:
        if line.startswith(section + " "):
            inside = True
        elif line.startswith("END " + section):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                names[plain(match.group(1))] = match.group(1)
    return names


def scanchains(chains, components, pins):
    problems = []
    seen = set()
    text = [f"SCANCHAINS {len(chains)} ;"]
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            problems.append(f"chain {chain['index']} lists {len(chain['flops'])} flops, its line says {chain['length']}")
        for port in (chain["in"], chain["out"]):
            if plain(port) not in pins:
                problems.append(f"chain {chain['index']}: no pin {port}")
        # chains of one clock form one partition. OpenROAD's DEF reader stops on a chain
        # without a partition, although DEF makes it optional.
        text.append(f"    - chain_{chain['index']}_{chain['clock']}")
        text.append(f"      + PARTITION {chain['clock']}")
        text.append(f"      + START PIN {chain['in']}")
        ordered = []
        for name, scan_in, scan_out in chain["flops"]:
            name = plain(name)
            if name not in components:
                problems.append(f"chain {chain['index']}: no component {name}")
                continue
            if name in seen:
                problems.append(f"{name} stands in two places")
            seen.add(name)
            ordered.append(f"{components[name]} ( IN {scan_in} ) ( OUT {scan_out} )")
        text.append("      + ORDERED " + ordered[0] if ordered else "      + ORDERED")
        text += ["          " + item for item in ordered[1:]]
        text.append(f"      + STOP PIN {chain['out']} ;")
    text.append("END SCANCHAINS")
    return text, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("chains")
    parser.add_argument("def_out")
    arguments = parser.parse_args()

    lines = open(arguments.def_in).read().split("\n")
    chains = read_chains(arguments.chains)
    text, problems = scanchains(chains, section_names(lines, "COMPONENTS"), section_names(lines, "PINS"))
    if not chains:
        problems.append("no chains")
    if problems:
        for problem in problems:
            print(f"scan_def: {problem}")
        return 1

    # an earlier section is replaced. the section follows NETS and comes before GROUPS,
    # BEGINEXT and END DESIGN.
    start = next((number for number, line in enumerate(lines) if line.startswith("SCANCHAINS ")), None)
    if start is not None:
        end = next(number for number in range(start, len(lines)) if lines[number].startswith("END SCANCHAINS"))
        del lines[start:end + 1]
    place = next(number for number, line in enumerate(lines)
                 if line.startswith(("GROUPS ", "BEGINEXT", "END DESIGN")))
    lines[place:place] = text
    with open(arguments.def_out, "w") as out:
        out.write("\n".join(lines))
    print(f"scan_def: {len(chains)} chains of {', '.join(str(len(chain['flops'])) for chain in chains)} flops"
          f" in {arguments.def_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
