import sys

lengths = {}
for path in sys.argv[1:]:
    for line in open(path):
        words = line.split()
        if words and words[0] == "chain":
            lengths[int(words[1])] = int(words[5])

if sorted(lengths) != list(range(len(lengths))) or not lengths:
    sys.exit(f"chains: chain numbers {sorted(lengths)} in {' '.join(sys.argv[1:])} are not 0 to n-1")
print(f"// chain lengths from {' '.join(sys.argv[1:])}, written by tests/scan/chains.py")
print(f"localparam int CHAINS = {len(lengths)};")
print(f"localparam int CHAIN_LENGTHS [CHAINS] = '{{{', '.join(str(lengths[index]) for index in sorted(lengths))}}};")
