#!/usr/bin/env python3
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import ssr_ref


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_parity.py DUMP")
    # one sector a line: 512 data bytes, a space, and the 13 parity bytes taken from the flash and inverted back
    lines = pathlib.Path(sys.argv[1]).read_text().split()
    if len(lines) % 2 != 0 or not lines:
        sys.exit("FAIL parity dump is empty or malformed")
    sectors = 0
    bad = 0
    for data_hex, parity_hex in zip(lines[0::2], lines[1::2]):
        data = list(bytes.fromhex(data_hex))
        parity = list(bytes.fromhex(parity_hex))
        if len(data) != ssr_ref.SECTOR_DATA_BYTES or len(parity) != ssr_ref.SECTOR_PARITY_BYTES:
            sys.exit("FAIL sector of the wrong size in the dump")
        if parity != ssr_ref.sector_parity(data):
            bad += 1
        sectors += 1
    if bad:
        sys.exit(f"FAIL {bad} of {sectors} sectors differ from the reference parity")
    print(f"PASS {sectors} sectors match the reference parity")


if __name__ == "__main__":
    main()
