import argparse
import re
import sys


def verilog_name(name):
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else f"\\{plain} "


def main():
    parser = argparse.ArgumentParser(description="copy a stitched netlist with the scan inputs of two flops swapped")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # the middle flops of the first two chains
    chains = []
    for line in open(arguments.chains):
        words = line.split()
        if words[0] == "chain":
            chains.append([])
        else:
            chains[-1].append(words[0])
    flops = [verilog_name(chain[len(chain) // 2]) for chain in chains[:2]]
    if len(flops) != 2:
        sys.exit("swap: fewer than two chains")

    text = open(arguments.netlist).read()
    spans = []
    for flop in flops:
        start = text.find(f" {flop} (")
        end = text.find(");", start)
        scan_input = re.compile(r"\.SCD\((.*?)\)").search(text, start, end) if start >= 0 else None
        if scan_input is None:
            sys.exit(f"swap: no scan input of {flop.strip()} in {arguments.netlist}")
        spans.append(scan_input.span(1))
    (first_start, first_end), (second_start, second_end) = sorted(spans)
    text = (text[:first_start] + text[second_start:second_end] + text[first_end:second_start]
            + text[first_start:first_end] + text[second_end:])
    with open(arguments.output, "w") as out:
        out.write(text)
    print(f"swap: scan inputs of {' and '.join(flop.strip() for flop in flops)} swapped in {arguments.output}")


if __name__ == "__main__":
    main()
