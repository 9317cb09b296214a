"""Table of worst setup and hold slack without and with the fill, from make fill-timing's files.

Usage: fill_timing.py DIR CORNER... -- MODE...  Exits with 1 where a file or a figure is missing or
a slack with the fill is negative.
"""
import sys


def read(path):
    figures = {}
    try:
        for line in open(path):
            key, _, value = line.partition(" ")
            figures[key] = value.strip()
    except OSError:
        return None
    return figures


def main():
    folder, rest = sys.argv[1], sys.argv[2:]
    split = rest.index("--")
    corners, modes = rest[:split], rest[split + 1:]
    failed = False
    print(f"{'corner':8}{'mode':7}{'setup ns':>10}{'with fill':>11}{'change':>9}{'hold ns':>10}{'with fill':>11}{'change':>9}")
    for corner in corners:
        for mode in modes:
            base = read(f"{folder}/final_{corner}_{mode}.txt")
            fill = read(f"{folder}/filled_{corner}_{mode}.txt")
            if not base or not fill or any(k not in f for f in (base, fill) for k in ("setup", "hold")):
                print(f"FAIL {corner} {mode}: no figures (see {folder}/*_{corner}_{mode}.log)")
                failed = True
                continue
            s0, s1, h0, h1 = (float(x) for x in (base["setup"], fill["setup"], base["hold"], fill["hold"]))
            print(f"{corner:8}{mode:7}{s0:10.3f}{s1:11.3f}{s1 - s0:9.3f}{h0:10.3f}{h1:11.3f}{h1 - h0:9.3f}")
            if s1 < 0 or h1 < 0:
                failed = True
    print("fill-timing: FAIL" if failed else "fill-timing: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
