#!/usr/bin/env python3
"""Write the manifest of the hand-off views: every file of the views folder with its kind, corner, mode, size
and SHA-256. Fails on a file whose name it can't place, and on a missing view."""
import argparse
import hashlib
import pathlib
import re
import sys

CORNERS = {"ss": "SS 0.63 V 100 C", "tt": "TT 0.70 V 25 C", "ff": "FF 0.77 V 0 C"}
KINDS = [
    (r"{top}\.gds", "GDS", None, None),
    (r"{top}\.lef", "abstract LEF", None, None),
    (r"{top}\.v", "gate netlist", None, None),
    (r"{top}_(ss|tt|ff)_(func|shift)\.lib", "Liberty timing model", 1, 2),
    (r"{top}_(ss|tt|ff)\.spef", "SPEF", 1, None),
    (r"{top}_(func|shift)\.sdc", "SDC", None, 1),
    (r"{top}_pins\.txt", "pin order", None, None),
    (r"{top}_scan_chains\.txt", "scan chain order", None, "shift"),
]
REQUIRED = ["{top}.gds", "{top}.lef", "{top}.v", "{top}_pins.txt", "{top}_scan_chains.txt", "{top}_func.sdc", "{top}_shift.sdc",
            "{top}_ss_func.lib", "{top}_tt_func.lib", "{top}_ff_func.lib", "{top}_ss_shift.lib",
            "{top}_ff_shift.lib", "{top}_ss.spef", "{top}_tt.spef", "{top}_ff.spef"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--source", required=True, help="the commit or tree the views were built from")
    parser.add_argument("--output", default="MANIFEST.txt")
    args = parser.parse_args()

    rows = []
    faults = []
    for path in sorted(args.views.iterdir()):
        if path.name == args.output:
            continue
        for pattern, kind, corner_group, mode_group in KINDS:
            match = re.fullmatch(pattern.format(top=re.escape(args.top)), path.name)
            if match:
                corner = CORNERS[match.group(corner_group)] if corner_group else "all"
                mode = match.group(mode_group) if isinstance(mode_group, int) else mode_group or "all"
                break
        else:
            faults.append(f"unknown file {path.name}")
            continue
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        rows.append((path.name, kind, corner, mode, path.stat().st_size, digest))
    missing = [name.format(top=args.top) for name in REQUIRED
               if not (args.views / name.format(top=args.top)).is_file()]
    if missing:
        faults.append(f"missing {' '.join(missing)}")
    if faults:
        print(f"views manifest: FAIL ({'; '.join(faults)})")
        return 1

    lines = [f"# hand-off views of {args.top}, built from {args.source} by make views",
             f"{'file':<30} {'kind':<22} {'corner':<16} {'mode':<6} {'bytes':>10}  sha256"]
    for name, kind, corner, mode, size, digest in rows:
        lines.append(f"{name:<30} {kind:<22} {corner:<16} {mode:<6} {size:>10}  {digest}")
    (args.views / args.output).write_text("\n".join(lines) + "\n")
    print(f"views manifest: {len(rows)} files in {args.views / args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
