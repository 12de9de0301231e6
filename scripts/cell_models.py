#!/usr/bin/env python3
"""Copy the kit's Verilog cell models, which name only the RVT cells, and add the same models under the
LVT and SLVT names, for simulating a netlist that mixes threshold flavours."""
import argparse
import pathlib
import re
import sys

PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.M | re.S)
CELL_NAME = re.compile(r"\b(\w+)_ASAP7_75t_R\b")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model_dir", type=pathlib.Path)
    parser.add_argument("output_dir", type=pathlib.Path)
    parser.add_argument("--flavour", action="append", default=["L", "SL"])
    args = parser.parse_args()

    sources = sorted(args.model_dir.glob("asap7sc7p5t_*_RVT_*.v")) + [args.model_dir / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing or len(sources) < 6:
        sys.exit(f"cell_models: missing models in {args.model_dir}: {' '.join(missing) or 'none found'}")

    args.output_dir.mkdir(parents=True, exist_ok=True)
    written = []
    for source in sources:
        text = source.read_text()
        target = args.output_dir / source.name
        target.write_text(text)
        written.append(target)
        # the user-defined primitives stay in the RVT copy alone
        cells = PRIMITIVE.sub("", text)
        for flavour in args.flavour:
            target = args.output_dir / f"{source.stem}_{flavour}.v"
            target.write_text(CELL_NAME.sub(lambda match: f"{match.group(1)}_ASAP7_75t_{flavour}", cells))
            written.append(target)

    (args.output_dir / "files.f").write_text("".join(f"{path.resolve()}\n" for path in written))


if __name__ == "__main__":
    main()
