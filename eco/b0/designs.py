#!/usr/bin/env python3
"""Write the design files of the B0 copy, naming its RTL and bench in place of rtl/ and tb/."""
import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
LEVELS = ["sce_merge", "sce_top"]
SKEW_RUN = "+test=skew +cases={copy}/tests/cases +revision=B0"


def in_copy(path, copy, rtl=True):
    if path.startswith("tb/") and not path.startswith("tb/models/") or rtl and path.startswith("rtl/"):
        return f"{copy}/{path}"
    return path


def write(design, path):
    path.write_text(json.dumps(design, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="folder that holds the patched rtl/ and tb/")
    args = parser.parse_args()

    out = pathlib.Path(args.copy) / "designs"
    out.mkdir(parents=True, exist_ok=True)
    for level in LEVELS:
        a0 = json.loads((ROOT / "designs" / f"{level}.json").read_text())

        # B0 RTL and bench. The timed batches of the cases have a B0 figure of their own.
        design = json.loads(json.dumps(a0))
        design["files"] = [in_copy(path, args.copy) for path in design["files"]]
        bench = design["bench"]
        bench["files"] = [in_copy(path, args.copy) for path in bench["files"]]
        bench["plusargs"] = [f"{runs} +revision=B0" for runs in bench["plusargs"]]
        write(design, out / f"{level}.json")

        # The skew run alone, since the bench takes no more than twelve runs.
        bench["plusargs"] = [SKEW_RUN.format(copy=args.copy)]
        bench["data"] = [f"{args.copy}/tests/cases"]
        write(design, out / f"{level}_skew.json")

        # The skew run around the A0 RTL, which must fail it.
        bench = a0["bench"]
        bench["files"] = [in_copy(path, args.copy, rtl=False) for path in bench["files"]]
        bench["plusargs"] = [SKEW_RUN.format(copy=args.copy)]
        bench["data"] = [f"{args.copy}/tests/cases"]
        write(a0, out / f"{level}_skew_a0.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
