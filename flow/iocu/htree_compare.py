"""Compare the H-tree buffers and nets of two DEF files of the top."""

import sys


def statements(path, sections):
    """Yield (section, words) for each statement of the named sections."""
    section = None
    words = []
    with open(path) as file:
        for line in file:
            if section is None:
                head = line.split(None, 1)
                if head and head[0] in sections:
                    section = head[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            words.extend(line.split())
            if words and words[-1] == ";":
                yield section, words
                words = []


def htree(path):
    buffers = {}
    nets = {}
    for section, words in statements(path, ("COMPONENTS", "NETS")):
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        if section == "COMPONENTS" and name.startswith("htree_"):
            buffers[name] = " ".join(words[2:])
        elif section == "NETS" and name.startswith("clk_htree_"):
            # Connections come before the first property, and routing is left out.
            end = words.index("+") if "+" in words else len(words) - 1
            pins = []
            for at in range(2, end):
                if words[at] == "(":
                    pins.append(f"{words[at + 1]}/{words[at + 2]}")
            rules = []
            for at, word in enumerate(words[end:-1], end):
                if word == "+" and words[at + 1] in ("USE", "NONDEFAULTRULE"):
                    rules.append(f"{words[at + 1]} {words[at + 2]}")
            nets[name] = " ".join(sorted(pins) + sorted(rules))
    return buffers, nets


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: htree_compare.py REFERENCE_DEF REPLAYED_DEF")
    reference, replayed = (htree(path) for path in sys.argv[1:])
    differences = 0
    for kind, want, got in zip(("buffer", "net"), reference, replayed):
        if not want:
            print(f"H-tree: no {kind}s in {sys.argv[1]}")
            differences += 1
        for name in sorted(set(want) | set(got)):
            if want.get(name) != got.get(name):
                print(f"H-tree {kind} {name}:\n  layout   {want.get(name)}\n  replayed {got.get(name)}")
                differences += 1
    if differences:
        sys.exit(f"H-tree: {differences} differences between the layout and the replayed script")
    print(f"H-tree: {len(reference[0])} buffers and {len(reference[1])} nets as in the layout")


if __name__ == "__main__":
    main()
