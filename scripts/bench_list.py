#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="file list of a design file's bench and RTL")
    parser.add_argument("design")
    parser.add_argument("--rtl", help="folder that replaces the folder of every RTL file")
    parser.add_argument("--runs", action="store_true", help="print the names of the bench runs instead")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    if args.runs:
        names = [arg[len("+test="):] for arg in design["bench"]["plusargs"] if arg.startswith("+test=")]
        if not names:
            print("bench_list: no +test= run in the bench's plusargs", file=sys.stderr)
            return 1
        print(" ".join(names))
        return 0
    files = list(design["bench"]["files"])
    for name in design["files"]:
        files.append(str(Path(args.rtl) / Path(name).name) if args.rtl else name)
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        print(f"bench_list: missing {' '.join(missing)}", file=sys.stderr)
        return 1
    print("\n".join(files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
